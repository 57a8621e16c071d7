Kediri-DCE integration notes
============================

Kediri-DCE is delivered as one hard block, ``kediri_dce``, with 150 signal pins and its supply on TopMetal1. It sits between the host DMA engine on its west side and the tape formatter on its east side, and the servo controller reads its north pins. The die is 2,555.52 by 1,277.64 um, fixed at RTL freeze. Ports and protocols are specified in :doc:`interface`. These notes give what the chip must provide.

For each revision the build gives GDS, LEF, Liberty, the netlist, SPEF and SDC. The LEF view holds the exact pin positions and layers.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 21 21

   * - Edge
     - Ports
     - Pins
     - Revision A
     - Revision B
   * - West
     - ``host_``
     - 42
     - West edge, beside the ingress
     - Unchanged
   * - East
     - ``fmt_``
     - 79
     - North half, 643 to 943 um from the south edge
     - South half
   * - North
     - ``servo_``
     - 7
     - Over the egress strip
     - Unchanged
   * - South
     - ``clk_core``, ``clk_servo``, ``rst_core_n``, ``rst_servo_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 22
     - In a gap between macros near the middle, clocks at about x = 1,670 um
     - Unchanged

Revision B changes nothing else that the chip sees. The outline, the macros, the supply pins and the clock pins stay where they are.

Clocks
------

- ``clk_core`` runs at 120 MHz and ``clk_servo`` at 50 MHz, with no phase relation between them. In scan shift both run at 25 MHz.
- Both clocks must run while their resets are low.
- Port timing assumes an ``sg13g2_buf_4`` driving each input, clocks included, and a 20 fF load on each output.
- The ``host_`` and ``fmt_`` budgets count from the mean clock arrival at our port registers, which the Liberty view carries. The chip clocks its host and formatter interface registers to that arrival. A chip that times from its clock root instead still meets Revision B's 4.2 ns output delay, because the clock arrival at our port registers is limited to 2.5 ns at the slow corner. No clock tree has been built yet, so the figure is not measured.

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
- The formatter's dataset-close timer may rely on the specification's 26-cycle flush bound. The bound holds while credits are present and no status read is answered between the record's last beat and its last word.

Servo controller
----------------

The servo controller samples ``servo_speed_step`` and ``servo_status`` on ``clk_servo``, with a 9 ns output delay budget. The step changes by one step at a time, except after a core reset, when it goes straight to 0 with ``servo_status[0]`` low. This holds only while the host keeps ``STEP_DWELL`` at 16 or more, which the block doesn't enforce. With a smaller value the step on the port may skip values or lag behind. The status bits are levels, and a level shorter than one ``clk_servo`` cycle may not show.

Test
----

``test_mode`` and ``scan_en`` are held at 0 in functional operation. For scan shift both are 1 and both clocks run at 25 MHz. There are eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, chains 0 to 6 on ``clk_core`` and chain 7 on ``clk_servo``. In ``test_mode`` the resets act straight from their pins. In the first placement run chains 0 to 6 hold 500 or 501 flops each and chain 7 holds 27, so a shift takes 501 cycles.

Supply
------

The block's supply pins are the VDD and VSS straps on TopMetal1, 4 um wide with a VDD and VSS pair every 75.6 um, which run north to south over the full core height. A ring of Metal5 and TopMetal1 surrounds the core. The SRAM supplies are joined to VDD and VSS inside the block. Signals use Metal1 to Metal5 and TopMetal1 carries only our straps. The chip can route over the block only on TopMetal2. We draw nothing on TopMetal2.

The chip's TopMetal2 straps run east to west across the block. Each crossing of a chip strap with one of our TopMetal1 straps of the same net, the ring's included, takes a TopVia2 stack and is a feed point. We sign off static IR drop with one VDD and one VSS chip strap in every 150 um of the block's height, VDD and VSS alternating every 75 um and a VDD strap on the block's horizontal centre line. That gives nine VDD and eight VSS chip straps, with a feed point at every crossing. The chip must place its straps at least that densely.

The specification's 3% IR-drop limit per rail is the block's own share, from the feed points down to the cells. The chip's drop from its pads to the feed points adds to it and must fit in the chip's own budget. Chip straps wider than 5 um that run side by side for more than 50 um over the block need 5 um between them, by the kit's rule TM2.bR. On the sixth run's routed layout, sign-off measured a static drop of 0.37% (4.5 mV) at 52.4 mW with these feed points.
