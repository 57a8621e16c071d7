The foot of the column
======================

On the sixth run's global route, 101 nets were routed at more than twice their half-perimeter plus 300 um, 25 of them clock nets (counted again here with the flow's new detour report, which gave 107 in the sixth run's own count). Most of them ran round the foot of the bank column, where index 1 stood under the column, the clock and scan pins sat below it, and the 70 um passage led to the fourth pair's channel. Global route now lists such nets after every run (``reports/detours.txt``, from ``flow/post_global_route.tcl``)::

    Detours: 85 nets routed over twice their half-perimeter plus 300 um, 38 of them clock nets, see detours.txt

Steps
-----

We changed one thing at a time where the run allowed it, and judged each at global route.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Change
     - Global route
   * - Tenth (RTL before clock gating)
     - Index 1 to the south east corner, macros 2.4 um apart, SRAM clock pins off the tree for the build, clock trunks, a buffer at each branch point
     - 0 overflow; the hold repair after it stopped (GRT-0232) on an overflow of one track in 8 gcells of the strip between index 1 and the column's foot, filled with the index output queue
   * - Eleventh (gated RTL)
     - That strip held at half density
     - 280 overflow after 30 iterations: the index output queue moved into the lowest pair channel (151 congested gcells there, ``u_record_index.u_output.entries``)
   * - Twelfth
     - No half-density strip; the index output queue joins the egress strip that it feeds
     - 0 overflow after 14 extra iterations; 85 detours, 38 clock nets, around the passage (x 1,430 to 1,500 um) and the column's foot
   * - Thirteenth
     - Passage widened from 70 to 100 um, clock pins at the end of the south stretch below the passage
     - 0 overflow; 43 detours, 15 clock nets; the clk_core trunk is 1 buffer over 348 um (2 over 493 um before)
   * - Fourteenth
     - Clock gates cloned near their flops, wire values fitted to the extraction (:doc:`route_seventeenth`); passage 70 um
     - 0 overflow; 74 detours, 31 clock nets, most of them through the passage (``_08725_``, 3,118 um for a half-perimeter of 925 um)
   * - Fifteenth
     - Passage 100 um, clock pins unchanged; slew and capacitance repaired again on the final global routes
     - 0 overflow; 42 detours, 15 clock nets
   * - Sixteenth and seventeenth
     - Repair in the flow from 0.8 ns of slew, which adds buffers
     - 0 overflow; 48 (26 clock) and 43 (21 clock) detours

The thirteenth run halves the detours, but it was not kept: its clock tree came out with 1.487 ns of skew on the tree against 1.080 ns in the twelfth run, and sign-off found setup at -2.929 ns against -2.281 ns, so the twelfth run is the base. Its changes stay in the record for the next attempt at the clock. The ones left are of two kinds. Nets from the fourth pair's channel to the logic just north of bank 6 leave the channel by its mouths, since the channel is closed by the two banks above and below (for example ``_05391_``, 1,418 um for a half-perimeter of 227 um). The reset pin ``rst_core_n`` stands at x = 1,929 um under the column, and its synchronizer was placed in the lowest pair channel. Neither passes the old knot. The target, no net detoured so, is therefore not met; the fourth pair's channel needs its logic held inside it, which was not tried.

From the fifteenth run on, the passage is 100 um wide and the clock pins stay where they were. With the gates cloned and the wire values fitted, the wider passage no longer costs the tree, as it did in the thirteenth run. In the seventeenth run's list none of the 43 passes through the passage any more. Most join a pair channel to logic above or below the pair (the fourth pair, x 1,000 to 1,400 um, and the lowest pair of the column, x 1,800 to 2,090 um, both between y = 140 and 450 um), and must leave the channel by its ends. A few cross history 1 near x = 950 um. 21 of them are clock nets of the register tree and of the bank capture gates' copies. The target, no net detoured so, is still not met.
