First synthesis and the choice of WAYS
======================================

We synthesized the full design with the project's own script (``flow/synth.tcl``, ABC against the slow library, no fsm pass) once for each accepted value of ``WAYS``. The parameter was set by ``read_slang -G WAYS=N`` in a scratch copy of the script, at RTL commit ``8397bfb``. Counts include the macros.

.. list-table::
   :header-rows: 1

   * - WAYS
     - Cells after synthesis
     - Macros
     - Standard-cell area (um2)
     - Flops
   * - 1
     - 15,151
     - 12
     - 268,594
     - 3,365
   * - 2
     - 15,987
     - 13
     - 282,975
     - 3,530
   * - 3
     - 17,083
     - 14
     - 299,377
     - 3,695

The first placement run (``WAYS = 2``, see the runs table) holds 18,503 standard cells after scan insertion, buffering and repair.

Every value stays far below the plan's 31,000 placed cells, because the match search needs no byte-wide compare array and the staging and index logic is little more than pointers around the macros. A third way adds about 1,100 cells and a fourteenth macro, so it moves the cell count only 7% toward the estimate while leaving the planned 13 macros and the floorplan's history slot. We keep ``WAYS = 2``, which matches the planned macros exactly and is nearest when the relative misses in cells and macros are added (0.40 for two ways against 0.43 for three). The specification now gives the planned size as about 18,500 placed cells. Nothing was padded or cut.
