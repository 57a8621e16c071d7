Revision B by ECO
=================

On A1 (release 1.2)
-------------------

The ECO script is release 1.1's, with the macro output buffering and the held trunk routes now shared with A0's last repair (``flow/eco_lib.tcl``). It runs on A1's final database. A first build on A1's sixth attempt stopped in the first repair (``[ERROR RSZ-3006] Failed to insert buffer before loads for net a1_reload_floor_n``), since a net of A1's patch was slower than the flow's 0.8 ns target and its loads were spares; A1 now keeps its nets within that target (run record "Spare cells and Revision A1").

In the clean build of ``738f3cb``, on A1's seventh attempt, ``build/revb/revb_cells.txt`` gives::

    added       87
    resized      9
    moved       79
    removed      0
    total      175 (limit 1500)

    Added by master: sg13g2_antennanp 46 sg13g2_buf_1 2 sg13g2_buf_2 6 sg13g2_buf_4 1 sg13g2_buf_8 4 sg13g2_dlygate4sd3_1 28
    round 1   setup slow  -0.096  hold slow   0.057  setup fast   3.235  hold fast  -0.001
    repair 1  setup slow   0.140  hold slow   0.174  setup fast   3.235  hold fast   0.051
    round 2   setup slow   0.111  hold slow   0.174  setup fast   3.235  hold fast   0.050

Its sign-off in that run (``--record``) gave ``SIGNOFF PASS kediri_dce-revb: 29 passed``: setup +0.111 ns, hold +0.050 ns, clock pin slew 89 ps, IR 0.09%, 51.9 mW, no DRC marker, 41 added, 9 resized and 83 moved cells by sign-off's count. ``make clock_compare`` finds the clock tree identical to A0's, and scan shift, the four-state check and the views pass. ``signoff run signoff/kediri_dce_revb.toml --release`` then gave ``SIGNOFF PASS kediri_dce-revb: 30 passed; not applicable: lock, rebuilt, levels, faults``.

The clock report, which ``make signoff`` does not run on Revision B, was run on it for the first time in this release. It passes insertion (2.133 ns), the port registers (1.922 ns) and Revision B's 4.2 ns port budgets (0.986 ns of slack at ``fmt_tsegment``), but fails skew at the slow corner (0.691 ns against 0.6) and the SRAM leads of bank 0 (-0.026 ns slow, -0.034 ns fast). The clock cells and nets are A0's, yet the register block's flops behind ``u_registers.u_bytes_gate`` arrive about 170 ps later than on A0. The cause was not found in this release and stands in ``signoff/pending``.

Revision B on A1's eighth attempt (commit ``58acb49``) changed 172 cells (85 added, 8 resized, 79 moved; setup +0.238 ns and hold +0.049 ns on the script's last round), but its sign-off failed the antenna check on one net (``net4010 on Metal2 at mouth_write_1_227/A (ratio 276.01, at most 200.00)``), which the script's own antenna repair had not flagged; its clock report gave the same skew miss (0.680 ns).

On the nineteenth run
---------------------

The ECO script was not changed for release 1.1. On the nineteenth run's final database (commit ``100fd93``, designed clock tree), in the same clean clone, ``build/revb/revb_cells.txt`` gives::

    added       73
    resized      6
    moved       79
    removed      0
    total      158 (limit 1500)

    Added by master: sg13g2_antennanp 57 sg13g2_buf_2 5 sg13g2_buf_4 4 sg13g2_buf_8 2 sg13g2_dlygate4sd3_1 5
    round 1   setup slow  -0.026  hold slow   0.136  setup fast   3.198  hold fast   0.040
    round 2   setup slow   0.018  hold slow   0.136  setup fast   3.198  hold fast   0.053
    round 3   setup slow   0.168  hold slow   0.136  setup fast   3.198  hold fast   0.052
    Macro outputs given a buffer: 4

Both repairs on the routed result's extraction were needed: the first routed round missed setup by 0.026 ns and the second kept only 0.018 ns, under the script's 0.05 ns, and the third round was clean. Which paths they were was not read. ``make clock_compare`` finds the clock tree identical to the base's (1,561 clock cells, 1,260 clock nets, ``runs/clock_compare.txt``), and ``make revb_signoff RECORD=--record`` gives SIGNOFF PASS with 29 checks passing: setup +0.168 ns, hold +0.052 ns, clock pin slew 87 ps, and 104 changed cells by sign-off's count against the script's 158; the two counts were not reconciled cell by cell. Scan shift, the four-state check and the views pass on the Revision B netlist.

The sections below are the record of the ECO on the eighteenth run (release 1.0).

Revision B is made by ``make revb`` (``eco/revb.tcl``) on the eighteenth run's final database (scripts of commit ``68e7cec``; the ECO script of ``4ad717f``), with Revision B's SDC (``constraints/kediri_dce_revb.sdc``: 4.2 ns on the ``host_`` and ``fmt_`` ports in func, 10 ns on every port in shift). The ECOs on the twelfth and seventeenth runs (commits ``c90f78a`` and ``52f813a``) are in the history of this file; the one on the seventeenth run is summed up at the end.

The script moves the 79 ``fmt_`` pins 144.06 um south, the least whole number of Metal3 tracks that puts the top pin 10 um below mid-height, so that their order and spacing are the base's; the buffer or hold cell on each egress port follows its pin. It then repairs slew, capacitance, fanout, setup and hold with every clock cell and clock net held, on the base's extraction scaled as sign-off scales it (times 1.12 at the slow corner, 0.88 at the fast one) and with the flow's wire estimates (``flow/estimates.tcl``) on the nets whose pins moved. Only new, resized and moved cells are legalized, every other cell locked. The nets of changed cells lose their wires and are routed again, and antennas are repaired.

New since the ECO on the seventeenth run: the resizer neither sizes a macro nor buffers a net that a macro drives, so each macro output within 10% of its capacitance limit (the kit's SRAM outputs all have 64 fF) gets a ``buf_4`` beside it that drives the whole net, before routing and in each later repair. The routed result is then extracted in a process of its own (``eco_extract`` in ``flow/eco_lib.tcl``), and while slew or capacitance is over Liberty's limits (with ``test_mode`` free), a macro output is within 10% of its limit, setup is within 0.05 ns or hold within 0.02 ns, the repair runs again on that extraction with the clock held, twice at most. Clock nets and clock buffers are held during the repairs, clock gates are not (a held gate's enable pin stopped the resizer with RSZ-3006); the count at the end fails on any changed clock cell. Only new and resized cells are placed and their nets routed. The layout is then filled, and the script stops if a clock cell or macro changed or if more than 1,500 cells did.

Changed cells
-------------

From ``build/revb/revb_cells.txt`` of the clean clone's run (commit ``4ad717f``)::

    added       53
    resized      4
    moved       79
    removed      0
    total      136 (limit 1500)

    Added by master: sg13g2_antennanp 33 sg13g2_buf_1 1 sg13g2_buf_2 5 sg13g2_buf_4 7 sg13g2_buf_8 5 sg13g2_dlygate4sd3_1 2
    Moved with the egress pins: 79
    Clock cells and macros checked: 1583

    base      setup slow   0.155  hold slow   0.153  setup fast   3.104  hold fast   0.021
    repair    setup slow   0.155  hold slow   0.153  setup fast   3.077  hold fast   0.051

    round 1   setup slow   0.212  hold slow   0.152  setup fast   3.133  hold fast   0.031
    round 1   slew violations 2, capacitance violations 1 (test_mode free, Liberty's limits), macro outputs within 10% of their limit 1
    repair 1  setup slow   0.253  hold slow   0.150  setup fast   3.133  hold fast   0.052
    repair 1  slew violations 0, capacitance violations 0 (test_mode free, Liberty's limits)
    round 2   setup slow   0.254  hold slow   0.147  setup fast   3.134  hold fast   0.031
    round 2   slew violations 0, capacitance violations 0 (test_mode free, Liberty's limits), macro outputs within 10% of their limit 0
    Macro outputs given a buffer: 6

Five of index 0's data outputs (``A_DOUT[38]``, ``[35]``, ``[40]``, ``[14]`` and ``[34]``) were within 10% of their limit on the base's extraction and got their buffers before routing. The first routed round found ``A_DOUT[4]`` at 68 fF, a net that the ECO did not touch and that the router moved, and two SRAM data inputs over their 0.595 ns slew limit; the repair on that extraction buffered both, and the second round was clean. Detailed routing took 12.6 minutes and 7.2 minutes for the second round, on 8 threads, and ended with no violation. The router stopped once on a pin of an untouched net (DRT-1231, ``u_egress.u_status.entries[90]``), which the script handles by removing that net's wires and routing again.

Three earlier tries on this base led to the rules above, each read from sign-off or from the script's log: the first (``68e7cec``) left ``A_DOUT[4]`` at 65.5 fF, since the resizer did not buffer it; the second (``5daa28f``) buffered it after routing, and its second routing pushed ``A_DOUT[38]`` to 64.03 fF against 64; the third (``0b04a9b``) stopped in its repair on RSZ-3006 with the clock gates held.

Timing
------

Worst slack in ns with Revision B's SDC, from ``make revb`` (``eco/revb_timing.tcl``: OpenROAD's own extraction of each database at the kit's nominal rules, without sign-off's scaling):

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - Base (eighteenth run)
     - +0.431
     - +0.143
     - +3.063
     - +0.006
   * - Revision B
     - +0.419
     - +0.143
     - +3.061
     - +0.015

Clock tree
----------

``make clock_compare`` on both final databases finds them identical in 1,570 clock cells and 1,218 clock nets (``runs/clock_compare.txt``); antenna diodes on clock nets are counted and not compared. ``make test_clock_compare`` fails on each of its three damage cases.

Other checks on the Revision B netlist
--------------------------------------

Run on the clean clone's Revision B database, as ``make signoff`` runs them:

- ``make scan_shift`` on the Revision B database: 8 chains, 3,534 flops, PASS.
- ``make xcheck_netlist`` on its netlist: 5,992 ``clk_core`` and 2,492 ``clk_servo`` edges, 0 unknown outputs after reset, PASS.
- ``make views`` for Revision B, with its own read-back checks: ``check_views`` passes (LEF size, pins and blockages, the three Liberty models each alone against the abstract, both modes' SDC on the netlist).

Sign-off
--------

``make revb_signoff RECORD=--record`` on the clean clone (``signoff/kediri_dce_revb.toml``: the same locked limits, Revision B's SDC, a ``[frozen]`` table that starts from the base and frees only the ``fmt_`` pins), recorded in ``runs/signoff.csv``::

    SIGNOFF PASS kediri_dce-revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record

- frozen passes 7 of 7 items: 0 changes to ports, logic, clock tree, outline, pins and pin order but for the 79 ``fmt_`` pins; sign-off counts 105 changed cells (``eco_changed_cells``), against the goal of at most 1,500.
- setup (+0.254 ns, slow corner), hold (+0.031 ns, fast corner) and recovery pass in both modes at every corner; slew, capacitance and fanout pass; clock pin slew is 90 ps at the typical corner.
- drc (no marker), lvs, routing, antenna, grid, ir (0.12%), power (54.8 mW), equiv, rtl, gatesim, crossings, structure, placement, macros, sdc, exceptions, constrained, corners, parasitics, coverage, mutants, bench and goals pass.

``signoff run signoff/kediri_dce_revb.toml --release``: ``SIGNOFF PASS kediri_dce-revb: 30 passed; not applicable: lock, rebuilt, levels, faults``. A first release run, started while the recorded run was still going, failed ``record`` alone, since it compared ``eco_changed_cells`` (105) with the figure recorded before (81).

The ECO on the seventeenth run
------------------------------

On the seventeenth run (commit ``52f813a``) the ECO changed 106 cells (26 antenna diodes, 1 resized, 79 moved; 81 by sign-off's count) and left the clock tree identical. Its sign-off (``SIGNOFF OPEN``, 28 checks passing) passed setup (+0.168 ns), hold and recovery, and left open the base's 26 slew pins and clock pin slew, and three of index 0's data outputs at up to 68.6 fF against their 64 fF pin limit, on nets that the router had moved. The extracted check above was written for the last of these.
