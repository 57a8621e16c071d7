Mutant survivors
================

The sign-off mutants check passes both of its bars, and leaves the same four survivors before and after the bench additions below. We added two stimuli aimed at them and then worked each survivor through the RTL and the specification, applying the mutant by hand in a scratch copy of the RTL and running all ten bench runs against it.

Bench additions
---------------

- The ``short`` run sends 32 records of one to four bytes, with the flush control toggled before each record, one byte in the first beat and host gaps of 0 to 15 cycles before the next. End codes, padding and flags are compared with the model.
- The ``schemes`` run adds 30 records of 32 literals (which switch to scheme 2), 25 to 30 plain literals and a run of 10 to 14 bytes of 0xFF, so that short copies of escaped bytes reach the scheme-2 return check near its largest deficit. The output is compared with the model bit for bit.

The bench figures are unchanged (999 bytes per 1,000 cycles, flush latency 22 cycles). The ``short`` run grows from 3,703 to 4,493 cycles and ``schemes`` from 18,969 to 21,143.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Mutant
     - Why no port can show it
     - Hand-applied run
   * - 25, ``kd_match_bucket``: ``count >= 2`` becomes ``count >= 3`` in the inserted count
     - A full bucket stores a count of 3 instead of 2. The count is read only as ``bucket_count > w`` for ways 0 and 1, which cannot tell 2 from 3, and the head table is visible at no port or register.
     - the mutated insert happened 1,194 to 30,331 times a run; all ten runs pass
   * - 29, ``kd_encoder``: bit 3 of the short-copy escape count stuck at 0 in the return margin
     - The margin falls by 8 only for copies of 8 to 11 bytes with 8 or more escapes, to no less than 32. The window restarts at every check and holds at most 31 bytes, and only a plain literal lowers the saving, so the saving at a check is never below -31 and both versions return to scheme 1 on the same check.
     - the new ``schemes`` records changed the margin 20 times and reached the check 12 times at savings of -25 to -30; no decision differed
   * - 93, ``kd_match_lookahead``: ``issue`` stuck at 1 in the flush shift of the queue
     - Only the flush bits of queued non-last bytes change, in cycles where the head does not issue, since a last item in the queue always makes it issue. The flush bit is used only with a record's last item.
     - the new ``short`` records corrupted a valid slot's flush bit 49 times; every run matches the model
   * - 110, ``kd_staging``: ``access_valid`` never reset
     - The flop loads ``read_issue`` at every clock edge, and ``read_issue`` is 0 during reset. The specification requires running clocks and at least 8 cycles of reset, so the flop is 0 by the first edge after it.
     - a copy without reset never differed from the real flop in any run, reset sweeps included

None of the four arguments is proven formally. They rest on the RTL as read and on the hand-applied runs, made on the RTL before the clock-gating change.

Gated RTL
---------

On the gated RTL (twelfth run's sign-off) the check passes with 26 of 30 caught (86.7%, bar 85%) and 18 of 20 control mutants (90%, bar 70%). The four survivors above remain (now numbered 28, 31, 92 and 108), and two are new with the clock gating::

    survivor 9 (all): rtl/kd_match.sv:127: u_match.advanced stuck at 1
    survivor 25 (all): rtl/kd_encoder.sv:326: u_encoder.parse_is_byte stuck at 1

``advanced`` now also enables the clock gate of the bucket's saved lookup, and ``parse_is_byte`` feeds the encoder's parse stage behind its gate. We worked both through the RTL and applied each by hand in a scratch copy of the RTL, as above.

Survivor 9 can be seen at the ports. When the pipeline hold rises, the head-table read of the byte behind the held bucket stage has already been issued, and the capture flop loads its data at the first held edge. The real design then serves the held lookup from the saved copy. With ``advanced`` stuck at 1 it takes the next byte's bucket instead, so a match of the held byte is lost and its bucket is written back with the other byte's candidates. Before the addition below, the bench held such a lookup 18 times (15 in ``credits``, 2 in ``short`` and 1 in ``workload``). Each held byte was plain or periodic data for which neither bucket gave a usable candidate, so no output changed. The mutant's other load, the saved compare of the ways, changed a stage-5 compare three times in the two ``resets`` runs, also without effect.

- The frozen records of the ``credits`` run now end with five records of 60 plain bytes, each with its bytes 1 to 6 repeated at place 13 to 17. Each freeze holds byte 15 in the bucket stage, so the record with the repeat at 15 starts its copy at that byte only if the held lookup keeps its own bucket. The output is compared with the model bit for bit.

With the mutant applied by hand the ``credits`` run fails on data word 2282 (``data d832b03878101c14``, expected ``d99038203828831f``) and five words after it, and the other nine runs pass. The unmutated RTL passes all ten runs. The ``credits`` run grows from 45,628 to 46,840 cycles, and the bench figures are unchanged.

Survivor 25 is left, and we found no stimulus that shows it.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Mutant
     - Why no port can show it
     - Hand-applied run
   * - 25, ``kd_encoder``: ``parse_is_byte`` stuck at 1
     - The flop differs only for a marker (an empty record or a file mark) and in cycles without a valid item. It selects the raw byte field, which is used in scheme 2 and on a switch to scheme 2 at an early check. A marker is a record of its own, so it meets scheme 1 with no copy running, since the last item of the record before it restored scheme 1 and ended any copy. In a cycle without a valid item ``sy_valid`` is low and the packer takes nothing.
     - 128 markers reached the parse stage over the ten runs, none in scheme 2 or at an early switch, and the flop never differed in an empty cycle of scheme 2; all ten runs pass

Survivor 25 is not proven formally. The argument rests on the RTL as read and on the hand-applied runs.

With the new records the check passes with 27 of 30 caught (90%, bar 85%) and 18 of 20 control mutants (90%, bar 70%). Its table gives mutant 9 as caught by the ``credits`` run, and the five survivors keep their numbers::

    9,all,caught,test=credits,rtl/kd_match.sv:127: u_match.advanced stuck at 1
    survivor 25 (all): rtl/kd_encoder.sv:326: u_encoder.parse_is_byte stuck at 1
    survivor 28 (all): rtl/kd_match_bucket.sv:136: bit 0 of a constant inverted in 'count >= 2'(WAYS)', in the logic of u_match.u_bucket.inserted (Yosys's $ge, pin B, bit 0 of 2)
    survivor 31 (all): rtl/kd_encoder.sv:197: u_encoder.copy_escapes_short[3] stuck at 0 in 'copy_gain(copy_short_count, MARGIN) + copy_escapes_short', in the logic of u_encoder.copy_margin (Yosys's $add, pin B, bit 3 of 4)
    survivor 92 (control): rtl/kd_match_lookahead.sv:115: u_match.u_lookahead.issue stuck at 1 as the condition of 'end else if (issue && i < 2) begin', in the logic of u_match.u_lookahead.slot_flush
    survivor 108 (control): rtl/kd_staging.sv:257: u_staging.access_valid is never reset

Equivalence proofs of the survivors
-----------------------------------

We then checked each of the five survivors formally, with the mutated RTL against the original in a miter. The two versions of the unit get the same inputs and start from the same state, and every output is compared in every cycle. Each version is flattened by Yosys with ``read_slang``. The latch of every clock gate is turned into a flop enable (``formalff -declockgate``), and every flop becomes an output, so that the miter starts both versions from the same state (flops without a reset free, but equal) and compares the state as well. The proofs are k-inductions on ``smtbmc`` with z3, run by ``make mutant_proofs`` (``formal/mutants/run_mutants.py``, one ``.sby``, mutant patch and property file per proof). The target fails when a proof fails or is undecided, and ``make test_mutant_proofs`` runs the lookahead proof on a visible damage (``tests/cases/mutant_proof_flush_inverted.patch``, the flush bit of an arriving byte inverted), which gives a counterexample at step 9.

Every proof assumes the following of its inputs:

- The unit's reset is low for the first 8 cycles and for at least 8 cycles whenever it falls again, the minimum length of ``rst_core_n`` in the specification. The local reset flop follows the pin by three edges at both ends, so the unit sees the same length.
- ``scan_en`` is low (mode ``func``).
- Every other input is free in every cycle, unless a proof below constrains it.

The SRAM wrappers are removed and their pins become ports of the unit. Their read data is a free input in every cycle, given to both versions alike, and their address, enable and write data are compared as outputs, so the two memories see the same accesses and hold the same words. The head table of survivor 28 is the exception described below.

.. list-table::
   :header-rows: 1
   :widths: 8 22 40 10 10 10

   * - Survivor
     - Unit of the miter
     - Compared differently, and the neighbour assumptions
     - Result
     - Induction length
     - Time
   * - 25
     - encoder, packer and staging, as connected in the top level
     - A marker (an empty record or a file mark) is the only item of its record, so it arrives with ``mt_last`` and after a last item or a reset, as the ingress makes it. The symbol, the packer's output and queued word and keep, and the word and keep of the staging input slot are compared only where their valid flag is set.
     - pass
     - 12
     - 173 s
   * - 28
     - ``kd_match_bucket`` with the advance gate and ``advanced`` flop of ``kd_match``
     - A lookup is issued only while the table is ready (``kd_match`` takes bytes only then). The count is compared as ``count > 0`` and ``count > 1``, the only way ``kd_match`` reads it. Head-table words and the forwarded buckets may differ in a count of 2 against 3, and the mutant's read data is free within that relation. The proof shows that every word written to the head table keeps the relation, and the table is cleared after every reset before the first lookup, so the relation holds for every word read.
     - pass
     - 16
     - 29 s
   * - 31
     - ``kd_encoder``
     - The two margin registers may differ by 8 where the mutant's is still 32 or more. Invariants: a running copy has at least 2 bytes and at most one escape per byte taken, the saving is never below minus the bytes counted since the last check, and the parse stage's byte counts are consistent.
     - pass
     - 12
     - 14 s
   * - 92
     - ``kd_match_lookahead`` with the advance gate and advance of ``kd_match``
     - A byte arrives only while the pipeline does not hold. ``issue_flush`` is compared when a last item issues, and the flush bits of queued last items must agree.
     - pass
     - 20
     - 12 s
   * - 108
     - ``kd_staging``
     - ``access_valid`` is compared from the first edge on, except in the first cycle of a later reset, where the original is cleared at once and the mutant keeps its value up to the next edge.
     - pass
     - 16
     - 190 s

Survivor 92 needs a second step, because the lookahead does pass a different flush bit with an item that is not last. The match search copies the flush bit with its item through stages 1 to 5 to ``mt_flush`` (``kd_match``, item pipeline and output registers), which we took from the RTL as read and did not prove. A second miter of encoder, packer and staging, with the same RTL in both versions, gives the mutant its own ``mt_flush`` that must agree only with a valid last item. It compares everything as for survivor 25, with the flush bit and end code of the parse stage compared for a valid last item and ``sy_flush`` with ``sy_record_end``.
This second proof passes (induction length 12, 101 s), so the mutant's flush bits reach no port. All six proofs take about nine minutes on one core each.

Several first attempts failed, none of them at a port. The staging proof first compared ``access_valid`` in every cycle and failed at step 11, in the first cycle of a second reset, which led to the exception in the table. The inductions of the encoder proofs failed until we added invariants that hold from reset (a running copy of at least 2 bytes, consistent byte counts in the parse stage, ``sy_record_end`` only with ``sy_valid``), and one failure came from a case statement that Yosys had turned into a ROM, whose contents the induction left free, so the proofs now map every memory to flops.

The five arguments of the table above therefore hold, with two corrections. The flush bit of survivor 92 also changes in cycles without a valid item, and the symbol of survivor 25 does reach the packer's output word and the staging input slot in cycles without a valid word, where no later stage takes it. Nothing was turned into a bench stimulus, since no proof gave a counterexample. What stays unproven is the copy of the flush bit through the stages of ``kd_match`` for survivor 92 and the neighbour assumptions themselves (marker items from the ingress, lookups only while the table is ready), which rest on the RTL as read.

A1's draw
---------

The mutants check on A1's design (``signoff/kediri_dce_a1.toml``) draws its own set. It passes with 27 of 30 caught (90%, bar 85%) and 17 of 20 control mutants (85%, bar 70%), with lines and branches at 99.55% and 98.72%, and leaves the five survivors above and one new one::

    survivor 96 (control): rtl/kd_ingress.sv:227: queue_count == 3'(position - slot) stuck at 1, in u_ingress.view_first

The survivor is reported in the logic of ``view_first``, but the mutated netlist switches the compare of position 2, slot 0, which the kind, value, first and last fields of that position share. A beat is taken only while ``queue_count`` is at most 2, because ``host_tready`` rises only with a backlog of at most 2 and never in two cycles in a row. The changed condition therefore writes position 2 only when it lies at or beyond the new count, in queue entries that are rewritten before they are read. The proof ``ingress_view_first`` compares every output of ``kd_ingress`` against the mutant in every cycle, and each queue field only below ``queue_count``. It assumes nothing beyond the common reset and mode rules and passes by k-induction (depth 12, shortest passing length 3, 15 s). The same miter with the compare stuck at position 1 fails at step 12 in a bounded run, and with only ``view_first`` stuck at position 0 it fails at step 11 on ``ib_first``. These two were run by hand and are not damage cases of ``make test_mutant_proofs``. The seven proofs take about nine and a half minutes on one core each.

The tool's label "in the logic of X" can name one of several signals that a mutated condition drives. The proof of survivor 92 changes only ``slot_flush``. If the tool switches the whole ``issue && i < 2`` condition there, that proof covers a narrower mutant than the one drawn. The netlist of survivor 92 was not read to settle this.

Two faults outside the draw
---------------------------

Two one-line faults, applied by hand to a copy of the RTL, passed all ten bench runs of ``969696d``, and each changes what leaves the ports. Neither is among the mutants that the check draws, whose sets and verdicts the bench additions below leave as they were (27 of 30 and 18 of 20, the same five survivors). The bench now has a test for each. ``make test_bench`` (``scripts/fault_bench.py``, in CI) applies each fault to a copy of the RTL as a patch of ``tests/cases/bench_*.patch``, builds the bench from the copy and requires the run that the case names to fail with the error that it names. That the unmutated RTL passes the same runs is the sign-off bench check. Given a case that changes only a comment at the same line, run by hand and not kept as a case, the script reports ``FAIL  bench_comment_only: the registers run missed the fault`` and exits with 1.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Fault
     - What it changes, and the test added
     - Hand-applied runs
   * - ``kd_encoder``: ``early_negative`` compares the saving with ``9'sd1`` instead of ``9'sd0`` (``bench_encoder_tie``)
     - At a check reached by a copy that completes before the item in hand (an early check), the encoder leaves scheme 1 when the saving is exactly zero. The specification's rule (Scheme switch) switches only when ``lz_bits > raw_bits``, so a tie keeps scheme 1. Since the fault passed all ten runs, no record met such a tie. The ``schemes`` run now sends one record of ten escaped literals, each followed by a plain one, eight more plain literals and a 4-byte copy at distance 4 that completes with the window's 32nd byte: the 18 plain literals cost 18 bits more than raw bytes, the escaped ones as much, and the copy saves 18. No pair of adjacent bytes repeats except in the copy and its source, so no other copy can start, and the model and the RTL must keep scheme 1.
     - ``schemes`` fails at cycle 19,039 on data word 2129 (``013e8c0c2c5ff100`` keep ``fe``, expected ``010c061317c40000`` keep ``fc``); the other nine runs pass
   * - ``kd_staging``: ``if (data_done)`` becomes ``if (!(data_done))`` in the draining state of a segment machine (``bench_trailer_early``)
     - The machine moves to its trailer state in the cycle after the segment closes, unless the last data word is taken in that cycle, so the record index reads the trailer while data words are still unsent. The egress still sends them first, so every word keeps its content and order, which is all the bench compared. The first index word then leaves as soon as the last data word has gone, 1 to 4 cycles after it at the ports instead of at least 5. Every run now checks that the first index word of a trailer comes after its segment's last data word and no sooner than 5 cycles after it (specification, "Staging, record index and egress": 6 cycles after the egress takes that word, 5 at the ports). This is a lower bound only, since a data word of the other segment, a status word or a missing credit may delay the trailer further. A trailer whose segment's last data word left before a link loss is not timed, since the bench forgets at a link loss what left before.
     - ``resets`` (both seeds) and ``registers`` fail on a first index word 1 cycle after its segment's last data word, ``credits`` on one 4 cycles after; the other six runs pass

Without a fault every run passes, and in each the shortest measured trailer start is 5 cycles, 256 trailer starts over the ten runs. The same holds for A1's bench (fourteen runs). The ``schemes`` run grows from 21,143 to 21,179 cycles; the other runs and the bench figures are unchanged.
