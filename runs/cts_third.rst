Third placement and clock tree run
==================================

The third run (commit ``859c81a``) holds the egress word logic in a region east of the bank column during placement, widens the passage beside the fourth pair to 70 um and trims the tree to the median arrival. It was built from synthesis to the tree, and global routing after the tree was then studied on its own.

Placement met the 5% bound but not the period. The placed repair stopped on the credit counter of the egress::

    final |  21 |  203 |  70 |  0 |  27 |  +0.1% |  -0.367 |  -3.9 |  -0.4 |  1 | u_egress.credit_count\[7\]$_DFFE_PN0P_/D

After the tree, setup was met (+0.003 ns) and hold ended at +0.051 ns with 586 hold buffers. The own clock report failed skew at the slow corner (0.628 ns against 0.6) and the lead of both record index clock pins (-0.085 ns at the slow corner).

Global route
------------

Global routing after the tree was run three times on the same database, with the clock allowed on Metal4 and Metal5, on Metal3 to Metal5 and on Metal2 to Metal5, each for 30 extra iterations::

    clock layers     Metal2   Metal3   Metal4   Metal5   total overflow   time
    Metal4-Metal5      1353     1193      417      613             3576   360 s
    Metal3-Metal5      1195     1727      443      312             3677   362 s
    Metal2-Metal5      1570     1486      320      272             3648   361 s

The clock's layers are not the cause. Overall usage was 25%. Of the 3,501 overflow in the congestion report of the first of these runs, 3,066 lay in gcells of zero capacity, 2,762 of them inside the bank column, where wires crossed a macro with no track to use. The nets there were the egress status queue (its registers stood in the pair channels, 1,906 to 2,342 um east), the egress words and ``fmt_tdata`` outputs, which had run out of vertical tracks in the 150 um east strip, and the capture clocks of the banks. The global router's CUGR mode left 2,944 on the same database.

.. image:: cts_third_congestion.png
   :alt: third run, congestion after the tree

The fourth run (:doc:`cts_fourth`) widens the east strip and holds every egress register in it.
