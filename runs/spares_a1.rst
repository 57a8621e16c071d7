Spare cells and Revision A1
===========================

Release 1.2 puts spare cells into the base (A0), adds the dwell floor as a metal-only fix on A0's final database (A1), and makes Revision B on A1. A0 is the twentieth run of the flow. Every trial below ran from the placement stage or the tree stage in a clean clone of the commit named, at 8 threads, and was judged at global route with ``make clock_report CLOCK_ODB=5_1_grt.odb CLOCK_PARASITICS=global_routing`` against release 1.1's global-route figures (skew about 0.51, 0.35 and 0.26 ns at the slow, typical and fast corners, SRAM leads 0.002 to 0.426 ns, port registers at most 2.11 ns, no overflow), as the plan's review asked (design review, S5).

Trials at global route
----------------------

.. list-table::
   :header-rows: 1
   :widths: 7 10 33 18 14 9 9

   * - Trial
     - Commit
     - Change
     - Skew slow / typ / fast (ns)
     - SRAM leads (ns)
     - Port registers (ns)
     - Setup (ns)
   * - 1
     - ``9b02303``
     - Spares, 31 clusters, trunk rule
     - 0.783 / 0.554 / 0.412
     - -0.015 to 0.478
     - 2.060
     - +0.07
   * - 1x
     - ``9b02303``
     - As trial 1 without the trunk rule (``KD_TRUNK_NDR=0``)
     - 0.844 / 0.608 / 0.453
     - -0.052 to 0.553
     - 2.130
     - +0.07
   * - 2
     - ``724f7a7``
     - Spare flops join the nearest cluster of the design's flops
     - 0.829 / 0.574 / 0.418
     - -0.172 to 0.340
     - 2.045
     - +0.09
   * - 3
     - ``eaef717``
     - Clock groups split where they cross a macro, no group of one
     - 0.743 / 0.550 / 0.418
     - 0.309 to 0.743
     - 2.114
     - -0.12
   * - 4
     - ``ceb3a9e``
     - Tree buffers move to their real loads, the builder's dummy loads follow
     - 0.563 / 0.415 / 0.317
     - 0.114 to 0.495
     - 2.044
     - -0.12
   * - 5
     - ``9b45a7c``
     - SRAM heads aim at 0.15 ns of lead at the tree stage, not 0.25
     - 0.467 / 0.317 / 0.226
     - -0.052 to 0.419
     - 2.044
     - -0.01
   * - 6
     - ``1747932``
     - Spare clusters also where logic lies beyond 350 um of every cluster (35 clusters)
     - 0.496 / 0.339 / 0.236
     - 0.017 to 0.392
     - 2.085
     - -0.10

Trial 6 met every bar and went on to detailed routing. No trial overflowed.

Trial 1 put 31 clusters on the grid. Its tree lost 0.3 ns of skew against release 1.1, for two reasons that the latency map (``make clock_map``) showed. One spare flop, alone in its square, became a cluster head of one flop, which the builder skips (``CTS-0041 Net "clkhead_5_net" has 1 sinks``), so it arrived at 1.512 ns, two stages early. And a leaf buffer of bank 5's capture gate stood at (1,822, 234) um, below bank 5, while its four flops sat in the channel above it, which made them the latest at 2.295 ns. The other spare flops had also formed six new cluster heads, and one tap above bank 5's capture gate drove eight heads instead of seven.

Trial 1x differs from trial 1 only by the trunk rule. Without it insertion was 0.07 ns longer and skew 0.06 ns worse at the slow corner, and with the two faults above taken out of both the skew was 0.655 ns without the rule against 0.577 with it. The rule stays.

Trial 2 kept the spare flops out of the cluster forming and hung each on the nearest cluster of the design's flops. The clusters still changed with the placement (54 against release 1.1's 64), and k-means left one cluster and one gate copy with a single flop each. Trial 3 splits a group that crosses a macro at its most central sink and merges any group of one into the nearest group. It removed the groups of one, but the late flops of trial 1's kind stayed: a leaf buffer of an ungated cluster stood at (1,107, 359) um, above bank 6, driving four flops in the channel below it. The buffer's fifth load was ``clkload253``, a dummy load that the builder adds to balance a branch, placed north of bank 6. Moving the buffer to the middle of all its loads put it on the macro. From trial 4 on, the buffers move to the middle of their real loads and the dummy loads follow them, and the skew fell by 0.18 ns.

In trial 4 the early end of the skew was the SRAM clock pins, whose leads had grown by up to 0.19 ns from the tree stage (0.194 to 0.310 ns) to global route (0.216 to 0.495 ns for banks 2 and 3). Trial 5 aims the heads at 0.15 ns at the tree stage, which took 0.1 ns off the skew but left banks 6 and 7, whose leads fell by 0.11 ns instead, at -0.052 ns. Trial 6, with the reach rule's four more clusters, gave a tree whose every figure is within release 1.1's, and its leads stayed between 0.017 and 0.392 ns. The last repair on the routed database sets the leads again on the extraction in any case.

The trunk rule in detailed routing
----------------------------------

Trial 6 went on to detailed routing and the last repair. The repair's router then stopped on the trunk nets (``[ERROR DRT-0206] checkConnectivity error``, 17 nets with ``pin not visited``). Holding the trunk nets with their wires through the repair's routes let the stage finish, but sign-off's routing check on that layout found 21 trunk nets open at clock pins and 43 Metal4 and Metal5 minimum-area violations on them (``fail opens: 21 of 23349 signal nets open: clktap_1_3_0_net (u_egress.u_output_gate.u_cell/CLK on Metal1 ... does not reach ...)``). A comparison of the wires showed the same trunk wires before and after the repair, so the route stage itself had left them so. The last repair now takes the rule off the 45 trunk nets and routes them again at default width, and the final layout has no non-default rule. The rule's gain at global route (0.06 ns of skew in trials 1 and 1x) therefore does not reach the final layout.

A1's route
----------

A1's script first routed only the nets whose pins changed, with every other signal net held as a special net with a copy of its wires, so that no other wire would move. Three attempts on a routed A0 did not end clean:

- All other nets held: the router stopped at 21 violations (18 Metal2 shorts, 3 spacing) at spare and load pins that a held wire covers.
- The held nets named in those violations released and routed again: the same 21 violations, since holding had taken their global-route guides and the router did not route them.
- The 551 nets with a wire on Metal1 to Metal3 within 1 um of a cell of a changed net released and given new guides: 42 to 49 violations left after four to twelve iterations.

The script therefore routes the changed nets as a repair does (``eco_route``), where the router may move other wires to make room. The cells stay exactly where they were, which sign-off's ``base_layers`` holds, but the fix is not confined to the changed nets' wires. The script compares every other net's wire (length and number of entries) with the start: in attempt 7 the router moved the wires of 13 nets besides the 50 whose pins changed, on Metal2 to Metal5, and the report lists them.

A1's route with the other nets held
-----------------------------------

A1's script routes its 50 changed nets as a repair does (``eco_route``), and the router moves 13 other nets' wires to make room. We tried to route the changed nets with every other net's wires held exactly as on A0. The held route (eco/a1/held_route.tcl) writes the block to a DEF, and a session of its own (eco/a1/held_scratch.tcl) reads it, makes every other signal net (23,310) a special net whose special wires are its own shapes, routes the changed nets globally and in detail, and writes its database. Only the routed nets' wires are then decoded there and encoded again in A1's block, and each copy is compared shape by shape with the routed one. The runs below started from A0's final database of the twentieth run with A1's connections made by dwell_floor.tcl up to its route, on 4 threads. A comparison of the DEF's components and net entries before and after the route, made on three of the runs, found every cell in place and every net that was not routed with exactly its A0 wires.

With every other net held the router did not finish clean. It stood at 23 violations after the fifth iteration and went on between 19 and 27 up to the 54th, over half an hour, all on Metal2 at eleven pins of changed nets:

.. code-block:: text

   violation type: Short
           srcs: net:a1_zero_12_13 net:net1538
           bbox = (1453.3400, 861.3200) - (1453.5400, 861.5200) on Layer Metal2
   violation type: Short
           srcs: net:a1_reload_floor_n net:net1570
           bbox = (1400.0600, 643.3400) - (1400.2600, 643.5400) on Layer Metal2

The cause is A0's routing. A spare's output was connected to nothing in A0, so the router needed no access to it and ran Metal2 wires of other nets over it. At six spare outputs a held wire covers the whole pin. On ``spare_c5r3_nor2_1_5/Y`` (``zero_12_13``), for example, ``net1538`` follows the pin's L-shaped Metal1 on Metal2 from end to end. We checked every Via1 site on each pin of a changed net at a 10 nm step (a one-off script, not kept), with the Via1 pad in either direction and 0.21 um of Metal2 spacing to the held wires. These six pins have no free site, so no router setting can reach them while those nets are held:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Pin
     - Net of the fix
     - Held net over the pin (free sites once it is released)
   * - ``spare_c6r2_buf_2_10/X``
     - ``zero_6_11_drive``
     - ``u_staging.gen_bank[2].read_data[13]`` (1,238)
   * - ``spare_c5r3_nor2_1_5/Y``
     - ``zero_12_13``
     - ``net1538`` (1,438)
   * - ``spare_c5r3_and2_1_6/X``
     - ``zero_west``
     - ``_06800_`` (4,349)
   * - ``spare_c5r3_inv_1_1/Y``
     - ``below_16``
     - ``u_buffer_manager.margin_excess[5]`` (952)
   * - ``spare_c5r2_nand2_1_2/Y``
     - ``reload_floor_n``
     - ``net1570`` (1,337)
   * - ``spare_c5r3_buf_2_10/X``
     - ``below_16_drive``
     - ``net778`` (1,484)

At four more pins part of the pin is free: the NAND2 outputs of ``some_4_13`` (903 of 7,065 sites) and ``at_least_16`` (1,320, beside ``_06775_``), the AOI21 output of ``zero_14_15`` (1,312 of 5,558), and ``dwell_count[3]/D`` (1,541 of 3,082, between ``net2901`` and ``u_registers.reserved_beats[2]``). At ``_11410_/A``, a load of ``STEP_DWELL[8]``, every site is free, but the wire leaving it met ``net775``. The router takes its access points from the cell type and its place on the tracks, without the held wires, and chose points under them.

Opening Metal1 to routing left the same pins in violation, and twenty access points a pin freed ``at_least_16`` alone. Releasing the six nets over the pins and routing them with the changed nets (their wires removed, everything else held) left ``at_least_16``, ``dwell_count[3]/D`` and ``_11410_/A``. With twenty access points as well, ``_11410_/A`` routed, and with ``_06775_`` and ``net2901`` released too, one short was left between ``net2901`` and the held ``step_dwell[0]``. The held route now releases every held net that the router names in a violation and routes again, three rounds at most. The held route is not part of A1's build: the runs sourced ``eco/a1/held_route.tcl`` in a session that had made A1's connections with dwell_floor.tcl up to its route, and called ``held_route`` in place of ``eco_route``.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 14 20

   * - Route of A1's changed nets
     - Nets routed
     - Violations
     - Other nets moved
     - Run time
   * - As a repair, other nets free (``eco_route``, A1 as built, time from its log)
     - 50
     - 0
     - 13
     - 6.3 min
   * - Every other net held, 12 iterations
     - 50
     - 23
     - 0
     - 6.2 min
   * - Every other net held, Metal1 open, 6 iterations
     - 50
     - 34
     - 0
     - 1.6 min
   * - Every other net held, twenty access points, 6 iterations
     - 50
     - 20
     - 0
     - 4.5 min
   * - The six nets over the pins released
     - 56
     - 5
     - 6
     - 3.4 min
   * - As above, twenty access points
     - 56
     - 4
     - 6
     - 4.5 min
   * - As above, ``_06775_`` and ``net2901`` released too
     - 58
     - 1
     - 8
     - 4.8 min
   * - Every held net named in a violation released, three rounds, three access points
     - 63
     - 0
     - 13
     - 12.1 min
   * - The six nets over the pins, ``_06775_``, ``net2901`` and ``step_dwell[0]`` released, twenty access points
     - 59
     - 0
     - 9
     - 3.7 min

Releasing by the router's violations alone ran three rounds:

.. code-block:: text

   a1_route round 1: 50 nets routed, 23 violations, 370 s, held nets in them: net2920 net778 net2901 ... net1570
   a1_route round 2: 61 nets routed, 2 violations, 236 s, held nets in them: _05500_ {step_dwell\[0\]}
   a1_route round 3: 63 nets routed, 0 violations, 116 s, held nets in them:

It ended clean and fully connected (``design_is_routed`` 1), with every cell in place, but with 13 other nets rerouted, as many as ``eco_route`` moves. Eight of them are among the 13 that ``eco_route`` moves. Where a released net was routed again, the router chose its pin access differently from A0, and a held neighbour laid beside A0's access then stood in the way (``net2901`` against ``step_dwell[0]``). That is why the rounds went on releasing nets. The best result released the six nets over the pins and the three that the later runs named, and routed clean in one round with nine other nets moved. ``check_antennas`` found ``step_dwell[13]`` over the cumulative ratio of 200 on both clean results. That net needs dwell_floor.tcl's round of spare diodes, which was not run with the held route, and neither result was extracted or timed.

The requirement that only the changed nets are routed and every other net keeps A0's wires cannot be met on A0. Six spare outputs lie under other nets' Metal2, and the smallest release that frees them is six nets. A1 therefore keeps ``eco_route``. A base whose spare outputs have their Metal2 kept free would avoid this, for example with a routing obstruction over each spare output at the spare step. A0 is frozen, so this was not tried.

A1's timing
-----------

Attempts 1 and 2 ran on A0's final database of commit ``8d5d618`` and attempts 3 and 4 on A0's routed database before its last repair, whose cells and nets are those that the fix meets. The patch sits in series with the dwell counter's reload logic, whose 16-bit decrement already took about 4.7 ns at the slow corner behind a register output of 1.0 ns (slack about +1.6 ns on A0). Its spare gates are the kit's smallest, and every hop between clusters is a wire of 200 to 500 um. The routed result's own extraction gave, on the path from ``STEP_DWELL[9]`` through the floor to ``dwell_count[8]``:

.. list-table::
   :header-rows: 1
   :widths: 10 50 20

   * - Attempt
     - Spares chosen
     - Setup, slow corner (ns)
   * - 1
     - Each gate the nearest spare of its kind to the pins that it meets (five clusters over 450 um)
     - -4.66
   * - 2
     - Each gate the nearest spare of its kind to the middle of the reload's loads
     - -5.29
   * - 3
     - Groups of gates that fit one cluster, outputs nearest the loads, the floor enable driven by the spare buffer
     - -1.60
   * - 4
     - As attempt 3, with the reload loads of the shared inverter on the patch's NAND of bit 2, which is already the inverted floored bit, and no copy
     - -0.76
   * - 5
     - As attempt 4, with the OR of the upper bits in four levels through an AND2 of an even square instead of six, and the floor enable's cluster nearest the middle of the clusters that feed it and that it drives
     - -0.79
   * - 6
     - The patch moved from the reload's inputs to the counter's D inputs of bits 0 to 3, in parallel with A0's reload logic: D' = D | (``step_change`` & ``STEP_DWELL`` < 16), 22 spares, each group in the free cluster nearest the counter (A0's final database of the twentieth run, commit ``4663d83``)
     - +1.60
   * - 7
     - As attempt 6, with the compare in two clusters next to the ``STEP_DWELL`` registers and the patch in the one next to the counter, a spare buffer on each net between clusters, 24 spares in three clusters, and the script failing on any changed net over the flow's slew target of 0.8 ns (commit ``738f3cb``)
     - +2.11
   * - 8
     - As attempt 7, with the changed nets routed on Metal2 and Metal3 only, below every clock wire, and the script failing when ``clk_core``'s latest arrival or spread grows by over 2 ps (commit ``58acb49``)
     - +2.10

In attempt 3 the patch itself took 3.25 ns of the path (from 2.59 ns at the register output to 5.84 ns at the reload), of which 1.05 ns was the copy of a shared inverter of bit 2 in another cluster. Hold passed at every corner, and the routes ended with no violation after one round of spare diodes.

After attempt 4 the patch takes 2.39 ns (from 2.53 ns at the register output to 4.91 ns), against a slack of about 1.6 ns on A0. The hop from the OR of the upper bits to the floor enable's cluster (0.65 ns behind a NAND2 on 0.071 pF) and the register output's own load (0.96 ns) are the largest parts. Attempt 5 shortened the floor enable by two levels and moved its cluster, and gained nothing, since the hops between clusters stayed. Attempt 6 follows from these figures: below the floor, A0's reload of ``STEP_DWELL`` - 1 (0 for 0) is already 0 in bits 4 to 15, so the floor's reload of 15 needs only bits 0 to 3 forced to 1 while the counter reloads. The patch then sits at the D inputs of ``dwell_count[0..3]`` and leaves the decrement's path as it was. Its condition needs the counter's reload select as a net: the script finds it as the net shared by the decrement side of each low bit's D logic (``net229``, the inverted select) and walks back through its inverter to the true copy (``net255``, a ``buf_8`` output, which stands for ``step_change``). The compare of bits 4 to 15 has the whole cycle from the ``STEP_DWELL`` registers, and only two spare NAND2 follow ``step_change``, which reaches the low bits with 2.80 ns to spare on A0 (slow corner, A0's final extraction).

On attempt 6's routed result and its own extraction, the worst path through the patched bits had +1.60 ns at the slow corner, and the worst hold +0.38 ns at the fast corner; the whole design's setup (+0.181 ns slow) and hold (+0.051 ns fast) were A0's. Sign-off on that A1 (``signoff run signoff/kediri_dce_a1.toml``, a scratch run outside the record) passed 30 checks, ``frozen``, ``equiv``, ``drc`` and ``lvs`` among them, and failed only ``record``, since the run was not recorded (``SIGNOFF FAIL kediri_dce-a1 (not signed off): 30 passed; failed: record``). But Revision B's repair, run on it, stopped at once: ``[ERROR RSZ-3006] Failed to insert buffer before loads for net a1_reload_floor_n``, since the loads were spares (``dont_touch``). The flow's repairs buffer every net slower than 0.8 ns at the slow corner (flow/estimates.tcl), and attempt 6 had put every group next to the counter, so three of its nets were slower: the floor condition's NAND2 driving four loads in two clusters (0.110 pF, 1.02 ns), the OR of bits 4 to 7 from a cluster 580 um away (1.19 ns), and ``STEP_DWELL[6]``'s register output with a new branch of 500 um (1.13 ns). Two ``STEP_DWELL`` nets had also broken the antenna ratio and taken spare diodes.

Attempt 7 places each group by the pins that it goes next to. The registers of ``STEP_DWELL`` stand in two rows about 300 um apart (bits 6, 7, 9 and 10 east, 4, 5 and 12 to 15 west, 8 and 11 between), so the compare of the east row and of bits 8 and 11 takes the cluster beside the east row, that of the west row the nearest cluster with an AOI21 and an AND2 (about 230 um away, since the one nearer holds the patch), and the patch the cluster 40 to 60 um from the counter's low bits. The kinds in a cluster set the gates: two AOI21 serve as NOR2 (A1 and A2 joined), and the patch's bits take an OR2, a MUX2 as an OR2 (A1 and S joined), a NOR2 and inverter, and a NOR2 as an inverter before a NAND2. A spare buffer drives each net between clusters. The worst changed net is then ``STEP_DWELL[11]``'s register output at 0.714 ns, and the worst path through the patched bits has +2.11 ns at the slow corner (from ``dwell_count[0]`` through the decrement and the patch's NOR2 and NAND2 to ``dwell_count[3]``); hold has +0.37 ns at the fast corner, and the whole design +0.181 ns setup and +0.041 ns hold on the script's own extraction. No net broke the antenna rule. The router moved the wires of 13 other nets to make room (see "A1's route").

Attempt 7 was built, with A0 and Revision B, by one ``make signoff RECORD=--record`` in a clean clone of ``738f3cb``. All three steppings gave SIGNOFF PASS, and A1 then passed ``signoff run --release``. But A1's own clock report failed its skew limit by 1 ps, and its SRAM leads moved too:

.. code-block:: text

   A0   pass  skew_slow   slow: 0.575 ns over all sinks, limit 0.6
   A1   FAIL  skew_slow   slow: 0.601 ns over all sinks, limit 0.6
   A1   FAIL  sram_offset u_staging.gen_bank[2].u_bank.u_macro/A_CLK typ -0.008 to 0.189; ... fast -0.039 to 0.126

The tree's cells and wires were A0's (sign-off ``frozen`` ``clock_tree`` passed, and ``make clock_compare`` found it identical), so the change came from the extraction. The latest sinks, the register block's flops behind ``u_registers.u_bytes_gate``, arrived 26 ps later, and the clock path showed the trunk net ``clktap_1_1_net`` at 0.267 pF against A0's 0.244. In the extraction, 20.5 fF of that net's coupling was to ``a1_zero_6_11_drive``, the compare's net between clusters, which the router had laid on Metal5 at y = 789 um for 204 um, on the track beside the trunk's Metal5 run at y = 788 um.

Attempt 8 routes the changed nets on Metal2 and Metal3 only (``set_routing_layers -signal Metal2-Metal3`` around each incremental global route), since clock nets route on Metal4 and Metal5 only; the detailed router takes the full range again, since it stops on the other nets' old guides otherwise (``[ERROR DRT-0155] Guide in net _00028_ uses layer Metal4 (8) that is outside the allowed routing range``, in the first try). The script now reads the base's extraction at the start, and fails when ``clk_core``'s latest arrival or spread grows by over 2 ps. A first form of that check, which failed on any single sink moving over 2 ps, stopped on ``u_staging.bank_capture[320..326]``, 7 ps later through 5 fF more on the nets of ``clktap_1_0_3`` and the bank's capture gate. Those flops are neither the latest nor the earliest, and the clock report on that result gave A0's figures within 1 ps (insertion 1.961 ns, skew 0.576, 0.405 and 0.301 ns, SRAM leads of banks 2 and 3 -0.027 and -0.024 ns fast, port registers 1.813 ns), so the check holds the spread and the latest arrival instead. On attempt 8 the worst path through the patched bits has +2.10 ns at the slow corner, and the whole design +0.181 ns setup and +0.050 ns hold on the script's extraction. The router moved 14 other nets' wires, and no net broke the antenna rule.

Revision B made on attempt 8 (commit ``58acb49``, 172 cells changed, setup +0.238 ns and hold +0.049 ns on the script's last round) failed sign-off's antenna check: ``fail nets: 1 nets break an antenna rule: net4010 on Metal2 at mouth_write_1_227/A (ratio 276.01, at most 200.00)``, 28 checks passing otherwise. A1 of attempt 8 itself passed sign-off and ``--release`` (setup +0.181 ns, hold +0.050 ns, 65 nets rerouted) and every own check but A0's SRAM lead and spare spread. There was no time left in this release to rebuild Revision B with the antenna mended and sign it off, so the build keeps attempt 7 (the script of ``738f3cb``), whose three steppings are signed off, and A1's clock report stays 1 ps over on skew (``signoff/pending``). Attempt 8's change is in the history (``58acb49``).
