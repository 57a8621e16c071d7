Revision B by ECO
=================

Revision B is made by ``make revb`` (``eco/revb.tcl`` of commit ``c90f78a``) on the twelfth run's final database (commit ``8a18f8a``), with Revision B's SDC (``constraints/kediri_dce_revb.sdc``: 4.2 ns on the ``host_`` and ``fmt_`` ports in func, 10 ns on every port in shift).

The script moves the 79 ``fmt_`` pins 139.02 um south, the least whole number of Metal3 tracks that puts the top pin 10 um below mid-height, so that their order and spacing are the base's; the buffer or hold cell on each egress port follows its pin. It then repairs slew, capacitance, fanout, setup and hold with every clock cell and clock net held, on the base's extraction scaled as sign-off scales it (times 1.12 at the slow corner, 0.88 at the fast one) and with placement estimates on the nets whose pins moved. Only new, resized and moved cells are legalized, every other cell locked. The nets of changed cells lose their wires and are routed again, antennas are repaired (62 diodes) and the layout is filled. The script stops if a clock cell or macro changed or if more than 1,500 cells did.

Changed cells
-------------

From ``build/revb/revb_cells.txt``::

    added      151
    resized     23
    moved       79
    removed      0
    total      253 (limit 1500)

    Added by master: sg13g2_antennanp 62 sg13g2_buf_1 21 sg13g2_buf_16 3 sg13g2_buf_2 7 sg13g2_buf_4 42 sg13g2_buf_8 8 sg13g2_dlygate4sd3_1 8

Timing
------

Worst slack in ns with Revision B's SDC, from ``make revb`` (``eco/revb_timing.tcl``: OpenROAD's own extraction of each database at the kit's nominal rules):

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - Base (twelfth run)
     - -1.451
     - +0.162
     - +2.977
     - -0.218
   * - Revision B
     - -0.125
     - +0.146
     - +2.967
     - -0.008

The repair's own estimate before routing was +0.071 ns of setup and +0.050 ns of hold. Detailed routing took 20.1 minutes on 8 threads and ended with no violation and no antenna violation. The router reroutes far more than the touched nets (the first iteration reports about as many violations as a full route), and it stopped once on a pin of an untouched net (DRT-1231), which the script handles by removing that net's wires and routing again.

Clock tree
----------

``make clock_compare`` on both final databases finds them identical in 1,780 clock cells and 1,515 clock nets (``runs/clock_compare.txt``); one antenna diode joins a clock net, which the comparison counts and does not compare. ``make test_clock_compare`` fails on each of its three damage cases.

Other checks on the Revision B netlist
--------------------------------------

- ``scripts/scan_shift.py`` on the Revision B database: 8 chains, 3,534 flops, PASS.
- ``make xcheck_netlist`` on its netlist: ``scan_out`` unknown after reset, as on the base, and nothing else.

Sign-off
--------

``signoff run signoff/kediri_dce_revb.toml`` (the same locked limits, Revision B's SDC, a ``[frozen]`` table that starts from the base and frees only the ``fmt_`` pins) on the Revision B layout:

- frozen passes 7 of 7 items: ports, logic, clock tree, outline, pins and pin order kept but for ``fmt_*``; sign-off counts 202 changed cells (``eco_changed_cells``), which counts no antenna diode, against the goal of at most 1,500.
- drc (no marker), lvs, routing, antenna, grid, ir, power (57.4 mW), equiv, rtl, gatesim, crossings, structure, placement, macros, sdc, exceptions, constrained, corners, parasitics, coverage, mutants, bench and goals pass.
- Open: setup -0.705 ns at the slow corner on 37 endpoints (``u_staging.word_segment`` to the bank address registers, as in the base, where it is -2.281 ns); clock pin slew 585 ps on 18 pins at the typical corner; 46 slew and 17 capacitance items at the slow corner. Hold and recovery pass.

The first run ended ``SIGNOFF FAIL`` because the open items had no rows in ``signoff/pending`` yet and ``runs/signoff.csv`` had no row for Revision B; the rows were added and the run repeated with ``--record``, which ended ``SIGNOFF OPEN`` (27 checks pass; slack, clocks and electrical open)::

    SIGNOFF OPEN kediri_dce-revb (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

The ECO repairs the base's worst paths better than the base's own repair after routing (setup -0.705 ns against -2.281 ns), because it keeps the base's extracted values on every net that it does not touch. The same approach should be tried in the base's repair stage.
