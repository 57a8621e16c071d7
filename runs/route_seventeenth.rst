Fourteenth to seventeenth runs: wire estimates, gate copies and the repair after routing
=========================================================================================

The twelfth run lost 1.65 ns of setup between global route and the extracted wires, and another 0.6 ns in the repair after routing. We read its worst paths, its congestion map and its clock paths, and found four causes:

- The platform's wire values disagree with the kit's extraction (:doc:`wire_rc`). Metal5 carries twice the capacitance that the estimates gave it, and the clock and the long nets run there. Every repair in the flow worked against values that sign-off does not read.
- The clock gates of the gated RTL each drive up to 598 flops spread across the die (the slot gate of the staging buffer spans 1,400 by 600 um). Below each gate the tree builder laid a deep tree of long wires, and the routed leaf nets run on Metal2 and Metal3 for up to 2.5 mm.
- The incremental routes after the timing repair at global route push nets round the bank column through the 70 um passage west of it. Their drivers were left over their slew and capacitance limits, with nothing to mend them before detailed routing (``_08725_``, an ``inv_1`` on 3.1 mm, 0.57 pF).
- The repair after routing sees the nets of its new buffers without any wire. It chose ``buf_1`` cells that drove 0.24 to 0.6 pF once routed.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Change
     - Where
   * - Fourteenth
     - Per-layer wire values fitted to the extraction, with sign-off's 1.12 and 0.88 on capacitance; clock gates cloned near each group of their flops (no group over 300 um or 48 flops), tree built without branch-point buffers; macro ties kept fixed; ``scan_out`` gated with ``test_mode``; setup repaired by sizing only after routing
     - ``flow/estimates.tcl``, ``flow/pre_cts.tcl``, ``flow/config.mk``, ``flow/post_global_place.tcl``, ``flow/scan_chains.tcl``, ``flow/route_repair.tcl``
   * - Fifteenth
     - Passage west of the bank column 100 um (was 70); slew, capacitance and sizing-only setup repair again on the final global routes
     - ``flow/config.mk``, ``flow/post_global_route.tcl`` (commit ``a518fb5``)
   * - Sixteenth
     - Repair in the flow buffers every net over 0.8 ns of slew (the slow corner's Liberty limit is 2.5 ns)
     - ``flow/estimates.tcl``
   * - Seventeenth
     - After routing, the repair gives its new nets placement estimates and the extraction again, and mends its own buffers; the ``scan_out`` gate stands by its pin
     - ``flow/route_repair.tcl``, ``flow/scan_chains.tcl``

Results
-------

Setup is at the slow corner in func, hold at the fast corner. Sign-off figures are from ``signoff run signoff/kediri_dce.toml``.

.. list-table::
   :header-rows: 1

   * - Item
     - Twelfth
     - Fourteenth
     - Fifteenth
     - Sixteenth
     - Seventeenth
   * - nets detoured at global route (clock)
     - 85 (38)
     - 74 (31)
     - 42 (15)
     - 48 (26)
     - 43 (21)
   * - setup at global route, after its repair (ns)
     - 0.000
     - +0.112
     - -0.482
     - +0.100
     - +0.135
   * - setup on the routed wires before repair (ns)
     - -1.650
     - -1.901
     - -0.667
     - +0.015
     - +0.279
   * - slew and capacitance items before the repair after routing
     - 229
     - 146
     - 54
     - 124 (against 0.8 ns)
     - 60 (against 0.8 ns)
   * - sign-off setup (ns, endpoints)
     - -2.281 (189)
     - not run (flow's report -2.838)
     - -0.774 (27)
     - -0.775 (30)
     - -0.043 (1)
   * - sign-off hold (ns)
     - -0.182
     - not run
     - -0.122
     - passes
     - passes (+0.022)
   * - sign-off recovery
     - -0.046
     - not run
     - passes
     - passes
     - passes
   * - sign-off slew and capacitance, slow corner (pins)
     - 166, 21
     - not run
     - 30, 7
     - 38, 3
     - 26, 0
   * - sign-off clock pin slew, typical (ps, pins)
     - 537 (21)
     - not run
     - 222 (not counted)
     - 257 (6)
     - 264 (7)
   * - power, sustained workload (mW)
     - 57.4
     - not run
     - 54.7
     - 54.5
     - 54.7

The fourteenth run proved the first cause and the second, and showed the third: the estimates now agree with the extraction to the extent that the routed setup of the fifteenth run lost only 0.19 ns against global route, but the fourteenth still detoured 74 nets through the passage, with slews of up to 6.6 ns on the bank addresses. The sixteenth run reached +0.015 ns on the routed wires, and its repair after routing then lost 0.79 ns in its own weak buffers (``fanout4501``, a ``buf_1`` on 0.24 pF in the path from ``u_staging.send_bank[1]`` to ``fmt_tdata[27]``). The seventeenth run's repair was first tried on the sixteenth run's routed database, where it gave -0.114 ns setup and +0.037 ns hold on the new extraction (slow and fast corners, sign-off's scaling), against -0.775 ns and passing hold with the old repair.

The seventeenth run is the base from here on (commit ``52f813a``, RTL of ``28110bb``). Its repair after routing reached +0.112 ns once its own buffers had wires, +0.156 ns after sizing and +0.052 ns of hold with 35 delay cells, and changed 116 cells and 274 nets. The flow's final report gives +0.326 ns setup and +0.006 ns hold. The layout holds 23,191 cells (456,463 um2, 54.0%).

Sign-off (``runs/signoff.csv``) leaves three classes open, each in ``signoff/pending``:

- setup at -0.043 ns on one endpoint, ``u_staging.word_segment`` to ``fill_level[11]`` through the buffer manager's fill adder (25 cells);
- 26 pins over their slew limit at the slow corner, all but a few of them the 19 loads of ``_04094_``, an ``inv_1`` on a 2.5 mm net at 3.64 ns. No repair of the flow mended that net, in this run or the three before it. Its inverter follows a NAND with ``test_mode``, which the flow's constraints hold at 0, so the net is constant to every repair of the flow, while sign-off's shift mode makes it live. A repair with ``test_mode`` free, or in shift mode, would see it, and was not run;
- clock pin slew of 264 ps on 7 of 3,534 pins at the typical corner, against 150 ps.

Hold, recovery and capacitance pass at every corner. ``make clock_report`` on the routed layout gives 3.250 ns insertion (limit 3.0), skew 1.294, 0.939 and 0.735 ns (limit 0.6), history 0's clock pins up to 0.807 ns ahead of its flops (limit 0.5; corrected in :doc:`route_eighteenth`: that is the first entry of the check's summary, and its full list gives leads up to 1.111 ns with every SRAM clock pin outside the limit at some corner) and the port registers at up to 2.876 ns (limit 2.5). Revision B's 4.2 ns port check now passes with +0.181 ns. These figures are better than the twelfth run's (4.397, 1.870, 1.254 and 3.648 ns) but still miss, so the routed clock targets stay pending after four attempts (sixth, eighth, twelfth and seventeenth runs), with these as the best figures. What limits them is the tree builder's latency balancing: the register tree starts behind nine delay buffers (``delaybuf_83`` to ``delaybuf_91``, 1.05 ns at the slow corner), which match it to the trees behind the clock gates' copies, and ``-delay_buffer_derate 0`` did not stop the balancing when tried on the twelfth run's placement (76 delay buffers).

Not done: a last ECO on the routed database for the one setup endpoint and ``_04094_`` was not written, since Revision B starts from this database and would have had to be run again. The wire fit was not repeated on these runs.
