Runs
====

Each row is one flow run of the full design at 8 threads. Slacks are at the slow corner in func for setup and at the fast corner for hold, after the stage's own repair. Overflow is the global router's total. Cell area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - First placement (:doc:`place_first`)
     - ``8397bfb``
     - global placement, repair, global route
     - -0.03
     - -0.14
     - -0.68 (no tree)
     - 5,638
     - not routed
     - 356,958
     - 18,503
   * - Second placement (:doc:`place_second`)
     - ``4cf82cc``
     - global placement, repair, global route
     - 0.00 (worst +0.02)
     - 0.00
     - -0.70 (no tree)
     - 0
     - not routed
     - 381,271
     - 21,524
   * - First clock tree (:doc:`cts_first`)
     - ``4cf82cc``
     - clock tree, repair; global route stopped
     - 0.00
     - 0.00
     - +0.05
     - not converged (stopped)
     - not routed
     - 429,865
     - 23,390
   * - Second clock tree (:doc:`cts_second`)
     - ``921fcf9``
     - clock tree, tree edits, repair
     - +0.003
     - 0.00
     - +0.05
     - not converged after 15 min
     - not routed
     - 429,865
     - 23,129
   * - Third placement and clock tree (:doc:`cts_third`)
     - ``859c81a``
     - clock tree, repair; global route studied apart
     - +0.003 (-0.367 placed)
     - 0.00
     - +0.051
     - 3,576 after 30 extra iterations
     - not routed
     - not recorded
     - not recorded
   * - Fourth placement and clock tree (:doc:`cts_fourth`)
     - ``f6a439e``
     - clock tree, repair; global route studied apart
     - +0.007
     - 0.00
     - +0.050
     - 3,311 after 2 extra iterations
     - not routed
     - not recorded
     - not recorded
   * - Fifth placement and clock tree (:doc:`cts_fifth`)
     - ``ca5443f``
     - global route, repair; stopped in hold repair
     - +0.006 (global route)
     - 0.00
     - -5.878 at global route (bank 6 clock net detoured)
     - 0, with 159 nets detoured
     - not routed
     - not recorded
     - not recorded
   * - Sixth, first routed (:doc:`route_sixth`)
     - ``adc9ce6``
     - GDS, full sign-off (fail)
     - -1.413 (sign-off)
     - -58.2 (sign-off)
     - -0.068 (sign-off, fast)
     - 0
     - 0 router, 5 DRC markers
     - 446,422
     - 24,086 (and 111,864 fill)
   * - Seventh (sixth floorplan, outputs repaired against 4.2 ns)
     - ``adc9ce6`` with the port budget of ``07d85e2``
     - clock tree; stopped in detailed routing
     - +0.001
     - 0.00
     - +0.050
     - not recorded
     - not finished
     - not recorded
     - not recorded
   * - Eighth (:doc:`route_eighth`)
     - ``0fad48f``
     - global route, repair; stopped in hold repair
     - -1.233 (global route, 4.2 ns output budget)
     - -85.9
     - -1.680 at global route (bank 4 clock)
     - 0
     - not routed
     - not recorded
     - not recorded
   * - Tenth (RTL before clock gating; :doc:`column_foot`)
     - ``a000cf4`` without the index queue in the egress strip
     - global route, repair; stopped in hold repair (GRT-0232)
     - +0.003 (tree)
     - 0.00
     - +0.050 (tree)
     - 0
     - not routed
     - not recorded
     - not recorded
   * - Eleventh (gated RTL, strip under the column at half density)
     - ``28110bb`` RTL, strip of :doc:`column_foot`
     - global route; stopped
     - +0.003 (tree)
     - 0.00
     - +0.050 (tree)
     - 280 after 30 iterations
     - not routed
     - not recorded
     - not recorded
   * - Twelfth (:doc:`route_twelfth`)
     - ``8a18f8a``
     - GDS, repair on the routed database, full sign-off
     - -2.281 (sign-off)
     - -113.2 (sign-off)
     - -0.182 (sign-off, fast)
     - 0
     - 0 router
     - 461,253
     - 23,083 (and 109,909 fill)
   * - Thirteenth (passage 100 um, clock pins below it; :doc:`column_foot`)
     - ``8a18f8a`` with ``KD_PAIR_PASSAGE = 100`` and the clock pins of the record
     - GDS, sign-off without drc and mutants; not kept
     - -2.929 (sign-off)
     - -237.2 (sign-off)
     - passes (sign-off)
     - 0, 43 nets detoured
     - 0 router
     - not recorded
     - not recorded

   * - Fourteenth (gate copies, fitted wire values; :doc:`route_seventeenth`)
     - ``a518fb5`` with ``KD_PAIR_PASSAGE = 70`` and without the last repair at global route
     - GDS; flow's report only
     - -2.838 (flow's report)
     - not recorded
     - -0.048 (flow's report)
     - 0, 74 nets detoured
     - 0 router
     - not recorded
     - not recorded
   * - Fifteenth (:doc:`route_seventeenth`)
     - ``a518fb5``
     - GDS, full sign-off
     - -0.774 (sign-off)
     - -9.686 (sign-off)
     - -0.122 (sign-off, fast)
     - 0, 42 nets detoured
     - 0 router
     - 440,983
     - 22,421
   * - Sixteenth (:doc:`route_seventeenth`)
     - ``a518fb5`` with the 0.8 ns slew target of ``52f813a``
     - GDS, full sign-off
     - -0.775 (sign-off)
     - -10.42 (sign-off)
     - passes (sign-off)
     - 0, 48 nets detoured
     - 0 router
     - 459,168
     - 23,438
   * - Seventeenth (:doc:`route_seventeenth`)
     - ``52f813a``
     - GDS, repair on the routed database, full sign-off
     - -0.043 (sign-off)
     - -0.043 (sign-off)
     - +0.022 (sign-off, fast)
     - 0, 43 nets detoured
     - 0 router, no DRC marker
     - 456,463
     - 23,191 (and 109,949 fill)
   * - Eighteenth (:doc:`route_eighteenth`), the base: the seventeenth run's routed database and the last repair on it
     - ``68e7cec``
     - last repair on the routed database, GDS, full sign-off from a clean clone
     - +0.155 (sign-off)
     - 0 (sign-off)
     - +0.022 (sign-off, fast)
     - 0, 43 nets detoured (the seventeenth run's global route)
     - 0 router, no DRC marker
     - 456,920
     - 23,242 (and 109,936 fill)
   * - Designed tree, trial 2 (:doc:`clock_designed`)
     - ``deac93d`` scripts in the making, on the eighteenth run's placement
     - clock tree, global route
     - +0.102
     - not recorded
     - -0.037
     - 0, 31 nets detoured (10 clock)
     - not routed
     - 447,442
     - 22,847
   * - Designed tree, trial 4 (:doc:`clock_designed`)
     - as above
     - clock tree, global route
     - -0.284 (one endpoint)
     - not recorded
     - -0.010
     - 0, 27 nets detoured (7 clock)
     - not routed
     - 444,611
     - 22,632
   * - Designed tree, trial 5 (:doc:`clock_designed`)
     - as above
     - clock tree, global route
     - +0.110
     - not recorded
     - -0.028
     - 0, 31 nets detoured (7 clock)
     - not routed
     - 444,508
     - 22,648
   * - Designed tree, trial 6 (:doc:`clock_designed`), the scripts of ``deac93d``
     - ``deac93d``
     - clock tree, global route
     - +0.024
     - not recorded
     - -0.007
     - 0, 27 nets detoured (6 clock)
     - not routed
     - 443,730
     - 22,574
   * - Designed tree, trial 8 (:doc:`clock_designed`)
     - as above
     - clock tree, global route
     - +0.113
     - not recorded
     - -0.013
     - 0, 31 nets detoured (6 clock)
     - not routed
     - 444,105
     - 22,603
   * - Nineteenth (:doc:`clock_designed`), the base of release 1.1: designed tree, last repair with the SRAM step
     - ``100fd93`` (stages to routing of ``deac93d``)
     - GDS, full sign-off from a clean clone
     - +0.102 (sign-off)
     - 0 (sign-off)
     - +0.051 (sign-off, fast)
     - 0, 27 nets detoured (6 clock)
     - 0 router, no DRC marker
     - 447,968
     - 22,892 (and 110,594 fill)

   * - Revision B ECO on the twelfth run (:doc:`revb_eco`)
     - ``c90f78a``
     - ECO, GDS, full sign-off
     - -0.705 (sign-off)
     - -9.357 (sign-off)
     - passes (sign-off)
     - not run
     - 0 router, no DRC marker
     - 463,060
     - 253 changed
   * - Revision B ECO on the seventeenth run (:doc:`revb_eco`)
     - ``52f813a``
     - ECO, GDS, full sign-off
     - +0.168 (sign-off)
     - 0 (sign-off)
     - +0.022 (sign-off, fast)
     - not run
     - 0 router, no DRC marker
     - 456,608
     - 106 changed
   * - Revision B ECO on the eighteenth run (:doc:`revb_eco`)
     - ``4ad717f``
     - ECO with two routed rounds, GDS, full sign-off from a clean clone
     - +0.254 (sign-off)
     - 0 (sign-off)
     - +0.031 (sign-off, fast)
     - not run
     - 0 router, no DRC marker
     - 457,414
     - 136 changed
   * - Revision B ECO on the nineteenth run (:doc:`revb_eco`)
     - ``100fd93``
     - ECO, GDS, full sign-off from a clean clone
     - +0.168 (sign-off)
     - 0 (sign-off)
     - +0.052 (sign-off, fast)
     - not run
     - 0 router, no DRC marker
     - 448,551
     - 158 changed
   * - Twentieth run, A0 with spare cells, global route of trials 1 to 6 (:doc:`spares_a1`)
     - ``9b02303`` to ``1747932``
     - global route, judged with the own clock report
     - -0.12 to +0.09
     - -0.14 to 0.00
     - not reported
     - 0
     - not routed
     - not reported
     - 22,900 to 23,200
   * - Twentieth run, A0 (:doc:`spares_a1`)
     - ``cdf2de9``
     - last repair, GDS, full sign-off in a clean clone
     - +0.181 (sign-off)
     - 0 (sign-off)
     - +0.051 (sign-off, fast)
     - 0
     - 0 router, no DRC marker
     - 454,694
     - 23,476
   * - A1 on the twentieth run, attempts 1 to 5 (:doc:`spares_a1`)
     - ``7b7ab64`` to ``3fc0e5d``
     - metal-only ECO, routed and extracted, stopped on the setup miss
     - -4.66 to -0.76 (extraction)
     - not reported
     - +0.04 (extraction, fast)
     - 0
     - 0 router
     - no cell changed
     - 25 to 26 spares and 1 to 4 spare diodes used
   * - A1 on the twentieth run, attempt 6 (:doc:`spares_a1`)
     - ``4663d83``
     - metal-only ECO, GDS, scratch sign-off (30 checks pass, record not run); Revision B's repair stopped on a slow net of the patch
     - +1.60 (extraction, through the patch)
     - not reported
     - +0.05 (extraction, fast)
     - 0
     - 0 router
     - no cell changed
     - 22 spares and 3 spare diodes used
   * - Release 1.2 build: A0, A1 (attempt 7) and Revision B by one ``make signoff`` in a clean clone (:doc:`spares_a1`)
     - ``738f3cb``
     - every stage from synthesis, all three sign-offs and own checks; ``--release`` on A0 and A1
     - +0.181 / +0.181 / +0.111 (sign-off)
     - 0 (sign-off)
     - +0.051 / +0.041 / +0.050 (sign-off, fast)
     - 0
     - 0 router, no DRC marker on each
     - 454,694 / 454,694 / 455,605
     - A0 as the twentieth run; A1 24 spares used, 63 nets rerouted; Revision B 175 cells changed; A1's clock report skew 0.601 ns slow (missed)
   * - A1 (attempt 8) and Revision B on it (:doc:`spares_a1`)
     - ``58acb49``
     - A1's ECO and GDS with sign-off, ``--release`` and own checks, Revision B's ECO and GDS with sign-off (failed); A0 from the clean run of ``738f3cb``
     - +0.181 / +0.238 (A1 sign-off / Revision B script)
     - 0 (sign-off)
     - +0.050 / +0.049
     - 0
     - 0 router, no DRC marker; Revision B failed sign-off antenna on one net
     - 454,694 / not reported
     - A1 65 nets rerouted, clock report with A0's figures; Revision B 172 cells changed, not signed off
   * - Release 1.2 build with A1's reset fixes: A0, A1 and Revision B by one ``make signoff`` (:doc:`resets_a1`)
     - ``72fbbc1``
     - every stage from synthesis in an empty build folder, all three sign-offs and own checks; ``--release`` on all three
     - +0.181 / +0.181 / +0.131 (sign-off)
     - 0 (sign-off)
     - +0.051 / +0.041 / +0.050 (sign-off, fast)
     - 0
     - 0 router, no DRC marker on each
     - 454,694 / 454,694 / 455,619
     - A0 as the twentieth run; A1 24 spares and six ``RESET_B`` pins, 71 nets rerouted, clock report skew 0.596 ns slow; Revision B 189 cells changed, clock report skew 0.673 ns slow (missed)

The synthesis counts for each value of ``WAYS`` are in :doc:`synthesis_ways`.
