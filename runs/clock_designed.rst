Designed clock tree
===================

Four attempts (sixth, eighth, twelfth and seventeenth runs, :doc:`clock_routed`) let the tree builder build the whole ``clk_core`` tree and then trimmed or reattached its branches, and all four missed every routed clock target. This record starts from a latency map of release 1.0's layout, then gives the designed tree of ``flow/clock_trunk.tcl``, the trials that shaped it at the tree stage and at global route, and the nineteenth run that routes it.

Latency map of release 1.0
--------------------------

``make clock_map`` (``scripts/clock_map.tcl`` and ``scripts/clock_map.py``) walks the tree from the clock pin and lists every clock cell and sink with its stage count, its clock gate and its arrival at three corners. On the eighteenth run's final layout with its extraction, read at every corner without scaling as release 1.0's clock report read it (slow corner)::

    Sinks 3523 (3507 flops, 16 SRAM clock pins), clock cells 1557
    Slow corner arrival over all sinks 1.955 to 3.323 ns, skew 1.368 ns
    Delay buffers of the tree builder's latency balancing: 74

.. list-table:: Release 1.0 by group, slow corner
   :header-rows: 1

   * - Group
     - Sinks
     - Arrival (ns)
     - Stages from the pin
   * - ungated flops
     - 542
     - 2.375 to 3.323 (mean 2.798)
     - 18 to 19
   * - gated flops, 34 gates with their clones
     - 2,965
     - 2.339 to 3.155
     - 13 to 19
   * - SRAM clock pins
     - 16
     - 1.955 to 2.534
     - 13 to 17

The latest sinks are the ungated flops. The builder splits the clock net into a tree for the 148 gate instances, which it treats as macro sinks, and a register tree for the 542 ungated flops, and then delays the register tree to match the gated trees with 74 delay buffers. The gated groups themselves range over six stages because the trims of ``post_cts.tcl`` hang branches on whatever net gives the wanted arrival. The SRAM pins, reattached to tree nets 13 to 17 stages deep, lead their routed flops by up to 1.18 ns. The picture ``runs/clock_map_eighteenth.png`` shows the tree over the floorplan: macros grey, flops from blue (early) to red (late), gates magenta, delay buffers orange and the SRAM pins as squares.

Design
------

The designed tree (specification, "Clock tree") takes the structure from the floorplan and leaves the builder only the local trees:

- a ``buf_16`` trunk from the pin to the middle of the logic, then splits of 2, 4 and 4 into 32 taps, six stages from the pin to every tap;
- 225 heads under the taps: 148 gates and clones, 64 ``buf_1`` heads of ungated clusters (at most 48 flops within 300 um) and 13 SRAM heads of two buffers;
- the builder on the 212 gate and cluster nets only (``-clk_nets``), two levels on each, so every flop is nine stages from the pin;
- heads moved beside their root buffers after the build, and each SRAM head's second buffer sized for a lead of about 0.25 ns.

The builder's log shows ``Path depth 2 - 2`` on all 213 nets it builds (the 212 and ``clk_servo``) and no ``delaybuf`` cell.

Trials
------

Each trial is the clock tree and global-route stages of the eighteenth run's placed database (``3_place.odb``, unchanged), 8 threads, judged with ``make clock_report`` on the tree (placement estimates) and on the global-route database (``CLOCK_PARASITICS=global_routing``). Slow corner unless given; skew over all sinks, SRAM pins included.

.. list-table::
   :header-rows: 1
   :widths: 6 40 27 27

   * - Trial
     - Change
     - Tree stage
     - Global route
   * - 1
     - First designed tree: four-way splits in a row (4, 4, 2), ``buf_2`` cluster heads, one ``buf_8`` SRAM head
     - insertion 1.795, skew 0.684, SRAM lead up to 0.66
     - not run
   * - 2
     - Taps made one drive smaller while early (four rounds), ``buf_1`` cluster heads, ``buf_2`` SRAM heads
     - 2.107, 0.824: the rounds overshot and left every tap ``buf_4``
     - 2.521, 1.025 / 0.651 / 0.434
   * - 2a
     - As 2, without the builder's dummy loads
     - 2.093, 0.809
     - 2.507, 1.036: no gain
   * - 3
     - Four-way splits as quadrants, taps sized one by one down to ``buf_2``
     - tap spread only 0.17 to 0.13 ns, with eight ``buf_2`` taps
     - stopped: weak taps on long wires
   * - 4
     - All taps ``buf_16``; compact tap groups (nearest centre with room); heads beside their root buffers
     - 1.852, 0.711; below-head spread of the gated flops 0.18 to 0.10 ns
     - 2.115, 0.822 / 0.596 / 0.449
   * - 4a
     - As 4 with 64 taps of 4 heads
     - 1.818, 0.687
     - stopped: no gain at the tree stage
   * - 5
     - The spine's last buffer at the split point (it stood halfway), splits 2, 4, 4, two-buffer SRAM heads
     - 1.937, 0.462 / 0.303 / 0.204, every target met
     - 2.245, 0.622 / 0.448 / 0.332; SRAM lead -0.005 at fast
   * - 6
     - Tap groups count a macro crossing 400 um farther; SRAM heads sized for a 0.25 ns lead
     - 1.932, 0.408, every target met
     - 2.195, 0.495 / 0.338 / 0.251, SRAM lead 0.002 to 0.426, port registers 2.110: every target met
   * - 7
     - As 6, and the gate clones grouped with the same crossing count
     - 1.948, 0.552 (122 clones, 248 heads)
     - not judged: the stage stopped on the change below
   * - 8
     - As 6, SRAM heads sized for the least lead that keeps 0.08 ns at fast, and sized again on the global routes
     - as 6 but later SRAM pins
     - the second sizing stopped the global route on EST-0104 (inconsistent parasitics) after ``swapMaster`` and after ``replace_cell``; without it 2.246, 0.598, index 0 SRAM lead 0.547
   * - 9
     - As 8, without the builder's dummy loads
     - not judged
     - stopped on EST-0104 as 8

Trial 6 is the default flow (``KD_CLOCK_TREE = designed``). Its scripts were run once more on the same placed database and gave the same tree database, bit for bit.

What the trials showed:

- Skew came from the trunk, not the local trees. With four-way splits in a row the inner parts sat 40 um from the split and the outer ones 1,200 um (trial 4), and the spine ended halfway to the split point.
- Small tap buffers balance the tree on estimates and lose it on routes: the global routes of long nets driven by ``buf_4`` added up to 0.3 ns (trial 2).
- A clock gate has one drive strength, so its distance to the root buffer of its tree set the spread below it (0.50 to 0.68 ns before trial 4, 0.49 to 0.60 after).
- The global routes move an SRAM's partner flops by up to 0.12 ns. An SRAM head sized for the least lead on estimates lost the lead once routed (trial 8), while one sized for the middle of the window kept it (trial 6).
- Clock nets crossing the macro rows take Metal5 between the straps and detour: trial 5's ``clktap_0_2_net`` routed 1,915 um over a half-perimeter of 602 um and made its taps 0.13 ns late. Counting the crossing in the tap groups removed it.

Nineteenth run
--------------

The nineteenth run is built in a clean clone. ``make signoff RECORD=--record`` at commit ``deac93d`` built every stage from synthesis (the placed database came out as the eighteenth run's, whose inputs are unchanged, and the tree and global route as trial 6's, bit for bit) and gave SIGNOFF PASS on both revisions (28 and 29 checks). Its own clock report failed on the SRAM leads alone: on the routed extraction banks 0 and 1 trailed their earliest partner flops (by up to 0.048 ns at the fast corner) and index 0 led by up to 0.556 ns at the slow one, after the tree stage's estimate had kept every SRAM between 0.175 and 0.338 ns. Sizing alone could not bring banks 0 and 1 back, since every size of the two head buffers left them behind at the fast corner.

Commit ``100fd93`` therefore adds an SRAM step to the last repair on the routed database (``flow/eco.tcl``, specification "Clock tree"), and the clone, brought to it, rebuilt only that stage and the final one. From ``build/flow/reports/5_4_eco.txt``::

    routed    setup slow  -0.098  hold slow   0.126  setup typ   2.967  hold typ   0.073  setup fast   4.020  hold fast   0.030
    SRAM heads: 12 SRAM heads changed
    round 1   setup slow   0.242  hold slow   0.094  setup typ   3.213  hold typ   0.050  setup fast   4.018  hold fast   0.016
    round 1: 3 SRAM heads outside 0 to 0.5 ns
    repair1 SRAM heads: 3 SRAM heads changed
    round 2   setup slow  -0.141  hold slow   0.095  setup typ   2.978  hold typ   0.080  setup fast   4.017  hold fast   0.043
    round 2: 0 SRAM heads outside 0 to 0.5 ns
    round 3   setup slow   0.102  hold slow   0.095  setup typ   3.095  hold typ   0.080  setup fast   4.017  hold fast   0.051
    round 3: 0 SRAM heads outside 0 to 0.5 ns

The first pass resized twelve heads and moved six of them (way 0, the head table, banks 0, 1, 4 and 5) one trunk level up, timed without their new wires, and round 1's extraction showed three of those (way 0, banks 0 and 1) still outside. The first repair sized those three on their new nets, and the second repaired the setup that the first one's routes had cost (``-0.141 ns`` in round 2). A first version of the step also resized heads that already passed in its repairs and left two outside. Its repairs now act only on heads that fail the clock report's rule.

.. list-table:: ``make clock_report``, func, slow corner unless given
   :header-rows: 1

   * - Item
     - Limit
     - Release 1.0, routed
     - Tree stage
     - Global route
     - ``deac93d``, routed
     - ``100fd93``, routed
   * - insertion
     - 3.0 ns
     - 3.323
     - 1.932
     - 2.195
     - 2.073
     - 2.108
   * - skew, slow / typical / fast
     - 0.6 ns
     - 1.368 / 1.032 / 0.832
     - 0.408 / 0.261 / 0.179
     - 0.495 / 0.338 / 0.251
     - 0.581 / 0.405 / 0.297
     - 0.582 / 0.399 / 0.284
   * - SRAM lead, every corner
     - 0 to 0.5 ns
     - up to 1.183
     - 0.070 to 0.338
     - 0.002 to 0.426
     - -0.048 to 0.556
     - 0.004 to 0.483
   * - port registers
     - 2.5 ns
     - 2.866
     - 1.885
     - 2.110
     - 1.991
     - 1.997
   * - Revision B ports, 4.2 ns from the root
     - not negative
     - +0.191
     - +0.983
     - +0.813
     - +1.072
     - +1.066

The routed figures are on the extraction with capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off scales it. Before ``100fd93`` the clock report read the one extraction at every corner, which gave ``deac93d`` 1.987 ns of insertion and 0.549 / 0.405 / 0.318 ns of skew; release 1.0's figures were read that way.

The latency map of the final layout (``runs/clock_map_nineteenth.png``, colours as above) has every flop nine stages from the pin and the SRAM pins at seven or eight::

    Sinks 3523 (3507 flops, 16 SRAM clock pins), clock cells 1548
    Slow corner arrival over all sinks 1.526 to 2.108 ns, skew 0.582 ns
    Delay buffers of the tree builder's latency balancing: 0

The ungated flops arrive from 1.670 to 2.071 ns and the gated groups from 1.677 to 2.108 ns, so neither is late against the other. The latest flops are bank 1's and index 0's capture registers in the east and south, and the earliest sinks are the SRAM pins of the match search, which lead their flops as they must.

Clock cells, power and detours
------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Nineteenth run
   * - clock cells of ``clk_core`` and ``clk_servo`` (``make clock_compare``)
     - 1,570
     - 1,561 (1,548 and 13)
   * - delay buffers of the latency balancing
     - 74
     - 0
   * - sign-off power, sustained workload, typical corner (clock network)
     - 54.77 mW (19.41 mW)
     - 51.84 mW (16.62 mW)
   * - own power, sustained workload (clock network, share)
     - 54.89 mW (19.66 mW, 35.8%)
     - 51.94 mW (16.84 mW, 32.4%)
   * - own power, held workload (clock network, share)
     - 13.44 mW (10.28 mW, 76.5%)
     - 10.65 mW (7.49 mW, 70.3%)
   * - nets detoured at global route (clock)
     - 43 (21)
     - 27 (6)

The own power figures come from ``make power_workloads``: a gate-level simulation of the final netlist over the window (every pin annotated), at the typical corner with the kit's typical SRAM models, so they are estimates. The held window is 1,500 cycles of the ``credits`` test (89,700 to 102,200 ns) in which staging is full, the formatter has no credit and ``pipe_hold`` is high, so every gate of the byte pipeline is closed. Power falls from the sustained to the held workload by 79% (51.94 to 10.65 mW), and the clock network's part by 56% (16.84 to 7.49 mW), so the gating shows its saving where the enables fall, and the clock network's share rises because the trunk, the taps, the gate clock pins and the ungated flops still toggle in every cycle. Against release 1.0 the designed tree saves 2.9 mW on the sustained workload (sign-off: 54.77 to 51.84 mW) and 2.8 mW on the held one, nearly all in the clock network, since it has no delay buffers and nine stages to every flop instead of 13 to 19.

The six clock detours are leaf nets of gated and ungated clusters whose flops lie both above and below the macro row at y = 250 to 360 um. The tap groups count a macro crossing (trial 6), the gate clones do not: counting it there as well (trial 7) made 16 more clones and a worse tree, so it was left out.

What was not checked
--------------------

- The SRAM leads sit inside 0 to 0.5 ns at every corner but not inside the 0.1 to 0.4 ns that the design aimed for: bank 5 leads by 0.004 ns at the fast corner and bank 1 by 0.483 ns at the slow one. The partner flops of one SRAM spread by up to 0.37 ns at the slow corner, so no single lead fits them all with that margin.
- The slow-corner skew (0.582 ns) is within 0.018 ns of its limit.
- The trunk nets route together with the signal nets, on Metal4 and Metal5 like every clock net and with no non-default rule. They were not routed ahead of the signal nets, and no trunk net is among the detours.
- The gate clones do not count a macro crossing, so six leaf nets still cross the macro row.
- The clock report does not measure the typical-corner insertion against a limit (none is set) and does not check hold between taps; sign-off's timing covers hold.
