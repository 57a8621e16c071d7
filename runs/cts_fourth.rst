Fourth placement and clock tree run
===================================

The fourth run (commit ``f6a439e``) moves the bank column 100 um west, so that the east strip is 250 um wide, and holds every egress register in the strip with its cone during global placement. The group is taken apart before detailed placement, since the detailed placer keeps every cell outside a group out of its region: with the group kept and the strip at 300 um, 16 port buffers found no place (DPL-0036), and a strip of 300 um also pushed the fourth pair onto index 0 (MPL-0041).

Placement now meets the period (+0.001 ns after repair, against -0.367 ns in :doc:`cts_third`). After the tree, setup ends at +0.007 ns and hold at +0.050 ns with 598 hold buffers. The own clock report::

    pass  insertion_slow         slow: min 1.739, max 2.391, mean 2.076 ns, limit 3.0
    FAIL  skew_slow              slow: 0.652 ns over all sinks, limit 0.6
    pass  skew_typ               typ: 0.442 ns over all sinks, limit 0.6
    pass  skew_fast              fast: 0.342 ns over all sinks, limit 0.6
    FAIL  sram_offset            u_match.u_bucket.u_memory.u_macro/A_CLK slow -0.141 to 0.149; ...
    pass  port_registers_slow    slow: 121 flops, 1.974 to 2.179 ns, limit 2.5
    pass  revision_b_ports       slow: worst setup slack 0.139 ns at host_link_up with 4.2 ns port delays from the clock root

The flops around the head table spread over 0.29 ns, which leaves no arrival for its clock pins that leads all of them by 0 to 0.5 ns.

Global route
------------

With two extra iterations, as a quick comparison on the tree database, the overflow fell from 6,923 in the third run to 3,311, almost all on the vertical layers::

    Metal2          341005         74440           21.83%             0 /  3 / 1697
    Metal3          466906        134882           28.89%             2 /  0 / 119
    Metal4          415707         34961            8.41%             0 /  3 / 1402
    Metal5          525942         71721           13.64%             3 /  0 / 93
    Total          1749560        316004           18.06%             5 /  6 / 3311

The east strip is clear on the congestion map. What is left crosses bank 5, bank 6 and history 1 from south to north, where no vertical track exists. A trace of the nets whose pins lie on both sides of a macro found 69 reset tie nets (the tie script grouped eight flops of a 40 um strip however far apart they were), 57 capture clock leaves (capture flops of one bank on both sides of a macro) and 42 nets of the shared bank write word.

.. image:: cts_fourth_congestion.png
   :alt: fourth run, congestion after the tree

The fifth run gives each reset tie only flops within 40 um of each other and holds each pair's own logic, its capture flops and mux among them, in its channel during global placement.
