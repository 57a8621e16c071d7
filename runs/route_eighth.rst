Eighth run: stopped in the repair after global route
====================================================

The eighth run (commits ``07d85e2`` and ``0fad48f``) acted on the sign-off misses of the sixth run (:doc:`route_sixth`): history 0 stands 5 um off the head table behind a blocked strip, index 1 moves to the south east corner so that the foot of the column holds only the clock and scan pins, tree buffers with more than 8 loads get one buffer per group of 8 (30 were added), and repair after the tree times the host and egress outputs against 4.2 ns from the clock root. The seventh run, the sixth's floorplan with only the last of these, had given ``revision_b_ports`` +0.168 ns on the tree and was stopped in detailed routing.

Placement met the period (+0.002 ns), and after the tree setup ended at +0.021 ns and hold at +0.050 ns with 501 hold buffers. Global route converged with no overflow after 15 extra iterations. The repair after it then ended setup at -1.233 ns on ``fmt_tdata[36]`` against the 4.2 ns output budget from the clock root, and hold repair stalled at -1.680 ns on the inputs of bank 4 (total -487 ns after 410 iterations), and we stopped the run.

Timing the global route on its own gave the cause for bank 4. The clock pins of the SRAMs and the clock gates form the builder's macro tree, and its nets now span the column from south to north::

     2    0.589    0.027    0.063    0.892 ^ wire2882/X (sg13g2_buf_16)
     2    0.255    0.075    1.095    1.987 ^ delaybuf_49_clk_core/X (sg13g2_buf_16)
     ...
                   0.150    0.058    2.904 ^ u_staging.gen_bank[4].u_bank.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                    -1.913   slack (VIOLATED)

``delaybuf_49_clk_core`` drives a buffer at (1766, 234) and a leaf buffer at (2107, 1043), across the column, so bank 4's clock arrives at 2.9 ns at the fast corner, against about 1.0 ns at the flops that launch into it. The clock input's own net carries 0.439 pF, since the tree root stands 480 um north of the clock pin. Which of the four changes caused this was not isolated.

The flow was set back to the sixth run's scripts (commit after ``0fad48f``), whose results the README gives. The changes stay in the history for the next run, which should take them one at a time, the blocked strip by history 0 first, since it alone clears the DRC markers of the sixth run.
