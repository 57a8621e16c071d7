First clock tree run
====================

We built the clock tree on the second placement run (scripts of commit ``4cf82cc``): a tree with clusters of 8 sinks and buffers at most 300 um apart, the SDC read again with the tree built, setup repair, then hold repair at both corners with a margin of 0.05 ns. Global routing followed.

After the tree, setup at the slow corner is met (WNS 0.000 ns). Hold started at -1.173 ns at the fast corner, almost all on SRAM address and data inputs, and ended at +0.050 ns::

    [INFO RSZ-0046] Found 455 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 575 hold buffers.
        final |       0 |     575 |            0 |    +0.6% |   0.050 |   0.000 | u_staging.bank_capture[259]$_DFF_P_/SCD

The own clock report (``make clock_report``) gives::

    pass  insertion_slow         slow: min 1.742, max 2.419, mean 2.051 ns, limit 3.0
    FAIL  skew_slow              slow: 0.676 ns over all sinks, limit 0.6
    pass  skew_typ               typ: 0.473 ns over all sinks, limit 0.6
    pass  skew_fast              fast: 0.362 ns over all sinks, limit 0.6
    FAIL  sram_offset            ... u_staging.gen_bank[3].u_bank.u_macro/A_CLK slow -0.331 to -0.129
    pass  port_registers_slow    slow: 121 flops, 2.008 to 2.419 ns, limit 2.5

Insertion delay and the port-register arrivals meet their limits, the latter with 0.08 ns to spare for the later revision's 4.2 ns output delays. Skew misses by 0.076 ns at the slow corner, and bank 3's clock pin arrives up to 0.33 ns after the flops around it, where it must lead them by 0 to 0.5 ns. Three other SRAM clock pins lag by up to 0.035 ns at the fast or typical corner. The stock tree balances all sinks to one target and has no notion of the SRAM lead, so the next tree needs the SRAM clock pins on their own early branch.

Global routing after the tree did not converge. It ran 182 extra iterations in 22 minutes without reaching zero overflow, and we stopped it. With 1,018 clock nets kept to Metal4 and Metal5, and Metal5 the only free layer over the macros, the clock competes with the east-west signal wiring that crosses the macro rows. The next run gives the clock Metal3 again and checks the overflow map before repair.

Standard cells after the tree: 23,390; utilization 53% as placed.
