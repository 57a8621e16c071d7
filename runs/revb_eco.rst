Revision B by ECO
=================

Revision B is made by ``make revb`` (``eco/revb.tcl``) on the seventeenth run's final database (commit ``52f813a``), with Revision B's SDC (``constraints/kediri_dce_revb.sdc``: 4.2 ns on the ``host_`` and ``fmt_`` ports in func, 10 ns on every port in shift). The twelfth run's ECO (commit ``c90f78a``) is in the history of this file.

The script moves the 79 ``fmt_`` pins 144.06 um south, the least whole number of Metal3 tracks that puts the top pin 10 um below mid-height, so that their order and spacing are the base's; the buffer or hold cell on each egress port follows its pin. It then repairs slew, capacitance, fanout, setup and hold with every clock cell and clock net held, on the base's extraction scaled as sign-off scales it (times 1.12 at the slow corner, 0.88 at the fast one) and with the flow's wire estimates (``flow/estimates.tcl``) on the nets whose pins moved. Only new, resized and moved cells are legalized, every other cell locked. The nets of changed cells lose their wires and are routed again, antennas are repaired and the layout is filled. The script stops if a clock cell or macro changed or if more than 1,500 cells did.

Changed cells
-------------

From ``build/revb/revb_cells.txt``::

    added       26
    resized      1
    moved       79
    removed      0
    total      106 (limit 1500)

    Added by master: sg13g2_antennanp 26

    base      setup slow  -0.043  hold slow   0.154  setup fast   3.103  hold fast   0.022
    repair    setup slow   0.154  hold slow   0.154  setup fast   3.086  hold fast   0.051

On this base the 4.2 ns budgets need no new buffer. The repair resized one cell, on the base's own worst path, and the rerouted nets took 26 antenna diodes.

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
   * - Base (seventeenth run)
     - +0.326
     - +0.143
     - +3.061
     - +0.006
   * - Revision B
     - +0.421
     - +0.124
     - +3.056
     - +0.006

Detailed routing took 15.6 minutes on 8 threads and ended with no violation and no antenna violation. The router stopped once on a pin of an untouched net (DRT-1231, ``u_egress.u_status.entries[90]``), which the script handles by removing that net's wires and routing again.

Clock tree
----------

``make clock_compare`` on both final databases finds them identical in 1,566 clock cells and 1,214 clock nets (``runs/clock_compare.txt``); one antenna diode joins a clock net, which the comparison counts and does not compare. ``make test_clock_compare`` fails on each of its three damage cases.

Other checks on the Revision B netlist
--------------------------------------

- ``scripts/scan_shift.py`` on the Revision B database: 8 chains, 3,534 flops, PASS.
- ``make xcheck_netlist`` on its netlist: 0 unknown outputs after reset, PASS.
- ``make views`` for Revision B, with its own read-back checks: ``check_views`` passes.

Sign-off
--------

``signoff run signoff/kediri_dce_revb.toml`` (the same locked limits, Revision B's SDC, a ``[frozen]`` table that starts from the base and frees only the ``fmt_`` pins) on the Revision B layout:

- frozen passes 7 of 7 items: ports, logic, clock tree, outline, pins and pin order kept but for ``fmt_*``; sign-off counts 81 changed cells (``eco_changed_cells``), against the goal of at most 1,500.
- setup (+0.168 ns), hold (+0.022 ns at the fast corner) and recovery pass in both modes at every corner. The base's one setup miss (-0.043 ns to ``fill_level[11]``) is gone with the one resized cell.
- drc (no marker), lvs, routing, antenna, grid, ir (0.12%), power (54.75 mW), equiv, rtl, gatesim, crossings, structure, placement, macros, sdc, exceptions, constrained, corners, parasitics, coverage, mutants, bench and goals pass.
- Open: 26 slew pins at the slow corner, the base's (the loads of ``_04094_``, 3.53 ns); index 0's data outputs ``A_DOUT[14]``, ``A_DOUT[4]`` and ``A_DOUT[15]`` at 68.6, 66.6 and 66.4 fF against their 64 fF pin limit, on nets that the ECO routed again; clock pin slew 265 ps on 7 pins at the typical corner, the base's tree unchanged.

The first run ended ``SIGNOFF FAIL``, only because the pending row for Revision B's setup had nothing left to fail. The rows were brought up to date and the run repeated with ``--record``::

    SIGNOFF OPEN kediri_dce-revb (not signed off): 28 passed; open: clocks, electrical; not applicable: rebuilt, levels, faults, record
