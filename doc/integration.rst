redgum_iotlb integration notes
==============================

redgum_iotlb is delivered as a hard block, one for each DMA cluster. The DMA
engines connect on its west edge, the host interface block on its east edge,
the AHB-Lite fabric on its north edge and the test controller on its south
edge. What the ports do is specified in the document *redgum_iotlb
interface*, and how the block does it in *redgum_iotlb specification*. These
notes give what you need to place, connect, clock, supply and time the block
in the chip.

The outline was fixed at RTL freeze, with a die of 183.168 x 274.752 um
around a core of 178.848 x 270.270 um. Pin positions, clock figures and the
views described below come from the routed database of run r27, on which the
sign-off command ends SIGNOFF PASS and every check of the project's own
passes. The margins that are thin are listed at the end.

Pins
----

Every signal pin is a rectangle one track wide and 0.3 um deep, touching the
die edge. Along each edge the pins alternate between the two layers of that
edge, each on a track of its layer.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 66

   * - Edge
     - Pins
     - Layers
     - Order
   * - West
     - 598
     - M4, M6
     - North to south, in the DMA engines' order (table below)
   * - East
     - 280
     - M4, M6
     - North to south: miss, fill, invalidation, completion
   * - North
     - 115
     - M5, M7
     - West to east: ``hclk``, ``hresetn``, then the AHB-Lite signals
   * - South
     - 36
     - M5, M7
     - West to east: ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Inside each group the signals follow the port tables of the interface
document, and every bus runs from bit 0. The first west pin is
``dma0_req_valid`` at the north end, followed by ``dma0_req_ready`` and
``dma0_req_pasid[0]``. The west order matches the DMA engines' pin order, so
their buses run straight across without crossing. The abstract LEF gives
every pin's exact shape.

.. list-table:: West edge, run r27
   :header-rows: 1
   :widths: 26 44 10 20

   * - Group
     - Signals
     - Pins
     - y, north to south (um)
   * - Port 0 request
     - ``dma0_req_valid``, ``_ready``, ``_pasid``, ``_va``, ``_slot``,
       ``_write``
     - 78
     - 269.772 to 235.600
   * - Port 0 response
     - ``dma0_rsp_valid``, ``_pa``, ``_perm``, ``_hit``, ``_slot``
     - 63
     - 235.164 to 207.660
   * - Port 0 retire
     - ``dma0_ret_valid``, ``_slot``
     - 8
     - 207.248 to 204.108
   * - Port 1
     - request, response, retire as port 0
     - 149
     - 203.664 to 138.064
   * - Clock and reset
     - ``clk_core`` (M4), ``rst_core_n`` (M6)
     - 2
     - 137.580, 137.168
   * - Port 2
     - request, response, retire as port 0
     - 149
     - 136.716 to 71.100
   * - Port 3
     - request, response, retire as port 0
     - 149
     - 70.608 to 5.008

.. list-table:: East, north and south edges, run r27
   :header-rows: 1
   :widths: 10 46 10 34

   * - Edge
     - Group
     - Pins
     - Span (um)
   * - East
     - ``host_miss_*``
     - 64
     - y 269.772 to 210.000
   * -
     - ``host_fill_*``
     - 130
     - y 209.004 to 86.608
   * -
     - ``host_inv_*``
     - 77
     - y 85.644 to 13.548
   * -
     - ``host_cmp_*``
     - 9
     - y 12.560 to 5.008
   * - North
     - ``hclk``, ``hresetn``
     - 2
     - x 5.004, 6.544
   * -
     - ``ahb_*``
     - 113
     - x 8.028 to 178.188
   * - South
     - ``test_mode``, ``scan_en``
     - 2
     - x 5.004, 9.936
   * -
     - ``scan_in[16:0]``
     - 17
     - x 14.892 to 94.044
   * -
     - ``scan_out[16:0]``
     - 17
     - x 99.024 to 178.192

Signals are routed inside the block on M1 to M7, and M8 and M9 carry its
power grid. The abstract blocks every layer from M1 to M9 over the whole
die, so you route no chip signal over the block.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 54

   * - Clock
     - Functional
     - Scan shift
     - Pin load in the timing models (SS, TT, FF), run r27
   * - ``clk_core``
     - 1.111 ns (900 MHz)
     - 10 ns
     - 2.62, 2.81, 3.11 fF
   * - ``hclk``
     - 2.0 ns (500 MHz)
     - 10 ns
     - 2.64, 2.84, 3.14 fF

``hclk`` is asynchronous to ``clk_core``, and every crossing between the two
is inside the block, so you need no relation between them. Both enter as
plain ports, and no generated clock crosses the boundary. Each pin drives
only the root buffer of its tree, which stands beside the pin.

``clk_core`` comes from the root that also clocks the DMA engines and the
host interface block. The port budgets below count from the mean clock
arrival at the block's port registers, which is 264.2 ps at SS, 212.1 ps at
TT and 185.8 ps at FF in run r27 with a ``BUFx2_ASAP7_75t_R`` driving the
pin. You therefore balance the neighbours' trees to that arrival. The port
registers sit on a tree of their own and stay within 51.0 ps of their mean
at SS, 45.6 ps at TT and 43.2 ps at FF; the specification's limit is
55.6 ps.

.. list-table:: ``clk_core`` arrival at the block's registers, run r27
   :header-rows: 1
   :widths: 46 18 18 18

   * - Source
     - SS
     - TT
     - FF
   * - Own check, extracted, with OCV derates, ``BUFx2_ASAP7_75t_R``
       driving the pin
     - 219.2 to 338.9 ps
     - not measured
     - 148.6 to 245.5 ps
   * - Clock tree path in the Liberty models (rising edge), without derates
       or driver
     - 131.0 to 308.1 ps
     - 101.4 to 253.8 ps
     - 86.0 to 227.0 ps

The specification limits the latest arrival to 350 ps at SS, and run r27
meets it with 11.1 ps to spare. The tree's inner nets run on M6 and M7;
the leaf nets, which clock registers and macros, run on M2 to M5.

Resets
------

``rst_core_n`` resets the core domain and ``hresetn`` the AHB-Lite domain.
Both are active low and asserted asynchronously, and each is released
through a two-flop synchronizer inside the block, so you can release them at
any time. Each reset pin must be held low for at least 16 rising edges of
``clk_core`` and 16 of ``hclk`` with both clocks running, which is 32 ns in
functional operation and 160 ns in scan shift. You can assert either reset
alone.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - ``rst_core_n`` alone
     - ``hresetn`` alone
   * - Clears
     - Directory, cached translations, descriptors, miss table,
       invalidation queue, counters and CONTROL
     - The AHB-Lite slave and the ``hclk`` end of the register handshake.
       Directory, CONTROL and counters keep their values.
   * - While asserted
     - ``dmaP_req_ready``, ``dmaP_rsp_valid``, ``host_miss_valid``,
       ``host_fill_ready``, ``host_inv_ready`` and ``host_cmp_valid`` are
       forced to 0 as soon as the pin falls. AHB-Lite accesses to core-side
       registers end with ERROR.
     - ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0. Translations, misses,
       fills and invalidations go on.
   * - Lost work
     - Requests not yet answered are never answered. Misses are dropped,
       and the host must not fill them. Invalidations are dropped without a
       completion.
     - An access in progress is abandoned. A write that was crossing to the
       core may or may not take effect.
   * - Release
     - ``dmaP_req_ready``, ``host_fill_ready`` and ``host_inv_ready`` are 1
       again within 4 ``clk_core`` edges after the pin rises.
     - The slave leaves reset at the second ``hclk`` edge after the pin
       rises. Keep ``ahb_htrans`` at IDLE until then.

The DMA engines and the host interface block must drop their outstanding
work with the core reset, because the block answers none of it afterwards.
The directory is empty after a core reset, so software reloads it before any
request can hit.

Port budgets
------------

Every signal port is registered inside the block. Each budget is the share of
the period that belongs to your logic outside the block, as input delay and
as output delay, counted from the mean clock arrival at the block's
registers. The minimum input and output delays are 0, so an input must not
change before that arrival.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 12 34 14 14 26

   * - Edge
     - Ports
     - Clock
     - Outside
     - Share of the period
   * - West
     - ``dma*``
     - ``clk_core``
     - 444.4 ps
     - 40%, in and out
   * - West
     - ``rst_core_n``
     - ``clk_core``
     - 444.4 ps
     - 40%, in
   * - East
     - ``host_*``
     - ``clk_core``
     - 555.5 ps
     - 50%, in and out
   * - North
     - ``ahb_*``
     - ``hclk``
     - 900 ps
     - 45%, in and out
   * - North
     - ``hresetn``
     - ``hclk``
     - 800 ps
     - 40%, in
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_core``
     - 444.4 ps
     - 40%, in and out
   * - South
     - ``scan_in[16]``, ``scan_out[16]``
     - ``hclk``
     - 800 ps
     - 40%, in and out

In scan shift both periods are 10 ns and the same shares apply. The
constraints hold ``test_mode`` and ``scan_en`` at 0 in functional operation
and at 1 in scan shift. In functional operation the resets also have a
bound of 1.1 ns from the pin to their synchronizers and no hold check,
because they are asserted asynchronously.

The block is timed with each input driven by a ``BUFx2_ASAP7_75t_R`` and
each output loaded with 5 fF. A stronger driver or a smaller load only helps.
If your wire to a pin is longer than that load allows, you buffer it on your
side.

Supply
------

The block takes its supply only from package bumps over it, on a 50 um grid
centered on the die, with VDD and VSS alternating like a checkerboard. Each
bump pad is 16 um across. When you place the block, the chip's bump grid must
fall on the block's.

.. list-table:: Bump map, from the block's origin (um)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Row y
     - x 16.584
     - x 66.584
     - x 116.584
     - x 166.584
   * - 262.376
     - VSS
     - VDD
     - VSS
     - VDD
   * - 212.376
     - VDD
     - VSS
     - VDD
     - VSS
   * - 162.376
     - VSS
     - VDD
     - VSS
     - VDD
   * - 112.376
     - VDD
     - VSS
     - VDD
     - VSS
   * - 62.376
     - VSS
     - VDD
     - VSS
     - VDD
   * - 12.376
     - VDD
     - VSS
     - VDD
     - VSS

The 24 bumps are 12 on each net. Under the bumps the block has a mesh of
straps, 2.0 um wide with 1.125 um between the straps of a pair, one VDD and
VSS pair every 6.25 um. On M9 they run north to south, with one pair
centred under every bump column, and on M8 they run west to east in the
same way under every bump row. A 16 um pad covers two straps of its own net
on M9. Both strap layers are the VDD and VSS pins of the abstract, and
``make views`` checks that the abstract holds them.

The block's static IR drop is limited to 3% on each of VDD and VSS at 1.25
times its power-virus power. That is the block's own share. The drop in the
package and in the chip's supply above the bumps adds to it, so the chip
budget must leave room for both.

Scan and test
-------------

In functional operation you tie ``test_mode`` and ``scan_en`` to 0. In scan
test ``test_mode`` is 1, and both reset pins then act on the logic directly,
without their synchronizers. During shift ``scan_en`` is 1, both clocks run
at 10 ns and both resets are held high.

.. list-table:: Scan chains, run r27
   :header-rows: 1
   :widths: 30 20 50

   * - Pins
     - Clock
     - Chains
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_core``
     - 16 chains of 1,117 to 1,122 flops, each beginning and ending on a
       port register
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``hclk``
     - 1 chain of 70 flops

No chain crosses between the clocks. Every scan flop has an inverted output
only, so the data inverts at each flop of a chain, and your pattern tool
takes the inversions from the netlist.

Hand-off views
--------------

``make views`` builds every view from the final database and its GDS into
``build/redgum_iotlb/views/``, and then reads each one back in the tool that
takes it. A view that does not read back fails make. You can also build each
group alone.

.. list-table::
   :header-rows: 1
   :widths: 14 28 18 40

   * - View
     - File
     - Command
     - Read back
   * - GDS
     - ``redgum_iotlb.gds``
     - ``make views-layout``
     - KLayout: top cell, outline and every pin label against the database
   * - Abstract
     - ``redgum_iotlb.lef``
     - ``make views-layout``
     - OpenROAD: size, and every pin's direction, edge, layer and shape
       against the database, the supply pins against the M8 and M9 straps
   * - Netlist
     - ``redgum_iotlb.v``
     - ``make views-layout``
     - OpenSTA, linked with the SDC and SPEF
   * - Netlist with supplies
     - ``redgum_iotlb_power.v``
     - ``make views-layout``
     - OpenROAD: every supply pin of every instance on VDD or VSS
   * - SPEF
     - ``redgum_iotlb_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``make views-spef``
     - OpenSTA: every driver that has loads is annotated
   * - SDC
     - ``redgum_iotlb_func.sdc``, ``_shift.sdc``
     - ``make views-sdc``
     - OpenSTA: ``check_setup`` is clean
   * - Liberty
     - ``redgum_iotlb_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``make views-lib``
     - OpenSTA: pins against the database, clock-to-output and setup arcs,
       and a clock-to-output that falls from SS to FF
   * - Power-virus activity
     - ``redgum_iotlb_virus.saif``
     - ``make views-activity``
     - Python: the window against the testbench's, every net, instance and
       pin against the netlist, the clock toggles against the window.
       OpenSTA, in ``make views-ir``: an activity on every pin
   * - IR drop maps
     - ``redgum_iotlb_ir_VDD.csv``, ``_VSS.csv``
     - ``make views-ir``
     - Python: every column and row, every bin inside the die, and the worst
       drop within 3% at 1.25 times the virus load

The GDS is a copy of the one that ``make gds`` streams out. Its macro cells
are empty, because the SRAM macros have no layout. The SPEF of each corner
is extracted in an OpenROAD session of its own. ASAP7 has one set of RC
rules, so the three files carry the same parasitics.

Each SDC is the mode's constraints read over the extracted wires and
written out whole by ``write_sdc``, so it needs no helper script. The port
budgets are plain ``set_input_delay`` and ``set_output_delay`` commands with
a ``-reference_pin`` on the register whose clock arrival is nearest the mean
(in run r27's functional SDC,
``miss_table.compare[27].entry_group[21]$_DFF_P_/CLK`` for ``clk_core`` and
``ahb_hrdata[18]$_DFFE_PP_/CLK`` for ``hclk``; the shift SDC takes
``invalidation.up_q[8]$_DFF_P_/CLK`` for ``clk_core``).
Those pins exist only in the netlist, so you read the SDC with the netlist.

Each Liberty model is written in a session that holds only its own corner,
because with several corners loaded the fast model takes the slow
clock-to-output delays. The models come from the functional constraints
without the driving cells of the clock ports, since a driver on a clock pin
would be counted into every arc. The data inputs keep the
``BUFx2_ASAP7_75t_R`` of the constraints. The models hold no on-chip
variation derate, so you apply your own, and they carry ``VDD`` and ``VSS``
as plain pins without arcs, which you connect to the supplies. A model
covers only the paths through the ports. The paths inside the block are
signed off at block level.

The activity file holds the power-virus window of the testbench's virus
test (``+test=virus``), from its ``virus_start_ns`` to its ``virus_end_ns``,
which is 284.4 ns or 256 ``clk_core`` cycles in run r27. Verilator simulates
the window on the final netlist without delays, so the file holds no
glitches. You read it with the scope ``redgum_iotlb_tb/dut`` (in OpenSTA,
``read_saif -scope redgum_iotlb_tb/dut``). It gives every net of the netlist
and, under each instance, every connected pin, since power tools that work
from timing annotate pins. Verilator has two states, so TX is always 0.

Each IR drop map gives the worst static drop in every 2 um square that holds
a supply node, at 1.25 times the virus power. A row holds the square's centre
(``x_um``, ``y_um``, from the block's origin), the drop in mV (``drop_mv``)
and the drop in percent of 0.7 V (``drop_pct``). The maps are OpenROAD's own
solution of the final grid, with every instance at 1.25 times its power at TT
under the activity file and the supply fed at the bump pads. The macros count
as described under Estimates. Run r27's maps read 2.31% on VDD and 2.47% on
VSS, highest at the descriptor macros of ``response[1]`` and ``response[2]``.
Sign-off puts its worst drop at the same macros, at 1.43% and 1.52% for the
same load. The maps take M8 and M9 at M7's sheet resistance, because the kit
gives no figure for them. That is the likely reason why they read about 1.6
times sign-off's worst drop: on run r20's database, with the same grid,
M8 and M9 at a tenth of M7's sheet resistance brought the worst drop on VDD
from 2.34% to 1.29%.

For a flat timing run at chip level, you read ``redgum_iotlb.v`` with the
corner's SPEF and the mode's SDC. Read back this way by ``make views``, the
views of run r27 give a functional setup WNS of +4.9 ps at SS and a hold
WNS of +2.9 ps at FF, the figures that sign-off gave for that run (+4.9 and
+2.9 ps). At SS the read-back gives a hold WNS of +23.1 ps where sign-off
gives +22.7 ps.

Estimates
---------

The SRAM macros (``fakeram_256x128`` and ``fakeregfile_128x64``) have
abstract views only: a LEF, one typical Liberty view that is read at every
corner with a 10% derate instead of 5%, and no layout. Every figure that
rests on them is an estimate:

* the timing of paths into and out of the macros, including the macro clock
  lead and the hold at the macro inputs, and the macro arcs inside the
  Liberty models,
* all power figures. The macros count at the specification's 4.0 mW for each
  ``fakeram_256x128`` and 1.5 mW for each ``fakeregfile_128x64``, accessed
  every cycle, 38.0 mW in all. Sign-off adds these to each macro's own
  Liberty power, so the power-virus window of run r27 carries 78.6 mW of
  macros within its 140.35 mW at TT,
* the IR drop, which follows from that power,
* chip-level DRC and LVS over the macros, which see only their abstracts.

Thin margins
------------

No item is open: every check of the sign-off command and of the project's
own passes on run r27. These margins are thin, and a change on your side
that moves them is worth a look:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit
     - Run r27
   * - Hold WNS at FF
     - 0
     - +2.9 ps, from a DMA PASID input (minimum input delay 0 after the
       mean port register arrival) into the directory's search register
   * - Setup WNS at SS, functional mode, inside the block
     - 0
     - +4.9 ps
   * - ``clk_core`` port skew at SS
     - 55.6 ps
     - 51.0 ps (latest port register ``invalidation.in_pages[1]``)
   * - ``clk_core`` insertion delay at SS with the ``BUFx2_ASAP7_75t_R``
       driver
     - 350 ps
     - 338.9 ps (own check; 245.5 ps at FF)

The macro clock lead at FF is 30.4 ps against the planned 45 ps. It is a
means: the hold into the macros' inputs at FF passes by 37.1 ps and the
setup from their outputs at SS by 40.1 ps (own check, run r27's extracted
database).
