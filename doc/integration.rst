redgum_iotlb integration notes
==============================

redgum_iotlb is delivered as a hard block, one for each DMA cluster. The DMA
engines connect on its west edge, the host interface block on its east edge
and the AHB-Lite fabric on its north edge. The south edge carries only test
pins. Behaviour at the ports is specified in the document *redgum_iotlb
interface*, and the design with its derivations in *redgum_iotlb
specification*.

RTL freeze is declared at commit 108d371, and the outline is fixed at a die
of 183.168 x 274.752 um. Figures that need the routed layout name the run
that gave them.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Clock
     - Functional
     - Scan shift
     - Notes
   * - ``clk_core``
     - 1.111 ns (900 MHz)
     - 10 ns
     - Must come from the same root as the DMA engines and the host
       interface block. The block's insertion delay is at most 350 ps, so
       you balance the neighbours' trees to it.
   * - ``hclk``
     - 2.0 ns (500 MHz)
     - 10 ns
     - Asynchronous to ``clk_core``. You need no relation between the two.

Both clocks enter as plain ports. No divided or generated clock crosses the
boundary, and every crossing between the domains is inside the block.

Resets and test pins
--------------------

``rst_core_n`` resets the core domain and ``hresetn`` the AHB-Lite domain.
Both are active low and can be asserted asynchronously. The block has its own
synchronizers, so you do not need to release them synchronously. You can
reset either domain alone. The minimum length and what each reset clears are
given in the interface document, section *Resets*. The DMA engines and the
host interface block must drop their outstanding work with the core reset,
because the block answers none of it afterwards.

In functional operation you tie ``test_mode`` and ``scan_en`` to 0. In scan
test, ``test_mode`` is 1 and both reset pins reach the logic directly.
``scan_in[15:0]`` and ``scan_out[15:0]`` are the sixteen ``clk_core``
chains and bit 16 is the ``hclk`` chain. The chains invert, because the scan
flops have an inverted output only.

Port timing budgets
-------------------

Every signal port is registered inside the block. The budgets below are the
share of the period that belongs to your logic outside the block, for inputs
(input delay) and for outputs (output delay).

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Ports
     - Clock
     - Outside
     - Share
   * - ``dma*`` (west)
     - ``clk_core``
     - 444 ps
     - 40% of the period, in and out
   * - ``host_*`` (east)
     - ``clk_core``
     - 556 ps
     - 50% of the period, in and out
   * - ``ahb_*`` (north)
     - ``hclk``
     - 900 ps
     - 45% of the period, in and out

The block is timed with each input driven by a ``BUFx2_ASAP7_75t_R`` and
each output loaded with 5 fF. A stronger driver or a smaller load only helps.
If your wire to a pin is longer than that load allows, you buffer it at your
side. Resets and test pins are held to 40% of their clock's period in
functional operation.

Pin sides and order
-------------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Edge
     - Layers
     - Order
   * - West
     - M4, M6
     - North to south: DMA port 0, 1, 2, 3. Inside each port its request,
       response and retire signals, in the order of the port list.
       ``clk_core`` and ``rst_core_n`` sit between ports 1 and 2, at the
       middle of the edge.
   * - East
     - M4, M6
     - North to south: miss, fill, invalidation, completion
   * - North
     - M5, M7
     - ``hclk`` and ``hresetn``, then the AHB-Lite signals
   * - South
     - M5, M7
     - ``test_mode``, ``scan_en``, the scan inputs and outputs

The west order matches the DMA engines' pin order, so their buses run
straight across without crossing. Exact pin positions come from the abstract LEF
that ``make gds`` writes.

Outline and routing
-------------------

The core is a 3:2 rectangle with its long edges west and east, 178.848 um
wide by 270.270 um high, inside a die of 183.168 x 274.752 um. The outline is
fixed at RTL freeze. Signals are routed on M1 to M7. M8
and M9 carry the block's power grid, so you route no chip signals over the
block.

Supply
------

The block takes its supply only from package bumps over it, on a 50 um grid
with VDD and VSS alternating. Under every bump column the block has a pair of
M9 straps, one of each net, and under every bump row a pair of M8 straps, so
each bump lands on a strap of its own net. The grid must be aligned with the
bump grid when the block is placed. The specification derives the number of
bumps over the block, which depends on where the chip's grid falls.

The block's static IR drop is held to 3% on each of VDD and VSS at 1.25 times
its power-virus power. That is the block's own share. The drop in the
package and in the chip grid above the bumps adds to it, so the chip budget
must leave room for both.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Macro power, estimate from abstract models
     - 38 mW
   * - Power-virus power, whole block
     - Not measured yet
   * - Sustained-workload power
     - Not measured yet
   * - Worst static IR drop at 1.25 times virus power, VDD and VSS
     - Not measured yet
   * - Current per bump
     - Not measured yet
   * - ``clk_core`` insertion delay, fast and slow corner
     - Not measured yet

Hand-off views
--------------

The Makefile builds the views from the routed database. Netlist, SPEF and
Liberty belong to the same routed database as the GDS.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Use
   * - GDS
     - Layout for chip assembly and chip-level DRC and LVS
   * - LEF
     - Abstract with the outline, pins and routing blockages on M1 to M9,
       for chip floorplanning and routing
   * - Liberty
     - Timing model of the ports, one file for each corner (SS for setup,
       FF for hold), for chip-level timing
   * - Netlist
     - Gate-level Verilog after scan insertion, for chip-level simulation,
       equivalence and LVS
   * - SPEF
     - Extracted parasitics of the routed block, one for each corner, for a
       flat chip-level timing run
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes, with the port
       budgets above

For a flat timing run at chip level, read the block's netlist with its own
SPEF. The Liberty model leaves out paths inside the block, which are signed
off at block level.
