Macro spacing
=============

The sixth run's sign-off DRC found the kit's well rules broken between the head table and history 0, which stood 0.48 um apart::

    FAIL  drc          rule/NBL.d: 4 at (703.46, 1138.50) ...; rule/NW.b1: 1 at (703.46, 1188.93)

NWell reaches the edges of all four SRAM masters (read from their GDS), so two macros closer than the larger of NBL.d (2.2 um of PWell between nBuLay and NWell) and NW.b1 (1.8 um between NWells) break the rules, unless their wells merge. The back-to-back banks abutted and passed, but we keep every pair of macros apart now, so that no case rests on the wells merging.

Fix
---

- ``flow/floorplan.tcl`` puts every neighbouring macro ``KD_MACRO_GAP`` (2.4 um) or more from the next: history 0 beside the head table, the banks of the column back to back (2.52 um, the gap rounded up to whole rows), and index 1 beside index 0 when all four pairs fit the column.
- ``flow/tapcell.tcl`` cuts row pieces narrower than 14 um, so that no cell or fill stands in such a gap.
- The floorplan check holds the distance as ``macro_spacing``: every pair of macros, facing, abutting or corner to corner, at least 2.2 um apart. The damage case ``tests/cases/check_floorplan_macro_spacing.tcl`` moves history 0 back to half a site from the head table, and the check fails on it (``make test_check_floorplan``).

Result
------

On the twelfth run's final layout ``make check_layout`` gives::

    pass  macro_spacing          closest 2.52 um (u_staging.gen_bank\[3\].u_bank.u_macro and u_staging.gen_bank\[4\].u_bank.u_macro), at least 2.2

and sign-off's DRC with the kit's decks finds no marker on the twelfth run's GDS. Its only failed items were the two pending rows of the sixth run, which had nothing left to fail and were removed::

    FAIL  drc          3 of 5 items passed, 1372 s
            fail pending/rule/NBL.d: nothing fails under the pending row kediri_dce:drc:rule/NBL.d: remove the row
            fail pending/rule/NW.b1: nothing fails under the pending row kediri_dce:drc:rule/NW.b1: remove the row
