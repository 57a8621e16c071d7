First placement run
===================

The first run of the full design (commit ``8397bfb``) took it through floorplan, scan replacement, global placement, chain stitching, repair and detailed placement, then a global route for the congestion map. The outline came from 328,000 um2 of scan netlist cells: die 2532.48 by 1266.30 um, core 2496.96 by 1228.50 um. Only three bank pairs fit in the east column, so the fourth pair stands on the south edge west of it.

Timing at the slow corner closed almost at once. Before repair the worst path was the packer's fill position into its word register, through long strings of small buffers (WNS -3.86 ns). After repair::

    tns max -0.14
    wns max -0.03
    worst slack min -0.68

Routing did not::

    Metal2          326459        105385           32.28%             0 /  3 / 2830
    Metal3          417749        170202           40.74%             5 /  1 / 1580
    Metal4          330728         43235           13.07%             1 /  2 / 950
    Metal5          408060         74208           18.19%             3 /  0 / 278
    Total          1482996        393030           26.50%             9 /  6 / 5638

.. image:: place_first.png
   :alt: first placement

The congestion map put the overflow in the bank pair channels, the east strip and the south channel of the fourth pair. Three causes showed up. The read data of both banks of each pair (128 wires) left its channel for one wide read mux. Placement at a density of 0.53 packed the logic into one block between the west macros and the bank column, while the west half of the core stayed empty. And every reset tie in a region served one long net.

The fixes went into the next run together: a 2:1 read mux per pair inside its channel (RTL commit ``307fa3f``), a placement density of 0.45, passages beside the bank pairs with buffers at the channel mouths, reset ties shared by groups of eight neighbours, and the clock on Metal4 and Metal5.
