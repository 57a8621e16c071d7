Clock trees on routed wires
===========================

The sixth run met the clock targets with placement estimates and missed them once routed (insertion 3.107 ns, skew 1.140 ns at the slow corner). Its macro tree spanned the column, its clock input drove a 500 um wire to the root, and 15 tree buffers drove 16 loads. The twelfth run (commit ``a000cf4``, repair of ``8a18f8a``) builds the tree with these changes, all in ``flow/pre_cts.tcl``, ``flow/post_cts.tcl`` and the tree settings of ``flow/config.mk``:

- The 16 SRAM clock pins leave the clock net while the tree is built, and afterwards each joins the branch whose arrival leads the flops around it by 0.04 to 0.35 ns, or failing that by up to 0.5 ns. No macro tree is built.
- A trunk of ``sg13g2_buf_16`` starts at each clock pin and reaches the root in steps of at most 400 um (clk_core: 2 buffers over 493 um).
- The tree builder puts a buffer at every branch point of its H-tree (``-branching_point_buffers_distance 40``). Without it the roots of the smaller gated trees drove 16 clusters each; with it no clock driver has more than 8 loads as built, and sign-off's fanout items pass.
- Clock nets route on Metal4 and Metal5 (``set_routing_layers -clock``) with no non-default rule (``-apply_ndr none``).

Results
-------

``make clock_report``, func, on the tree with placement estimates and on the final layout with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Sixth run, routed
     - Twelfth run, tree
     - Twelfth run, routed
   * - clk_core insertion, slow
     - 3.0 ns
     - 3.107
     - 3.102
     - 4.397
   * - skew, slow / typical / fast
     - 0.6 ns
     - 1.140 / 0.878 / 0.704
     - 1.080 / 0.719 / 0.537
     - 1.870 / 1.476 / 1.220
   * - SRAM lead, slow
     - 0 to 0.5 ns
     - up to 0.648
     - up to 0.878
     - up to 1.254
   * - port registers, slow
     - 2.5 ns
     - 2.711
     - 2.852
     - 3.648
   * - Revision B ports, 4.2 ns from the clock root
     - not negative
     - +0.153
     - -1.319
     - -1.335
   * - drivers over 8 loads
     - none
     - 15
     - 0
     - 0

The tree is worse than the sixth run's. The sign-off timing report shows why the insertion grew: the ungated register tree starts behind eight delay buffers (``delaybuf_52`` to ``delaybuf_59``, 0.9 ns) that the tree builder added to balance it against the gated trees, which the clock gating of the match search, encoder and packer and the extra branch-point buffers made deeper (1,420 tree buffers against 930 in the sixth run). The branch trim of ``post_cts.tcl`` then leaves 2.60 to 3.20 ns at the flops, 0.6 ns wide, and routing widens it further.

The targets stay open. The next attempt should keep the branch-point buffers for the gated trees only, drop the latency balancing (and let the branch trim move gated branches instead), and hang the port registers on an early branch near the west and east edges.

Seventeenth run
---------------

The seventeenth run (commit ``52f813a``, :doc:`route_seventeenth`) changes the tree in three ways. Each clock gate whose flops span more than 300 um, or number more than 48, is cloned near each group of them before the tree is built (34 gates, 106 copies), so that every gated tree stays local. The branch-point buffers are gone, and no driver has more than 8 loads without them. The tree is built and timed with wire values fitted to the extraction (:doc:`wire_rc`), which give Metal5 twice the capacitance of the platform's values. The branch trim of ``post_cts.tcl`` now leaves the flops at 2.76 to 3.09 ns on the tree.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Twelfth run, routed
     - Seventeenth run, routed
     - Eighteenth run, routed
   * - clk_core insertion, slow
     - 3.0 ns
     - 4.397
     - 3.250
     - 3.323
   * - skew, slow / typical / fast
     - 0.6 ns
     - 1.870 / 1.476 / 1.220
     - 1.294 / 0.939 / 0.735
     - 1.368 / 1.032 / 0.832
   * - SRAM lead, slow
     - 0 to 0.5 ns
     - up to 1.254
     - up to 1.111 (index 0); all 16 pins outside at some corner
     - up to 1.183 (bank 1); all 16 pins outside at some corner
   * - port registers, slow
     - 2.5 ns
     - 3.648
     - 2.876
     - 2.866
   * - Revision B ports, 4.2 ns from the clock root
     - not negative
     - -1.335
     - +0.181
     - +0.191
   * - clock pin slew, typical (sign-off)
     - 150 ps
     - 537 (21 pins)
     - 264 (7 pins)
     - 84 (0 pins)

Correction: this table first gave the seventeenth run's SRAM lead as "up to 0.807 (history 0; the others inside)". That was only the first entry of the check's summary line, which names its first four misses; the check's full list on that run gives leads up to 1.111 ns and every SRAM clock pin outside 0 to 0.5 ns at some corner. The twelfth run's figure was read the same way and was not read again.

The eighteenth run (:doc:`route_eighteenth`) keeps the seventeenth run's tree and adds four clock buffers ahead of eight register clock pins whose slew was over 120 ps at the typical corner (two on ``clk_core``, six on ``clk_servo``), which closes sign-off's clock pin slew and adds 73 ps to the insertion and skew figures, since one of those flops (bank 1's ``address[0]``) is now the latest sink. It is not a fifth attempt at these targets, and it changed nothing that limits them.

Every figure improves, and the Revision B port check passes, but insertion, skew, the SRAM lead of history 0 and the port registers still miss. This is the fourth attempt at the routed tree, so the targets stay pending with these figures. What limits them now is the tree builder's latency balancing: the register tree starts behind nine delay buffers (1.05 ns) that match it to the gated trees, and ``-delay_buffer_derate 0`` did not stop it.
