Sixth run: first routed layout and sign-off
==========================================

The sixth run (commit ``adc9ce6``, with the fill step of ``07d85e2``) widens the pair channels to 100 um and places each tree buffer at its loads (see :doc:`cts_fifth`). It is the first run taken to detailed routing, GDS and a full sign-off run.

Placement meets the period (+0.003 ns after repair). After the tree, setup is met and hold ends at +0.050 ns with 454 hold buffers. Global routing converged with no overflow after 14 extra iterations (30 in the fifth run), on 321,562 gcell edges of demand against 343,069. The repair after it started from -2.486 ns of setup and -0.455 ns of hold and ended at +0.003 ns and -0.015 ns (``u_record_index.u_output.entries[27]``, scan input). 107 nets were still routed at more than twice their half-perimeter plus 300 um, the longest 3.5 mm, 25 of them clock nets, most around the foot of the column where index 1, the clock and scan pins and the passage to pair 3 meet.

Detailed routing
----------------

The first attempt stopped after routing, in the antenna repair::

    [INFO DPL-0034] Detailed placement failed on the following 42 instances:
    [ERROR DPL-0036] Detailed placement failed.

Fill had been placed before routing, so the diodes found no free site. Fill now goes in after routing, in the flow's own fill step. The second attempt routed with no violation in 13 minutes (10,852 after the first iteration, 0 after the seventh), repaired 28 antenna violations with 43 diodes and routed again to 0, and ``check_antennas`` then found none.

Own checks on the final layout
------------------------------

``make check_layout`` passes: utilization 53.7% without 111,864 fill cells, die 2555.5 by 1277.6 um (2.000 : 1), pins by side, scan chains of 499 to 500 flops and 27 on clk_servo, and no shape on TopMetal2 in the GDS. ``make scan_shift`` passes on the final netlist (8 chains, 3,525 flops). The clock report with the extracted parasitics, func and shift alike, misses most of its limits, although the same tree had met them with placement estimates (skew 0.575 ns at the slow corner)::

    FAIL  insertion_slow         slow: min 1.967, max 3.107, mean 2.493 ns, limit 3.0
    FAIL  skew_slow              slow: 1.140 ns over all sinks, limit 0.6
    FAIL  skew_typ               typ: 0.878 ns over all sinks, limit 0.6
    FAIL  skew_fast              fast: 0.704 ns over all sinks, limit 0.6
    FAIL  sram_offset            u_match.g_way[0].u_way.u_memory.u_macro/A_CLK slow 0.164 to 0.648; ...
    FAIL  port_registers_slow    slow: 121 flops, 2.180 to 2.711 ns, limit 2.5
    pass  revision_b_ports       slow: worst setup slack 0.153 ns at fmt_tdata[23] with 4.2 ns port delays from the clock root

Sign-off
--------

``signoff run signoff/kediri_dce.toml`` took 32 minutes and ended ``SIGNOFF FAIL``. 24 checks passed, among them lvs, routing, antenna, grid, ir, power (52.4 mW), equiv, rtl, gatesim, crossings, coverage, mutants and bench. The misses::

    FAIL  drc          rule/NBL.d: 4 at (703.46, 1138.50) ...; rule/NW.b1: 1 at (703.46, 1188.93)
    FAIL  slack        setup/func/slow: -1.4131 ns, command_address[5] to status_data[0]; 154 of 7955 endpoints
                       recovery/func/slow: -0.51331 ns, u_core_reset.internal_n to step_hyst[9]/RESET_B; 56 of 1370
                       hold/func/fast: -0.068143 ns, u_encoder.record_count[14] to u_staging.bank_capture[70]/SCD; 24 of 7942
    FAIL  clocks       port_skew/func/slow/clk_core: 0.52603 ns (at most 0.5); slew/typ: 231.38 ps (at most 150), 5 pins
    FAIL  electrical   slew/slow: 135 pins over; capacitance/slow: 31 pins over; fanout: 15 pins over,
                       worst clkbuf_0_u_egress.output_clk/X 16 (at most 8)
    OPEN  sdc          the four port-budget items of signoff/pending

With these misses listed in ``signoff/pending``, a second sign-off run on the same layout ended ``SIGNOFF OPEN`` (25 checks passed, drc, slack, clocks, electrical and sdc open), and its figures matched those recorded in ``runs/signoff.csv`` (record check).

The DRC markers lie between the head table and history 0, which stood 0.48 um apart, closer than the wells at their edges allow. The clock misses, most of the setup and slew misses and the recovery miss come from long wires, many of them detoured around the knot at the foot of the column. The tree builder gave the root buffer of each larger gated tree 16 loads. The eighth run acts on each of these; the seventh, which only timed the ports against 4.2 ns during repair on this floorplan, was stopped in detailed routing once these results were in.

.. image:: route_sixth.png
   :alt: sixth run, routing layers of the final GDS
