Fifth placement and clock tree run
==================================

The fifth run (commit ``ca5443f``) acts on the nets that the fourth run (:doc:`cts_fourth`) left across the macros. The floorplan script marks the cells that read or write one bank pair alone (capture flops, pair mux, enable, write and address flops, capture clock gates: 341 to 351 a pair), and after global placement each marked cell outside its pair's channel moves to the nearest point inside it (218 cells moved). A placement region for each channel had made the global placer diverge (GPL-0305, with 274% routability inflation), so the cells are moved by script instead. A reset tie now serves at most eight flops that lie within 40 um of each other.

Placement meets the period (0.000 ns after repair, endpoint ``u_staging.written[10]``). After the tree, setup is met and hold ends at +0.050 ns with 501 hold buffers, against 598 in the fourth run. The own clock report::

    pass  insertion_slow         slow: min 1.742, max 2.264, mean 2.072 ns, limit 3.0
    pass  skew_slow              slow: 0.522 ns over all sinks, limit 0.6
    pass  skew_typ               typ: 0.368 ns over all sinks, limit 0.6
    pass  skew_fast              fast: 0.284 ns over all sinks, limit 0.6
    FAIL  sram_offset            u_staging.gen_bank[0].u_bank.u_macro/A_CLK fast -0.038 to 0.122; ... gen_bank[3] fast -0.015 to 0.145
    pass  port_registers_slow    slow: 121 flops, 1.889 to 2.204 ns, limit 2.5
    pass  revision_b_ports       slow: worst setup slack 0.136 ns at host_link_up with 4.2 ns port delays from the clock root

Only the lead of banks 0 to 3 at the fast corner is missed. Their partner flops are mostly the shared write word, which synthesis merged across the banks, so each bank clock pin must lead flops spread over the die, and their spread at the slow corner leaves no tree net that fits both corners.

Three tree builder settings were tried on this placement, each to the end of the stage. ``-balance_levels``, ``-sink_clustering_max_diameter 50`` and ``-obstruction_aware`` gave databases identical to this run's. Buffers every 150 um instead of 300 um raised the insertion delay to 2.86 ns at the slow corner, and were not taken.

Global route
------------

The flow's global route after the tree converged with no overflow after its 30 extra iterations, in 118 s::

    Metal2          341005         75423           22.12%             0 /  0 /  0
    Metal3          466906        141252           30.25%             0 /  0 /  0
    Metal4          415707         39072            9.40%             0 /  0 /  0
    Metal5          525942         87322           16.60%             0 /  0 /  0
    Total          1749560        343069           19.61%             0 /  0 /  0

With only two extra iterations, the quick comparison used for the third and fourth runs, it stood at 2,612 (3,311 in the fourth run, 6,923 in the third).

The route was not usable. The repair after it started from -2.898 ns of setup and -5.878 ns of hold, at the address of bank 6, and we stopped the run in its hold repair. Timing the global route on its own showed the cause::

     6    0.849    0.040    0.084    0.869 ^ clkbuf_4_10_0_clk_core_regs/X (sg13g2_buf_16)
                   5.024    1.984    2.852 ^ u_staging.gen_bank[6].u_bank.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)

The tree net that the trim had given the clock pins of bank 6 and index 1 (half-perimeter 1,091 um) was routed over 5,098 um, west out of the pair 3 channel, up through the match channel and down the east strip, so the bank's clock arrived 2 ns late with a 5 ns slew. It was one of 159 nets routed at more than twice their half-perimeter plus 300 um, most of them around the south end of the column and in the pair channels. The router had reached zero overflow by sending nets around the die. The congestion map of the route shows every pair channel full along its length.

The sixth run widens the channels from 80 to 100 um, moves each tree buffer to the middle of its loads before the trim (the builder had left the capture clock buffers of banks 4 and 5 under bank 5, 180 um from their flops in the channel above it), and lets a pin join a tree net at most 800 um away. On this placement the buffer move alone took the skew to 0.402 ns at the slow corner, 0.264 typical and 0.188 fast, and the hold buffers from 501 to 400.
