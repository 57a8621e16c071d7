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
