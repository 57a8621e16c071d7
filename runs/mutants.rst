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

``advanced`` now also enables the clock gate of the bucket's saved lookup, and ``parse_is_byte`` feeds the encoder's parse stage behind its gate. Neither has been worked through yet, and neither has a better test. They stay open.
