Kediri-DCE integration notes
============================

Kediri-DCE is delivered as one hard block, ``kediri_dce``, with 150 signal pins and its supply on TopMetal1. It sits between the host DMA engine on its west side and the tape formatter on its east side, and the servo controller reads its north pins. The die is 2,555.52 by 1,277.64 um, fixed at RTL freeze. Ports and protocols are specified in :doc:`interface`. These notes give what the chip must provide.

For each revision ``make views`` gives GDS, LEF (an abstract with pins and blockages), Liberty timing models at the slow, typical and fast corners (each written in a session of its own from the SDC without its driving cells), the netlist, SPEF at each corner and the SDC of each mode. The three SPEF files come from the kit's one set of extraction rules, which has no corner models, with capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one as sign-off scales it, and the Liberty models and each mode's mean-arrival reference are derived from them. The views' check compares the clock arrival at the port registers on each SPEF file with the arrival on sign-off's parasitics. The Liberty models cover the func mode only.

What was run for these notes: sign-off in func and shift on the nineteenth run's layout and on Revision B's, the own clock report, the scan shift on both final netlists, the four-state check on the RTL and on both final netlists, and ``make views`` with its own read-back checks for both revisions. Chip-level timing with these views was not run. Sign-off and the own clock report pass on both revisions, with the figures below. The GDS holds no metal or active fill (the flow's density fill step leaves the database unchanged), and sign-off did not check density: the chip's fill must cover the block's area.

Pins
----

Pin positions are those of the nineteenth run (commit ``100fd93``, the same as the eighteenth run's, since the pin scripts did not change) and, for Revision B, of the ECO on it. The LEF view of each revision holds the exact positions and layers.

.. list-table::
   :header-rows: 1
   :widths: 10 34 8 24 24

   * - Edge
     - Ports
     - Pins
     - Revision A
     - Revision B
   * - West
     - ``host_``
     - 42
     - 667 to 847 um from the south edge, beside the ingress
     - Unchanged
   * - East
     - ``fmt_``
     - 79
     - North half, 649 to 772 um from the south edge
     - South half, the same order and spacing 144.06 um lower (505 to 628 um)
   * - North
     - ``servo_``
     - 7
     - Over the egress strip, from x = 2,299 um
     - Unchanged
   * - South
     - ``clk_core``, ``clk_servo``, ``rst_core_n``, ``rst_servo_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 22
     - Between the fourth bank pair and index 1, below the foot of the bank column; clocks at x = 1,663 and 1,681 um
     - Unchanged

Revision B changes nothing else that the chip sees. The outline, the macros, the supply pins and the clock pins stay where they are.

Clocks
------

- ``clk_core`` runs at 120 MHz and ``clk_servo`` at 50 MHz, with no phase relation between them. In scan shift both run at 25 MHz.
- Both clocks must run while their resets are low.
- ``clk_servo`` may stop while ``rst_servo_n`` is high. The core does not notice, and once the clock runs again the servo outputs show the core's step and status within 10 ``clk_servo`` cycles, the step possibly more than one step away from the last one shown.
- Port timing assumes an ``sg13g2_buf_4`` driving each input, clocks included, and a 20 fF load on each output.
- The ``host_`` and ``fmt_`` budgets count from the mean clock arrival at our port registers, which the Liberty view carries. The chip clocks its host and formatter interface registers to that arrival.
- The specification limits the clock arrival at our port registers to 2.5 ns at the slow corner, so that a chip that times from its clock root would still meet Revision B's 4.2 ns. The nineteenth run clocks them at 1.68 to 2.00 ns. Timed from the clock root with 4.2 ns port delays, every port meets its budget, the worst (``fmt_tdata[44]``) with 1.066 ns to spare.

Clock figures of the nineteenth run, from ``make clock_report`` on the final layout with its extraction (capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one), for the chip's clock planning.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - clk_core insertion at the clock pins of flops and SRAMs, mean (min to max)
     - 1.884 ns (1.526 to 2.108)
     - 1.240 ns (1.009 to 1.408)
     - 0.864 ns (0.710 to 0.994)
   * - clk_core skew over all sinks, SRAM clock pins included
     - 0.582 ns
     - 0.399 ns
     - 0.284 ns
   * - clock arrival at the host and egress port registers
     - 1.677 to 1.997 ns
     - 1.091 to 1.325 ns
     - 0.750 to 0.931 ns
   * - SRAM clock pins ahead of the flops around them
     - 0.041 to 0.483 ns
     - 0.023 to 0.319 ns
     - 0.004 to 0.232 ns

The SRAM models of the kit come at the slow, typical and fast corners, and every timing figure here uses the corner's own model. The power figure is at the typical corner, which is sign-off's default for power.

Resets
------

- ``rst_core_n`` and ``rst_servo_n`` are asynchronous and active low. The chip may assert and release them at any time relative to their clocks, alone or together, in either order.
- Each must stay low for at least 8 cycles of its own clock, with that clock running.
- The host DMA engine and the formatter need not be reset with the block. They follow the link rules of :doc:`interface` instead.
- The formatter's credit state must be reset together with ``rst_core_n`` and at no other time. A formatter reset must therefore also assert ``rst_core_n``.

Host DMA engine and formatter
-----------------------------

The host DMA engine and the formatter firmware must follow the rules of :doc:`interface` in its sections on the host stream, the egress stream and link loss. For the chip this means:

- The host keeps each record and file mark until the formatter reports it in a closed dataset, and after a link loss resends from the first unreported one with its configuration written again.
- The formatter returns credits on ``fmt_credit``, keeps at most 255 outstanding, collects both segments at once by ``fmt_tsegment``, and reports records to the host.
- When ``fmt_link_up`` falls, the formatter takes back all credits, drops its open datasets and discards the pieces of records whose END is not in a closed dataset.
- The formatter's dataset-close timer may rely on the specification's 26-cycle flush bound. The bound holds for a flushed record with nothing queued ahead of it (no earlier data word or trailer unsent), while credits are present and no status read is answered between the record's last beat and its last word. A record that needs a segment whose trailer is still pending waits until that trailer has been sent.

Servo controller
----------------

The servo controller samples ``servo_speed_step`` and ``servo_status`` on ``clk_servo``, with a 9 ns output delay budget. The step changes by one step at a time, except after a core reset, when it goes straight to 0 with ``servo_status[0]`` low. From A1 on, the block enforces this by a floor of 16 cycles on the dwell, and two changes are at least 113 ns apart. On A0 it holds only while the host keeps ``STEP_DWELL`` at 16 or more. With a smaller value the step on the port may skip values or lag behind. The status bits are levels, and a level shorter than one ``clk_servo`` cycle may not show.

Test
----

``test_mode`` and ``scan_en`` are held at 0 in functional operation. For scan shift both are 1 and both clocks run at 25 MHz. There are eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, chains 0 to 6 on ``clk_core`` and chain 7 on ``clk_servo``, each with a buffer at its ports. In the nineteenth run chains 0 to 6 hold 501 flops each and chain 7 holds 27 (3,534 flops), so a shift takes 501 cycles; ``make scan_shift`` shifts a pattern through every chain of the final netlist. In ``test_mode`` the resets act straight from their pins, and the clock gates are open while ``scan_en`` is 1.

Each ``scan_out`` leaves through an AND with ``test_mode``, added when the chains are stitched, so it is 0 in functional operation as in the RTL. The four-state check on the final netlist finds no unknown output after reset.

Supply
------

The block's supply pins are the VDD and VSS straps on TopMetal1, 4 um wide with a VDD and VSS pair every 75.6 um, which run north to south over the full core height. A ring of Metal5 and TopMetal1 surrounds the core. The SRAM supplies are joined to VDD and VSS inside the block. Signals use Metal1 to Metal5 and TopMetal1 carries only our straps. The chip can route over the block only on TopMetal2. We draw nothing on TopMetal2.

The chip's TopMetal2 straps run east to west across the block. Each crossing of a chip strap with one of our TopMetal1 straps of the same net, the ring's included, takes a TopVia2 stack and is a feed point. We sign off static IR drop with one VDD and one VSS chip strap in every 150 um of the block's height, VDD and VSS alternating every 75 um and a VDD strap on the block's horizontal centre line. That gives nine VDD and eight VSS chip straps, with a feed point at every crossing. The chip must place its straps at least that densely.

The specification's 3% IR-drop limit per rail is the block's own share, from the feed points down to the cells. The chip's drop from its pads to the feed points adds to it and must fit in the chip's own budget. Chip straps wider than 5 um that run side by side for more than 50 um over the block need 5 um between them, by the kit's rule TM2.bR. On the nineteenth run's routed layout, sign-off measured a static drop of 0.08% (1.02 mV) on VDD and 0.09% (1.10 mV) on VSS at 51.8 mW with these feed points.

Metal fixes
-----------

A0 carries 35 clusters of spare cells over its whole standard-cell area (specification, "Spare cells"), so that a fix found after the base layers are frozen can be made in metal only, as A1's dwell floor is being made. Each cluster holds two inverters, two NAND2, two NOR2, an AND2 or OR2, an AOI21 or OAI21, a MUX2, an XOR2 or XNOR2, a ``buf_2``, a scan flop on ``clk_core`` and a chain, and an antenna diode, 455 cells in all with 105 tie cells. The picture (``make spare_map`` on the twentieth run's final layout) shows the clusters as black squares over the macros and the placed logic.

.. image:: ../runs/spares_twentieth.png

A spare gate is a cell of the kit's smallest size, and the clusters stand about 250 um apart, so a fix of several levels that crosses between clusters several times costs time. A1's floor, first made in series with the dwell counter's decrement, missed setup by 0.76 ns at the slow corner at its best; made in parallel with it, at the counter's D inputs, it left 2.11 ns (run record "Spare cells and Revision A1"). A fix should therefore stay in as few clusters as it can, next to the logic that it changes, and leave the existing paths in parallel where it can. The next fix follows the same steps.

1. Write the fix as an RTL patch in ``eco/``, with its bench change, and synthesize the patched copy as ``make a1_synth`` does. Compare the synthesis with the base's by register (``make a1_changes`` runs ``scripts/changed_registers.tcl``), which lists the registers and named nets whose function may have changed.
2. Find the free spares near the logic that changes, for example ``make spares_near SPARES_AT="1400 650" SPARES_ODB=build/a1/results/6_final.odb``, which lists them by kind and distance. A gate is free while its inputs are on its cluster's tie nets and its output is open.
3. Write the script on the last stepping's final database as ``eco/a1/dwell_floor.tcl`` is written: the new logic as gates of the spare kinds, in groups that each fit one free cluster near the pins that it changes, each spare's ``dont_touch`` lifted for the rewiring and set again, and the loads moved to the new nets. Keep every changed net within the flow's slew target of 0.8 ns at the slow corner, with a spare buffer on a long net: a later repair stops on a net that it would buffer when its loads are spares (``dont_touch``). Keep the changed nets off the clock wires' layers (Metal4 and Metal5) where a clock trunk runs near, since a new wire beside a trunk adds coupling to it: on A1, 20 fF on one trunk made the register block 26 ps later, and A1's skew 1 ps over the limit. Route the changed nets with ``eco_route`` of ``flow/eco_lib.tcl``, which routes as a repair does; the router may move other nets' wires to make room, while the cells stay where they are. Routing with every other signal net held does not work on A0: its router ran other nets' Metal2 over spare outputs, which were open, and six of A1's spare outputs lie wholly under such wires. ``held_route`` of ``eco/a1/held_route.tcl`` routes the changed nets in a session of its own from a DEF, with every other net held as special wires, and releases the held nets that the router names; for A1 it routed clean with nine other nets released, against the thirteen that ``eco_route`` moves (run record "Spare cells and Revision A1", section on the held route). A later base should keep Metal2 off its spare outputs, for example with a routing obstruction over each at the spare step. An antenna on a changed net is mended by a spare diode, never by ``repair_antennas``. Fill is not touched.
4. Prove it metal only: the script compares every cell, fill included, with the start and fails on any added, removed, moved, resized or turned cell, and reports the layers of the changed nets. Sign-off's ``[frozen]`` table keeps ``base_layers``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and ``ports`` against the start, with goals of no cell added, removed, resized or moved, and ``equiv`` proves the final netlist against the fix's synthesis. ``make clock_compare`` shows the clock tree identical, and ``make check_spares`` that every spare is still on its master and in its cluster, with the used ones listed.
