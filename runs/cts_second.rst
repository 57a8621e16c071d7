Second clock tree run
=====================

The first tree (:doc:`cts_first`) missed the skew limit at the slow corner by 0.076 ns and left bank 3's clock pin late. The stock builder balances all sinks to one target and has no notion of the SRAM lead, so ``flow/post_cts.tcl`` now edits the built tree before timing repair, on the placement of the second placement run. Branches whose flops arrive more than 0.3 ns before the latest flop move to a later tree net, and branches that hold the latest flops to an earlier one, until the flops span less than 0.35 ns at the slow corner. Each SRAM clock pin then joins the tree net that gives it a lead of 0.02 to 0.45 ns over the flops that launch into its ports and capture from them, at both corners. Buffers left without loads are removed.

The own clock report on this tree (``scripts/clock_report.tcl``, func and shift alike)::

    pass  insertion_slow         slow: min 1.740, max 2.284, mean 2.072 ns, limit 3.0
    pass  skew_slow              slow: 0.544 ns over all sinks, limit 0.6
    pass  skew_typ               typ: 0.406 ns over all sinks, limit 0.6
    pass  skew_fast              fast: 0.323 ns over all sinks, limit 0.6
    pass  sram_offset            every SRAM clock pin 0 to 0.5 ns ahead of its flops
    pass  port_registers_slow    slow: 121 flops, 1.980 to 2.284 ns, limit 2.5

Setup at the slow corner ends at +0.003 ns. Hold needed 368 buffers, against 575 after the first tree, and ends at +0.050 ns::

    [INFO RSZ-0046] Found 353 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 368 hold buffers.

Standard cells after the tree: 23,129; utilization 53% as placed. The port registers arrive by 2.28 ns, which leaves 0.22 ns inside the 2.5 ns that the later revision's 4.2 ns output delays need.

Global routing after this tree was still in its extra overflow iterations (126 of them) after 15 minutes when this record was written, as after the first tree. Its outcome, detailed routing and the GDS are not recorded here.
