Resets through D and the views' corners
=======================================

Three faults were found against the specification after release 1.2's build, none of which loses data:

- In ``test_mode``, a fall of ``rst_core_n`` between two ``clk_core`` edges cleared ``fmt_tvalid`` and ``fmt_link_up`` at once, while ``host_tready`` and ``host_link_up`` waited for the next edge. The egress pair took the unit's asynchronous clear besides the clear through D from ``port_clear``, and in ``test_mode`` that clear is the pin itself (the bypass of ``kd_reset_local``). The ingress pair and the servo outputs are plain flops.
- Through a core reset ``servo_status[1]`` read 0, although staging is emptied. The core-side status register of the servo interface reset to 0, while the level that it carries, ``staging_empty``, resets to 1. The same showed at power-up with the servo domain first.
- The hand-off SPEF files, and the Liberty models and mean-arrival references made from them, held the kit's extraction unscaled, while sign-off and every repair scale capacitance by 1.12 at the slow corner and 0.88 at the fast one.

The first two are mended in A1, which is made in metal on A0's final database, and Revision B follows on A1. A0 keeps both faults, since its layers are frozen. The third is mended in the view scripts, for every stepping.

Fix
---

A1's RTL patch takes the asynchronous reset off ``fmt_tvalid``, ``fmt_link_up`` and the four flops of the status register. Every flop of the kit has a reset pin, and synthesis ties a flop without reset to a tie-high output, so the metal fix moves the six ``RESET_B`` pins from their units' resets to the nearest tie-high output of the logic, in the same script and route as the dwell floor (``eco/a1/dwell_floor.tcl``). From the script's report:

::

   Flops whose RESET_B moved from the unit's reset to a tie-high output: 6
     fmt_tvalid$_DFF_PN0_                          from net853       to reset_tie_426, 63.8 um away
     fmt_link_up$_DFF_PN0_                         from net853       to reset_tie_426, 42.7 um away
     u_servo_if.g_status_sync\[0\]...async_in$_DFF_PN0_ from core_rst_n to reset_tie_326, 14.3 um away
     u_servo_if.g_status_sync\[1\]...async_in$_DFF_PN0_ from net3936    to reset_tie_346, 25.3 um away
     u_servo_if.g_status_sync\[2\]...async_in$_DFF_PN0_ from net3936    to reset_tie_346, 28.6 um away
     u_servo_if.g_status_sync\[3\]...async_in$_DFF_PN0_ from core_rst_n to reset_tie_326, 15.4 um away
   Nets with changed pins: 56, routed again with the other nets free to move
   Other nets whose wires the router moved: 14
   whole     setup slow   0.181  hold slow   0.166  setup fast   4.077  hold fast   0.041
   PASS

The status register copies its levels in every ``clk_core`` cycle, and they hold their reset values through a core reset, so a register without reset shows staging empty one cycle after the reset takes effect. A register that resets to 1 would need a set flop or an inverted flop with two more gates, where a metal fix has neither.

In ``test_mode`` the word registers of the egress (``fmt_tdata`` to ``fmt_tsegment``) keep the unit's clear, which acts at the pin's fall, while ``fmt_tvalid`` now holds until the next edge. A word sent at that edge therefore arrives cleared, as a data word with keep 0, and the formatter drops it with its open datasets, since ``fmt_link_up`` falls at the same edge. The interface states this. Taking those registers off the reset too would leave ``fmt_tlast``, ``fmt_ttype`` and ``fmt_tsegment`` unknown from power-up until the first word, which the four-state check forbids.

``scripts/view_corner.tcl`` now scales each corner's extraction with ``scripts/scale_spef.py`` before it writes the Liberty model, and ``scripts/view_mode.tcl`` takes its references from the scaled files. The views' check gained a timing comparison (``scripts/view_check_timing.tcl``): in one session a corner, the clock arrival at the 121 port registers on the view's SPEF against the same arrival on the final extraction scaled as sign-off scales it, with a miss at 1 ps.

Runs
----

The bench runs were written from the specification. ``make a1_bench`` runs each on A0's RTL, where it must fail with the error that A1 mends, and on A1's:

::

   ERROR at 7931.1 ns, cycle 952: fmt_tvalid changed to 0 1.273 ns after the last clk_core rising edge and 0.000 ns after the last fall of rst_core_n
   reset ports: word at the edge after the reset fall is cleared: data 0000000000000000 keep 00 last 0 segment 0
   pass  reset_ports: fails on A0 and passes on A1
   ERROR at 31804.2 ns, cycle 3816: servo_status[1] is 0, staging must show empty from 31804.2 ns (core reset 0 of 53 cycles)
   reset status: reset 0 of 53 cycles, servo_status[1] rose 82.8 ns after the fall of rst_core_n, bound 113.3 ns
   pass  reset_status: fails on A0 and passes on A1
   a1_bench: 3 of 3 runs as they should be, PASS

The views' check on the views that the old script wrote from A0's final layout, and on the new ones:

::

   FAIL  timing_fast  port register clock arrival 121 flops, 0.7210 min, 0.8089 mean, 0.8321 max ns against sign-off's 0.6968 to 0.8057 ns, 26.4 ps apart
   FAIL  timing_slow  port register clock arrival 121 flops, 1.4950 min, 1.6622 mean, 1.6994 max ns against sign-off's 1.5415 to 1.7540 ns, 54.6 ps apart
   pass  timing_typ   port register clock arrival 121 flops, 1.0034 min, 1.1221 mean, 1.1501 max ns against sign-off's 1.0034 to 1.1501 ns, 0.0 ps apart

   pass  timing_slow  port register clock arrival 121 flops, 1.5415 min, 1.7144 mean, 1.7540 max ns against sign-off's 1.5415 to 1.7540 ns, 0.0 ps apart

The damage case ``views_timing_slow`` (the slow SPEF without the scaling) fails the check as it should.

Two sign-off runs failed on the way. A1's first configuration listed both new runs, 13 in all, and sign-off takes at most 12 (``fail bench/runs: 13 runs (at most 12)``), so the bench gained ``reset_faults``, which runs both in one simulation. And gate simulation from random and all-ones start states failed ``reset_status`` (``staging watch closed before any beat was sent``): a link that the start state shows up at time 0 counts as a loss, and the bench's host then writes its configuration again, which closed the watch early. The host now waits until that check. The runs pass from the same start states in Verilator with ``+verilator+rand+reset``.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A1 of ``738f3cb``
     - A1 of this run
   * - Spares used, flops rewired
     - 24, none
     - 24, six ``RESET_B``
   * - Nets with changed pins (script), other nets moved (script), nets rerouted (sign-off)
     - 50, 13, 63
     - 56, 14, 71
   * - A1 setup, hold (sign-off)
     - +0.181, +0.041 ns
     - +0.181, +0.041 ns
   * - A1 clock report skew, slow corner
     - 0.601 ns
     - 0.596 ns
   * - Revision B cells changed (script, sign-off)
     - 175, 133
     - 189, 131
   * - Revision B setup, hold (sign-off)
     - +0.111, +0.050 ns
     - +0.131, +0.050 ns
   * - Revision B clock report skew, slow corner
     - 0.691 ns
     - 0.673 ns
   * - Views' SPEF at the slow corner
     - unscaled, 54.6 ps early at the port registers
     - sign-off's basis, 0.0 ps

Sign-off
--------

One ``make signoff RECORD=--record`` at ``72fbbc1``, on stages built in the same session from an empty build folder, gave::

   SIGNOFF PASS kediri_dce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kediri_dce-a1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kediri_dce-revb: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: failed: clock_report check_spares clock_report check_spares

A clean clone of ``72fbbc1`` rebuilt the three steppings (``make revb_final``) with final netlists, DEF and SPEF identical to these. ``signoff run --release`` then passed on each, in runs of their own (30, 31 and 31 checks). A0's figures in ``runs/signoff.csv`` did not change. A1's mutants check drew the five survivors of A0, which the proofs of ``make mutant_proofs`` cover, and caught 27 of 30 and 18 of 20 control mutants. A1's clock report misses only on the SRAM leads of banks 2 and 3 (down to -0.038 ns at the fast corner), and Revision B's, run by hand (``make clock_report CLOCK_ODB=`` its final database), misses skew by 0.073 ns and the leads of banks 0 and 1 (down to -0.022 ns fast), as before the fix (``signoff/pending``).

Not run: chip-level timing with the new views. The clock report on Revision B is not part of ``make signoff``.
