Twelfth run: gated RTL, new floorplan corner, repair on the routed database
===========================================================================

The twelfth run is the first routed run of the gated RTL (commit ``28110bb``). It is built from the scripts of commit ``8a18f8a``: the macro spacing and the new corner of :doc:`macro_spacing` and :doc:`column_foot`, the clock tree of :doc:`clock_routed`, the scan port buffers, and a repair on the routed database. It is the base that the Revision B ECO starts from (:doc:`revb_eco`).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - placement
     - +0.003
     - (no tree)
     - 14,505 cells from synthesis
   * - tree
     - +0.020
     - +0.050
     - 391 hold buffers; no clock driver over 8 loads
   * - global route
     - 0.000
     - +0.051
     - 0 overflow after 14 extra iterations; 85 nets detoured
   * - detailed route
     - -1.650 (extracted, sign-off's scaling)
     - -0.338
     - 0 violations
   * - repair on the routed database, before routing the touched nets again
     - +0.100 (with its 0.1 ns margin)
     - +0.050
     - 547 cells added or resized, 1,138 nets routed again, 0 violations and 0 antenna violations after it
   * - sign-off
     - -2.281
     - -0.182 (fast)
     - see below

Repair on the routed database
-----------------------------

The repair is a scripted stage of ``make route`` (``flow/route_extract.tcl``, then ``flow/route_repair.tcl``). The extraction runs in a session of its own, because the extractor reorders the wires of the database that it reads, and the router then stopped on them::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2555.04, 655.62) end=(2554.56, 656.04), layer Metal3 on net fmt_tdata[6]

Its capacitance is scaled by 1.12 for the slow corner and 0.88 for the fast one, as sign-off scales the kit's nominal rules (``scripts/scale_spef.py``). The repair then fixes slew, capacitance and fanout with 10% in hand, setup with 0.1 ns and hold with 0.05 ns, places the new and resized cells with every other cell locked, removes the wires of each net whose pins changed, and routes those nets again, with antenna repair after it. From the run's log::

    [INFO RSZ-0034] Found 91 slew violations.
    [INFO RSZ-0035] Found 15 fanout violations.
    [INFO RSZ-0036] Found 53 capacitance violations.
    [INFO RSZ-0094] Found 239 endpoints with setup violations.
    [INFO RSZ-0046] Found 362 endpoints with hold violations.
    Route repair: 547 cells added or resized, 1138 nets to route again

The repair's own result did not survive the routing of the touched nets. Its new buffers were timed with estimated wires, and the detailed placer put some of them far from their loads, between locked cells, so that a ``buf_1`` ends up driving up to 0.6 pF. A second round on the filled layout (``5_4_repair``) reached -0.127 ns before routing again and then -2.89 ns in the flow's own final report, so it was not kept. The next step is to place the repair's buffers next to their drivers and size them for the routed length, before the touched nets are routed again.

Sign-off
--------

``signoff run signoff/kediri_dce.toml`` on this layout, against the sixth run:

.. list-table::
   :header-rows: 1

   * - Item
     - Sixth run
     - Twelfth run
   * - setup, func, slow
     - -1.413 ns, 154 endpoints
     - -2.281 ns, 189 endpoints
   * - recovery, func, slow
     - -0.513 ns, 56 reset pins
     - -0.046 ns, 4 reset pins
   * - hold, fast
     - -0.068 ns, 24 endpoints
     - -0.182 ns, 1 endpoint
   * - clock port skew
     - 0.526 ns (over 0.5)
     - passes
   * - clock pin slew, typical
     - 231 ps on 5 pins
     - 537 ps on 21 pins
   * - slew, slow
     - 135 pins over
     - 166 pins over
   * - capacitance, slow
     - 31 pins over
     - 21 pins over
   * - fanout
     - 15 tree buffers with 16 loads
     - passes
   * - port buffers
     - scan ports without a buffer
     - passes

Recovery falls from -0.513 ns to -0.046 ns with the local reset flops of each unit (RTL commit ``28110bb``), and the scan port buffers and the branch-point buffers of the tree clear their items. Setup is worse. The worst paths start at ``u_staging.word_segment``, on the slot gate's branch, whose clock arrives at 4.1 ns against 3.5 ns at the bank address registers, and they run through the long ``buf_1`` nets of the repair. The clock tree itself is worse than the sixth run's (:doc:`clock_routed`).

The rest of sign-off passes: drc (no marker), lvs, routing, antenna, grid, ir (0.33%, 3.9 mV), power, equiv, rtl, gatesim, crossings, structure, placement, sdc, exceptions, constrained, corners, parasitics, macros, coverage, mutants, bench and goals. The recorded run ended ``SIGNOFF FAIL`` only because the two DRC rows of the sixth run had nothing left to fail; they were removed from ``signoff/pending``.

Clock gating and power
----------------------

Sign-off power on the sustained workload (typical corner, 4,612 to 238,611 ns of the workload run) is 57.4 mW, against 52.4 mW in the sixth run before the clock gating. The gates hold 1,322 more flops, but the tree grew from 930 to 1,420 buffers with the branch-point buffers and the balancing delay chains, and the clock network now costs more than the gating saves. The two figures come from different layouts, so they compare the designs as built, not the gating alone.
