Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They worked concrete cases through it, recomputed its budgets and reported only faults that they could show. The plan was then fixed, and the specification carries each fix. A second review of the plan followed. Each of its five cases held for the plan as first written, the fifth when the chip times its registers from its clock root. The architecture changes made after the reviews are listed in the same form at the end.

The reviewers checked and found sound the head-table forwarding across three updates in flight, the history port A bandwidth, window distances of 1,021 to 1,023, staging arbitration, the Gray-coded step across a core reset, credits across the block's own reset, pin counts per edge, port budgets for both revisions, reads from the history copies and banks, hold on SRAM outputs, IR drop with TopMetal1 feeds and the three-way bucket format.

Runs named below are runs of the top-level bench, unless they are flow runs or checks.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A way holding the current window address, from a bucket last hit exactly 1,024 bytes back or an all-ones bucket after reset, gives distance 0. It passes the window check, the copy reads the byte being encoded, and the decoder outputs wrong bytes.
     - Serious
     - A candidate is used only when ``1 <= d <= min(q, 1020)``.
     - window run, resets run
   * - R2
     - A flushed record's last beat is followed by one beat of the next record and a 100-cycle host gap. A pipeline that freezes on host gaps holds the flushed tail until about cycle 115.
     - Serious
     - Host gaps never freeze the pipeline. A byte waits ahead of the hash stage only for its lookahead or its record's end, and bubbles flow on with valid bits.
     - latency run, and the workload run's ``flush_latency_max_cycles``
   * - R3
     - A flushed record fills the last word of segment 0. Its own last word then lands in segment 1 behind a 32-word index trailer and leaves near cycle 56.
     - Serious
     - A pending trailer never delays data words. The index words of segment N may follow the first data words of segment N+1, told apart as in S2.
     - latency run
   * - R4
     - 300 one-byte or 16-byte records overflow the 256-entry index while the segment holds far less than 8 KB. Entry 257 is lost or overwrites entry 0.
     - Serious
     - A segment closes at its 1,024th word, its 256th entry or a flushed record's last word. Datasets may be short.
     - short run
   * - R5
     - ``rst_core_n`` pulses after 40 of 100 beats. The host offers beat 41 when ``host_tready`` rises, and the block takes beats 41 to 100 as a complete record. A formatter reset with credits outstanding lets the block overrun the formatter.
     - Serious
     - New outputs ``host_link_up`` and ``fmt_link_up``, low through a core reset and the head-table clear. The host resends and the formatter drops its open datasets and credits when they fall, extended by S1. The formatter's credit state is reset only with ``rst_core_n``.
     - resets run, credits run
   * - R6
     - Yosys fsm extraction rebuilds a five-state machine from its assigned codes only. Code 110 then no longer returns to idle in the netlist, while the RTL property passes.
     - Serious
     - No fsm extraction or recoding, with ``fsm_encoding = "none"`` on each state register. The return-to-idle property runs on the RTL and on the synthesized netlist. As built, the only machines are the two segment machines of staging, binary with all four codes used.
     - ``formal/run_fsm.sh``, on the RTL and on the unit's netlist from ``flow/synth.tcl``
   * - R7
     - The head table is never initialized, and after reset a stale way can point at matching bytes. The RTL emits a copy that the model does not, and gate simulation from random memory contents fails.
     - Serious
     - Each bucket counts its valid ways, and all 512 buckets are cleared through port B after every core reset before the links rise.
     - resets run and window run on the RTL, ``scripts/xcheck.py``, a four-state run from unknown memory contents, and the sign-off gate-level simulation of the sixth run's final netlist, which passed.
   * - R8
     - With the SRAM clock pin 0.6 ns after its capture flops and a 0.3 ns OCV split, the head-table read slack is -0.04 ns. SRAM input hold is 0.85 to 1.05 ns at the slow corner, and a late SRAM clock adds to it.
     - Serious
     - Every SRAM clock pin arrives 0 to 0.5 ns ahead of the flops around it, inside the 0.6 ns skew. The remaining input hold is fixed with delay cells, which the cell budget allows for.
     - Own clock script (``sram_offset``) and sign-off setup and hold at every corner. The sixth run's routed tree gives the history clock pins a lead of up to 0.648 ns at the slow corner, over the 0.5 ns, and sign-off hold misses by 0.068 ns on scan inputs. Open, in ``signoff/pending``.
   * - R9
     - Deciding pass-through only at the end of a held span delays a flushed record by about one cycle per held byte, 30 cycles in the case worked, past the 26-cycle bound.
     - Serious
     - The switch is causal, from the cost of bytes already encoded, with no holding buffer. The specification states the worst-case expansion.
     - schemes run
   * - R10
     - Four bank pairs with 60 um channels leave about 140 wires at each mouth against about 190 usable tracks, and narrow SRAM channels have failed global route on this kit.
     - Serious
     - 80 um pair channels, with the pairs back to back without halo and about 5 um at the sides. If the outline is too short for the column, the fourth pair leaves it rather than the channels shrinking. As built, the core is too short and the fourth pair stands on the south edge. A mouth carries 84 wires on the west side (write data, and address, enable and write of two banks) and, after C6, 64 read wires on the east side.
     - Global route of the first placement run, which overflowed by 5,638 with 128 read wires at each east mouth (C6). With 80 um channels the fifth run's route after the tree reached zero overflow only by long detours, so the channels are 100 um. The sixth run then routed with no overflow and no detailed-route violation.
   * - R11
     - The locked ``cells`` figure is 62,000 while the plan sizes everything on 31,000 cells.
     - Minor
     - No change to the limit, which is a ceiling at twice the estimate. ``WAYS = 2`` is kept, and the specification corrects the planned size to about 18,500 placed cells.
     - Run record "First synthesis and the choice of WAYS" (15,987 cells at ``WAYS = 2``) and the first placement run (18,503 placed cells)
   * - R12
     - The outline arithmetic was off (1.78 / 0.53 gives 2,592 by 1,296 um, not 2,560 by 1,280), the stage at which 53% holds was unstated, and the 2:1 ratio was applied to the core instead of the die.
     - Minor
     - Utilization is measured on the final layout. The first outline is sized from 1.2 times the scan netlist's cell area plus the macros, and the die is 2:1 with the core derived from it.
     - ``scripts/check_floorplan.tcl`` in CI (51.7% as placed in the first placement run), and on the final layout through ``make check_layout``: 53.7% in the sixth run.
   * - R13
     - An insertion delay of 3.0 ns can't hold at every corner, since buffer delays halve at the fast corner.
     - Minor
     - Insertion delay at most 3.0 ns at the slow corner, and skew at most 0.6 ns at every corner.
     - Own clock script on the final layout. Open.
   * - R14
     - Only ``A_BIST_EN`` was named as tied low. A high ``B_BIST_EN`` would move port B of a two-port macro onto its BIST inputs.
     - Minor
     - Both BIST enables are tied low in the wrappers, and every other BIST input to 0.
     - workload run, which drives both ports of every two-port macro

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The host has sent records A and B and starts C when ``rst_core_n`` falls. A and B are still in staging or in the formatter's open dataset and are dropped, and the host resends only C. A record that spans two datasets leaves an orphan piece in the closed one when it is sent again.
     - Serious, held for the plan
     - The host keeps each record until the formatter reports it in a closed dataset, and after a link loss resends from the first unreported one. The formatter discards the pieces of a record whose END is not in a closed dataset.
     - resets run, with a core reset while records are in staging and in the formatter's open dataset
   * - S2
     - Segment 0 closes on its 256th entry after 700 data words. The next record's words in segment 1 leave before or between the trailer words, and no port names the segment, so a formatter that closes a dataset on its trailer puts segment 1 words into dataset 0.
     - Serious, held for the plan
     - New output ``fmt_tsegment`` on every data and index word. The formatter collects both segments at once, and a segment is reused only after its trailer has been sent.
     - short run, latency run
   * - S3
     - 255 short unflushed records fill the index, and the next record ends with 20 bits in the packer. Its entry is the 256th and closes segment 0, but the 20 bits leave in segment 1, where no entry covers them.
     - Serious, held for the plan
     - A record whose entry is the 256th of its segment is flushed. Its last word is padded and written to the same segment before the segment closes.
     - short run
   * - S4
     - ``rst_core_n`` falls just before a clock edge during a transfer. The asynchronous clear drops ``host_tready``, ``host_link_up``, ``fmt_tvalid`` and ``fmt_link_up`` inside the setup window of neighbours that keep running. RTL simulation shows a clean change and port timing covers only clocked launches. ``rst_servo_n`` does the same to the servo outputs.
     - Serious, held for the plan
     - Reset assertion is synchronous too. Two plain flops sample each reset, the port control flops are cleared through their D inputs, and one more flop resets the rest of the domain. These cycles are inside each minimum reset length.
     - resets run, with each reset asserted in every cycle of a transfer
   * - S5
     - The plan lets an output register get its clock at 3.0 ns, 3.15 ns with OCV. Revision B's 4.2 ns output delay and 0.25 ns of uncertainty then leave 0.73 ns for clock-to-output, so a 1.0 ns path that signs off in Revision A fails Revision B by 0.27 ns, and the tree is frozen by then.
     - Serious, held for the plan when the chip times from its clock root
     - The port registers take the early part of the skew window, at most 2.5 ns at the slow corner, which leaves 1.26 ns. The base layout is timed with 4.2 ns output delays before the tree is frozen.
     - Own clock script (``make clock_report``): the port registers' arrival at the slow corner (``port_registers_slow``), and the host and egress ports timed with Revision B's 4.2 ns budgets from the clock root (``revision_b_ports``), which a damage case with eight delay cells ahead of ``fmt_tvalid`` fails. Figures in the runs table.

Architecture changes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A copy longer than its first compare needs further history reads on port A, which also writes one slot in four and serves second words. With two ways asking, the outcome depends on slot timing, stalls and bubbles, so the model would have to follow the RTL cycle by cycle.
     - Serious
     - Each position compares at most four bytes (a match length of 0 to 4). A longer copy grows by chaining through the next position's candidate at the same distance. Running copies need no history reads, and a lost second word depends on the position alone.
     - workload run against the model, schemes run
   * - C2
     - A record that copies from an earlier record can't be decoded when that record's dataset was dropped after a link loss or is read alone. Clearing the head table for every record would cost 512 cycles each time.
     - Serious
     - The history restarts with every record. The head table persists, and a candidate is used only within ``d <= q``. Entries from earlier records then can't reach outside the record.
     - window run, short run
   * - C3
     - The case of S2.
     - Serious
     - Added output ``fmt_tsegment``.
     - As S2
   * - C4
     - The case of S4.
     - Serious
     - Synchronous reset assertion.
     - As S4
   * - C5
     - The case of S3.
     - Serious
     - A record whose entry is the 256th of its segment is flushed.
     - As S3
   * - C6
     - In the first placement run the read data of both banks of a pair, 128 wires, left each pair channel for one wide mux toward the egress. Global route overflowed by 5,638.
     - Serious
     - Each pair selects its word by a 2:1 mux in its own channel, so 64 wires leave it. The four pair words and the bypass meet in the final selection. Port behaviour is unchanged cycle for cycle.
     - Global route of the second placement run, with no overflow, and the routed sixth run.
   * - C7
     - A lookup reads a bucket on the head table's port A in the cycle in which port B writes the update of the same bucket by the lookup three ahead. The macro has no conflict handling for a read and a write of one address.
     - Serious
     - The read is dropped when port B writes the same bucket in that cycle, and forwarding supplies the bucket.
     - The match search's forwarding, checked against the model by the workload, window, short and schemes runs
   * - C8
     - The one-hot send pointer of staging had 248 illegal values, and its rotation kept an illegal value illegal. After an upset or a scan load the egress could then take no staged word, or the OR of two banks' words.
     - Minor
     - The pointer is a 3-bit bank index, in which every code is a bank.
     - workload and credits runs, through every bank
   * - C9
     - The specification as first written left open where the end control goes when a segment closes around it, which entries a record gets then, when the 256th-entry rule flushes, and how a switch and a copy meet at a record's end or in scheme 2. The model and the RTL could each choose, and the bench compares them bit for bit.
     - Serious
     - The rules are settled in the specification, in its sections on the scheme switch and on the packer and segments. The encoder places the end control, and the packer only sets its low bit for the 256th-entry rule.
     - workload, short and schemes runs, bit for bit against the model

Clock gating and local resets
-----------------------------

The change that gates the match search, encoder and packer clocks and gives each core unit its own reset flop (commit 28110bb) was reviewed by reading it against the sections Clocks, Resets and Units and pipeline of the specification, the parent commit's RTL and the sign-off configuration and constraints. Each case below was worked through the RTL cycle by cycle. We also ran a small Yosys synthesis of the reset modules, a coarse Yosys synthesis of the whole design to count the flops behind each gate, and the top-level bench through ``signoff run --only design,bench``. The flow's own synthesis, the formal proofs and the four-state run were not repeated.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 38 22

   * - ID
     - Case
     - Severity
     - Finding and outcome
     - Covered by
   * - G1
     - Every gated register against its old hold condition, gate by gate. The search's registers held on ``!hold``, the head-table copy on ``advanced``, the current word on ``!hold && stage2_byte``, the earlier bytes on ``!hold`` and a byte in stage 3, the copy state and record count on ``take``, and the parse, symbol, output and entry-flag registers on ``!pipe_hold``.
     - None
     - Held. Each gate enable is the old condition, and the conditions that were nested inside it stay on the group (``issue && !head_marker`` for the record position, the lane select, ``parse_valid`` for the scheme and saving, and ``piece_entry``, ``end_here`` and ``end_next`` for the index entries). The index entries moved to ``take_clk`` and load on exactly the old cycles, because both ``take`` terms contain ``!pipe_hold``.
     - Reading, and the bench run below this table
   * - G2
     - A core reset, and the edges around its release. The gates in front of flops with a clear add ``!rst_n`` to their enable.
     - None
     - Held. ``pipe_hold`` is cleared by staging's reset on the same edge, so the old enables were already open through the reset and the added term changes no load. At the release edge the gate is open while the clear is still asserted. At the next edge the enable is ``take`` again, with ``mt_valid`` and ``sy_valid`` at 0, so the copy state and the packer position hold as before.
     - Reading, resets run
   * - G3
     - Scan shift (``scan_en`` on the test enable) and ``test_mode``.
     - None
     - Held. Shift opens all nine gates, where the old groups shifted through their scan muxes. In ``test_mode`` the ``!rst_n`` term follows ``rst_core_n``, which shift holds high, so only ``scan_en`` opens the gates. A reset pulse in capture only opens them, while the clear acts anyway.
     - Reading
   * - G4
     - The source of every gate enable, against the per-byte loop.
     - None
     - Held. The enables are formed from ``pipe_hold`` (a flop of staging), ``mt_valid``, ``sy_valid``, ``advanced``, the stage 2 and stage 3 valid and kind flops, and the unit's reset. None depends on the bucket, the forwarding select, the match lengths or the parse decision. In function mode the reset term arrives through the unit's reset net, which is one more load on that net and not part of the loop.
     - Reading
   * - G5
     - The rules of at least 16 bits per enable and no gate on an SRAM clock.
     - None
     - Held. The smallest group is the kept head-table word (22 flops in the specification). Every SRAM wrapper of the search keeps ``clk``, and the head-table and history capture flops stay on ``clk`` and load in every cycle.
     - Reading, coarse synthesis
   * - G6
     - The new sentence of the Clocks section that the SRAM capture flops load in every cycle and are never gated.
     - Minor
     - Fault in the text. Staging's eight bank capture registers (``u_staging.gen_bank[b].u_capture_gate``, 64 flops each, enable ``return_valid && return_bank == b``) and the record index's two (``u_record_index.gen_memory[m].u_capture_gate``, 48 flops each) are gated and load only on a returning read. These gates predate the change. The sentence holds for the match search only and should say so.
     - Reading, coarse synthesis (both gates present)
   * - G7
     - Reset assertion and release of each unit against the units it talks to: the ingress and egress with ``table_ready`` of the search, the packer with ``pipe_hold`` of staging, and the ingress, encoder, staging and buffer manager with the core side of the servo interface, which keeps the flop in ``kd_reset_sync``.
     - None
     - Held. The nine local flops and the flop in ``kd_reset_sync`` all sample the second stage, so every unit enters and leaves reset on the same edge as before, and ``port_clear`` still leads them by one cycle. The bypass of ``kd_reset_local`` is the same as in ``kd_reset_sync``. A Yosys synthesis of one synchronizer and two local copies kept all three third-stage flops.
     - Reading, small synthesis, resets run
   * - G8
     - The reset crossing of the sign-off configuration (from ``rst_core_n`` and ``rst_servo_n`` to the first stage of each synchronizer, two stages, func mode).
     - Minor
     - Held for the check. In func mode ``test_mode`` is held at 0, which blocks the nine new bypass muxes as it blocked the old one, so ``u_core_reset.sample1`` is still the only flop that samples the pin. The reason still names one internal reset flop, where the second stage now feeds ten. Wording only.
     - Reading
   * - G9
     - The flop counts of the specification's table of gated groups.
     - None
     - Consistent, not confirmed. The coarse synthesis, before the fine passes remove constant and unused bits, gives 51, 24, 32, 218 and 153 flops for five of the gates, as the table does. The advance, head-table copy, parse and symbol gates drive 624, 32, 125 and 114 flops there against 598, 22, 122 and 102. For the head-table copy the difference is the unused bits 20 to 29 of the bucket. The flow's final netlist was not counted.
     - Coarse synthesis

The bench on this checkout, which also holds the later bench cases for short flushed records and escaped short copies, passed all 14 items in 337 s (``signoff run --only design,bench``), with 999 input bytes per 1,000 cycles and a longest flush latency of 22 cycles. It covers G1, G2 and G7 only as far as its runs reach, and it does not drive ``test_mode`` or scan. No fault in the gated registers or the reset release was found. G6 is a fault of the specification's text alone, and G8 is a wording fault of the reason.

Designed clock tree
-------------------

The designed ``clk_core`` tree (specification, "Clock tree") was reviewed against the requirements and the specification's sections on clocks, floorplan, port budgets and Revision B. The review recomputed the clock budget from the kit's slow, typical and fast Liberty and the fitted wire values with small scripts, read the flow's clock scripts, and ran no flow stage. What each row then led to is in its last column, with the run that covers it (run record "Designed clock tree").

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - The second buffer of an SRAM head drives about 8 fF, where ``buf_1`` to ``buf_8`` differ by at most 0.03 ns at the slow corner. Only the delay cell moves the lead, by about 0.1 ns, so sizing cannot correct an SRAM whose partners arrive far from the tree stage's estimate.
     - Serious
     - The last repair on the routed database now sets the leads on the extraction, with both buffers resized and, where sizes cannot do it, the head moved one trunk level up (``flow/eco.tcl``).
     - nineteenth run: every SRAM pin 0.004 to 0.483 ns ahead of its flops, ``make clock_report``
   * - T2
     - A head accepted with 0.05 ns of lead at the tree stage ends at -0.07 ns once the routes move its partner flops by 0.12 ns. Partners under local trees of 4 and of 48 flops differ by 0.25 to 0.41 ns, which leaves no room in a 0.5 ns window.
     - Serious
     - In part. The tree stage sizes for the middle of the window, and the last repair checks every pin on the routed extraction and repeats while one is outside 0 to 0.5 ns. The aim of 0.1 to 0.4 ns at every corner was not reached, because the partner flops of one SRAM spread by up to 0.37 ns.
     - nineteenth run: every SRAM pin 0.004 to 0.483 ns ahead of its flops, ``make clock_report``
   * - T3
     - The port registers have 0.3 ns between the budget's 2.2 ns and the 2.5 ns limit, at the die edges where routing adds most.
     - Serious
     - No change. The port registers hang under the taps like every other flop and arrive with them.
     - nineteenth run: 1.677 to 1.997 ns routed, ``make clock_report``
   * - T4
     - The specification says every local tree has two levels, and nothing checks it. A 48-flop tree takes about 0.25 ns longer than a 4-flop one, and a gate head 0.04 ns longer than a ``buf_1`` head.
     - Minor
     - The builder's log of every run gives ``Path depth 2 - 2`` on all 213 nets that it builds, and the latency map finds every flop nine stages from the pin. No minimum cluster size was set, and the spread below the heads is part of the measured skew.
     - tree stage log; ``make clock_map`` on the nineteenth run
   * - T5
     - The clock pin lies inside the bank column's x range, so a spine due north crosses bank 5, where Metal1 to Metal4 are blocked and the Metal5 straps run across it.
     - Minor
     - No change. Legalization puts the spine's middle buffer at (1,668, 418) um, in the channel between banks 4 and 5, so the wire to it from the buffer at the pin crosses bank 5's span. That net is not among the nets detoured at global route, and its delay is inside the measured insertion of 2.108 ns; its route was not inspected further.
     - nineteenth run, ``reports/detours.txt``
   * - T6
     - Three spine buffers are not guaranteed. The script places one more than the 400 um steps to the middle of the heads, and a middle over 800 um from the pin gives four, and ten stages to the flops.
     - Minor
     - The specification now gives the rule and says it makes three buffers on this floorplan. The stage prints the count (``Clock trunk: 3 stages from the pin to the split``).
     - Tree stage log of every run since trial 5
   * - T7
     - The specification said the trunk splits by count of heads, where the script splits the 32 tap groups by count of taps.
     - Minor
     - Wording fixed in the specification.
     - Reading

The review found the budget sound: a chain rebuilt from the Liberty gives 2.02 to 2.31 ns to the flops, a 400 um ``buf_16`` step 0.14 to 0.18 ns with 0.012 ns of wire RC, and the trunk's own skew 0.01 to 0.05 ns, since a buffer's delay depends on its whole net's load. It found no driver over 8 loads, enough enable slack for gates moved beside their root buffers, and no new hazard in shift mode. Every leaf can be full, which Revision B allows because it adds no flop.


Spare cells and the metal fix
-----------------------------

The plan for spare cells in the base (A0), the dwell floor as a metal-only fix (A1) and Revision B on A1 was reviewed once against the requirements, release 1.1's records and scripts and the sign-off command's help, before any work. The RTL change was then read against the specification, cycle by cycle, in a separate review that also ran the patched buffer manager alone in Icarus against the unpatched one (68 checks at STEP_DWELL 0, 1, 15, 16, 17 and 65535, writes during a running dwell, reset, the clock gate and scan mode). Rows S6 and S7 were found while the plan was carried out.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Spare flops with a tied clock, kept off the chains, fail the floorplan check and the scan shift, stop the chain stitcher, and a fix that uses one adds a clock sink to a frozen tree.
     - Serious
     - Spare flops are scan flops on ``clk_core``, made after the reset ties and before the stitcher, and join the nearest cluster of ungated flops under the tree. D and reset are tied. A fix rewires only D and Q.
     - ``make check_floorplan`` and ``make scan_shift`` on A0 (3,569 flops with 35 spares), ``make check_spares``; sign-off ``frozen`` (``clock_tree``) on A1 and ``make clock_compare`` on A1 and Revision B
   * - S2
     - A rewired net of the fix breaks an antenna rule, and the flow's ``repair_antennas`` adds diodes, or the ECO removes and replaces fill, and frozen ``base_layers`` fails.
     - Serious
     - Each cluster holds a spare diode. ``eco/a1/dwell_floor.tcl`` never calls ``repair_antennas`` or touches fill, mends an antenna with a spare diode, and stops on any changed cell.
     - The script's own check of every cell on A1's routed attempts; sign-off ``antenna`` and ``frozen`` (``base_layers``, no cell added, removed, resized or moved) on A1
   * - S3
     - Revision B's configuration still points at A0's design description, synthesis and database, so ``equiv`` and ``rtl`` fail on the dwell counter and gate simulation never tests the floor.
     - Serious
     - Revision B's configuration takes A1's design description, A1's synthesis and ``[frozen]`` from A1's final database.
     - Revision B's sign-off on A1 (``equiv``, ``rtl``, ``gatesim`` against A1's design)
   * - S4
     - A check of "at least 16 ``clk_core`` cycles between changes" at ``servo_speed_step`` fails on correct RTL, since the crossing shows a change at the fourth ``clk_servo`` edge, so port intervals of 120 ns follow core intervals of 133 ns.
     - Serious
     - The bench checks max(``STEP_DWELL``, 16) cycles less one ``clk_servo`` period and no skipped step, and :doc:`interface` states the port guarantee so.
     - ``make a1_bench``: the dwell_floor run fails on A0's RTL and passes on A1's
   * - S5
     - Judging the spare plan against the 0.6 ns limit at global route lets a 0.55 ns tree through, which routing took 0.07 to 0.13 ns worse on release 1.1.
     - Serious
     - Each trial was judged at global route against release 1.1's global-route figures, the trunk rule in a trial of its own, and the routed A0 against the specification.
     - Run record "Spare cells and Revision A1", trials 1 to 6
   * - S6
     - One tie cell per cluster, as planned, drives the 23 tied pins of a cluster, against the kit's fanout limit of 8, which sign-off checks on every pin.
     - Serious
     - One tie cell for every eight tied pins, three to a cluster.
     - Sign-off ``electrical`` fanout on A0, twentieth run
   * - S7
     - The specification's buffer manager section still said the RTL has no floor on ``STEP_DWELL``, which A1 contradicts (STEP_DWELL 1: the text allows the next change one cycle after a change, A1 makes it 16 cycles later).
     - Minor
     - The section now gives D for A0 and A1.
     - Reading
   * - S8
     - The text did not say whether a core reset starts a dwell. The RTL clears the counter, so the first change after a reset is not held back.
     - Minor
     - :doc:`interface` and the specification now say so.
     - Reading
   * - S9
     - The base bench's step monitor takes its minimum dwell from the value as written, with 2.5 ``clk_servo`` periods of margin, and would not catch an A1 build without the floor.
     - Minor
     - A1's bench applies the floor in that monitor too, and the new run checks the exact spacing and the sum over runs of up to eight changes.
     - ``make a1_bench`` (dwell_floor)

The RTL review found no fault in the RTL: every case gave the intervals of the specification on A1 and A0's on the unpatched module, the clock gate's enable path is untouched, and the register reads back the value written. It ran the buffer manager alone at zero delay, not the full bench, the netlist or the ECO.
