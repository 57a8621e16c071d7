Eighteenth run: the last repair on the routed database
======================================================

The seventeenth run's sign-off left three classes open: setup at -0.043 ns on one endpoint, 26 slew pins at the slow corner and clock pin slew of 264 ps on 7 register clock pins at the typical corner (:doc:`route_seventeenth`). The eighteenth run is the seventeenth run's routed database (route stage of commit ``52f813a``, unchanged) with a new stage, ``eco``, between routing and the final report: ``flow/eco.tcl``, a scripted repair on the routed database (commits ``bd65d9a`` and ``68e7cec``).

Causes
------

- Setup. The worst path (``u_staging.word_segment`` to ``fill_level[11]``, 25 cells) starts with ``hold4393``, a ``dlygate4sd3_1`` of 0.63 ns that the hold repair after routing put on ``word_segment``'s output after its setup repair had reached +0.156 ns. Sizing on the extraction recovers it.
- Slew. The 19 loads of ``_04094_`` hang on an ``inv_1`` behind a NAND with ``test_mode``. The flow's constraints hold ``test_mode`` at 0, so the net is constant to every repair of the flow, while sign-off's shift mode makes it live.
- Clock pin slew. The slow pins are register clock pins at the far end of long clock nets: the servo leaf (``clknet_2_0__leaf_clk_servo``: 7 flops in two groups 630 um apart, 0.276 pF of wire from a ``buf_16`` between them, 211 ps) and ``u_staging.gen_bank[6].address[5]`` on a level-5 net of the register tree (264 ps).

The stage
---------

``flow/eco.tcl`` starts from the route stage's own copy of its database (``5_4_route_pre_eco.odb``), extracts it with the kit's rules in a process of its own (``flow/extract.tcl``, since the extractor reorders the wires that the detailed router reads) and times it at the slow, typical and fast corners with sign-off's scaling of capacitance (1.12, 1.0 and 0.88). It then

1. puts a ``buf_8`` clock buffer beside each group (within 100 um) of register clock pins over 120 ps at the typical corner, fed from their net;
2. repairs slew and capacitance with ``test_mode`` free, and again once the new cells' nets have placement estimates;
3. repairs setup by sizing only (margin 0.15 ns) and hold by delay cells (margin 0.05 ns);
4. places only new and resized cells, every other cell locked, and routes again only the nets whose pins changed, with antenna repair;
5. extracts the routed result again, and while setup is within 0.05 ns, hold within 0.02 ns, or a slew or capacitance is over Liberty's limits with ``test_mode`` free, repeats 2 to 5 on that extraction, twice at most; then fills.

From ``build/flow/reports/5_4_eco.txt`` (slack in ns)::

    routed    setup slow  -0.043  hold slow   0.154  setup typ   3.252  hold typ   0.111  setup fast   4.054  hold fast   0.022
    routed    slew violations 26, capacitance violations 2 (test_mode free, Liberty's limits)
    Register clock pins: 3534, 8 over 120.0 ps at the typical corner
      clkfix_04449: clkfixnet_04449 drives 1 pins of clknet_5_0__leaf_clk_core_regs, worst 260 ps: u_staging.gen_bank[6].address[5]$_DFF_P_/CLK
      clkfix_14450: clkfixnet_14450 drives 1 pins of clknet_5_26__leaf_clk_core_regs, worst 140 ps: u_staging.gen_bank[1].address[0]$_DFF_P_/CLK
      clkfix_24451: clkfixnet_24451 drives 3 pins of clknet_2_0__leaf_clk_servo, worst 210 ps: (the three status flops at the north end)
      clkfix_34452: clkfixnet_34452 drives 3 pins of clknet_2_0__leaf_clk_servo, worst 210 ps: (the three reset flops at the south end)
    repaired  setup slow   0.154  hold slow   0.154  setup typ   3.252  hold typ   0.111  setup fast   4.054  hold fast   0.051
    first: cells added or resized 27, nets routed again 39
    first: detailed routing 4.7 minutes on 8 threads
    round 1   setup slow   0.154  hold slow   0.153  setup typ   3.242  hold typ   0.068  setup fast   4.054  hold fast   0.017
    round 1   slew violations 0, capacitance violations 0 (test_mode free, Liberty's limits)
    repair1   setup slow   0.154  hold slow   0.153  setup typ   3.242  hold typ   0.111  setup fast   4.054  hold fast   0.051
    repair1: cells added or resized 8, nets routed again 15
    repair1: detailed routing 2.2 minutes on 8 threads
    round 2   setup slow   0.155  hold slow   0.153  setup typ   3.241  hold typ   0.111  setup fast   4.054  hold fast   0.022
    round 2   slew violations 0, capacitance violations 0 (test_mode free, Liberty's limits)

The first round's routes cost 34 ps of hold at the fast corner (the servo flops behind their new buffers), which the second repair won back. The flow's final report then gives +0.43 ns setup.

A first version of the stage (commit ``bd65d9a``) also buffered clock gates and four bank SRAM clock pins (14 buffers) and did not extract its own result. Sign-off then found hold at the fast corner at -0.037 ns on 10 endpoints, the inputs of banks 5 to 7 behind their new clock buffers, since the repair had timed those nets on placement estimates. Sign-off holds register clock pins to 150 ps and SRAM pins and gates stay as built, so the second version buffers register pins only and repairs again on the routed result's own extraction.

Results
-------

Sign-off is ``make signoff RECORD=--record`` on a clean clone (see :doc:`runs` and ``runs/signoff.csv``); ``build/signoff-eco2`` on the working build, made from the same scripts, gave the same figures. The flow stages of the clone and of the working build came out identical (the same ``5_4_route_pre_eco.odb``, ECO report and final netlist)::

    SIGNOFF PASS kediri_dce: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

(``lock`` is not applicable in a clone outside the project's own folder, where the locked limits it compares against are absent; ``signoff lock`` passes in the working tree.)

.. list-table::
   :header-rows: 1

   * - Item
     - Seventeenth
     - Eighteenth
   * - setup, slow corner (ns, endpoints missing)
     - -0.043 (1)
     - +0.155 (0)
   * - hold, fast corner (ns)
     - +0.022
     - +0.022
   * - slew, slow corner (pins over)
     - 26
     - 0
   * - capacitance (pins over)
     - 0
     - 0
   * - clock pin slew, typical (ps, register clock pins over 150)
     - 264 (7)
     - 84 (0)
   * - cells, cell area (um2)
     - 23,191, 456,463
     - 23,242, 456,920
   * - power, sustained workload (mW)
     - 54.7
     - 54.8
   * - IR drop, VDD
     - 0.12%
     - 0.12% (1.47 mV)

Every other check passes as before: drc (no marker), lvs, routing, antenna, grid, ir, power, equiv, rtl, gatesim, crossings, structure, placement, macros, sdc, exceptions, constrained, corners, parasitics, coverage, mutants, bench and goals. The first sign-off of the eighteenth run ended ``SIGNOFF FAIL`` only on the three pending rows that had nothing left to fail and on ``record``, which holds a figure against its recorded value (setup, +0.155 against -0.043 recorded); the rows were removed, and the recorded run renews the figures.

``signoff run signoff/kediri_dce.toml --release`` on the same clone, after the recorded run::

    SIGNOFF PASS kediri_dce: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

In release mode the command leaves out the kit's extra DRC rules on a block of over 10,000 cells (590 rules against the recorded run's 862, both with no marker), and neither run checks density.

Clock report
------------

``make clock_report`` on the eighteenth run's routed layout, against the seventeenth run's:

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Seventeenth
     - Eighteenth
   * - insertion, slow (ns)
     - 3.0
     - 3.250
     - 3.323
   * - skew over all sinks, slow, typical, fast (ns)
     - 0.6
     - 1.294, 0.939, 0.735
     - 1.368, 1.032, 0.832
   * - SRAM clock pins ahead of their flops (ns)
     - 0 to 0.5
     - -0.090 to 1.111, all 16 pins outside at some corner
     - -0.087 to 1.183, all 16 pins outside at some corner
   * - port registers, slow (ns)
     - 2.5
     - 2.876
     - 2.866

The two ``clk_core`` flops behind new buffers now clock later, and one of them (``address[0]`` of bank 1, 3.45 ns at the slow corner with sign-off's derates) is the latest sink, which adds 73 ps to the insertion and skew figures and to bank 1's SRAM lead. These targets stay missed, as after the four attempts before.

Correction: the seventeenth run's record and the README gave history 0's lead of 0.807 ns as the worst SRAM lead, with the other SRAMs inside. That figure is only the first of the check's misses: the check's full list on the seventeenth run gives leads up to 1.111 ns (index 0) at the slow corner and every one of the 16 SRAM clock pins outside 0 to 0.5 ns at some corner.
