Second placement run
====================

The second run (commit ``4cf82cc``) carries the per-pair read mux and the placement and floorplan changes listed in :doc:`place_first`. The scan netlist grew to 354,000 um2 with the mouth buffers and ties, so the outline grew to a die of 2555.52 by 1277.64 um (core 2520.00 by 1239.84 um). Utilization as placed is 52%.

Global routing now has room on every layer::

    Metal2          341095         76905           22.55%             0 /  0 /  0
    Metal3          428270        133856           31.26%             0 /  0 /  0
    Metal4          409052         36666            8.96%             0 /  0 /  0
    Metal5          492146         80902           16.44%             0 /  0 /  0
    Total          1670563        328329           19.65%             0 /  0 /  0

Setup at the slow corner is met after repair::

    tns max 0.00
    wns max 0.00
    worst slack max 0.02

The closest paths run from ``pipe_hold`` (its fanout reaches the whole byte pipeline) into the packer's index entry registers (+0.018 ns), from the ingress beat register to the head-table read address (+0.023 ns) and from the staging send pointer through the pair muxes to ``fmt_tdata`` (+0.026 ns). The first is the next candidate for an RTL change, a registered copy of the hold per unit.

The hold miss of -0.70 ns at the fast corner is on SRAM address and data inputs with ideal clocks, and is left to the clock tree and the hold repair after it. The eight scan chains hold 500 or 501 flops each on clk_core and 27 on clk_servo, and the scan shift simulation passes on this placed netlist.

.. image:: place_second.png
   :alt: second placement

.. image:: place_second_congestion.png
   :alt: second placement, congestion

This run is the CI flow's end point. The clock tree and routing come next.
