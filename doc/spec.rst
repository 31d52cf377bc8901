redgum_iotlb specification
==========================

redgum_iotlb is the device TLB between one DMA cluster and the host interface
block of the inference accelerator, which carries four of them. It translates
the DMA engines' 48-bit virtual addresses under a 20-bit PASID into 52-bit
physical addresses, keeps every translation that a DMA engine still holds as
an in-flight descriptor, and completes the host's invalidations only when no
descriptor that they cover is still in use.

The block is implemented flat in ASAP7 at 900 MHz as one level named
``redgum_iotlb``. It holds about 100,000 standard cells and 12 SRAM macros.
RTL freeze is declared at commit 108d371. From then on the RTL changes only
for a reason from a report, a review or a failing test, and each change
names it. The outline at freeze is a die of 183.168 x 274.752 um (50,326
um2) with a core of 178.848 x 270.270 um, derived below at 54% utilization
and fixed with the frozen netlist of 99,295 cells.

What is seen at the ports and registers, with every number that verification
needs, is given in the document *redgum_iotlb interface*. This document
describes how the block does it and derives its sizes and margins.

Interfaces
----------

The DMA engines are west of the block and the host interface block is east.
The port names and widths are fixed by the top-level RTL.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 14 26

   * - Edge
     - Groups
     - Pins
     - Edge length
     - Average pin pitch
   * - West
     - Four DMA ports (request, response, retire), ``clk_core``,
       ``rst_core_n``
     - 598
     - 274.8 um
     - 0.46 um
   * - East
     - Miss, fill, invalidation, completion
     - 280
     - 274.8 um
     - 0.98 um
   * - North
     - AHB-Lite, ``hclk``, ``hresetn``
     - 115
     - 183.2 um
     - 1.59 um
   * - South
     - ``test_mode``, ``scan_en``, 17 scan inputs and outputs
     - 36
     - 183.2 um
     - 5.09 um

Each DMA port has 149 pins (78 request, 63 response, 8 retire), in the DMA
engines' order from north to south, port 0 first. ``clk_core`` and
``rst_core_n`` sit at the middle of the west edge, between ports 1 and 2.

West and east pins are placed on M4 and M6, alternating, and north and south
pins on M5 and M7. On the west edge each layer then carries 299 pins at about
0.92 um, which is 19 M4 tracks (48 nm pitch) or 14 M6 tracks (64 nm pitch)
per pin. Pin density is therefore not a constraint at this outline. The
limit is the wiring from the pins into the four port slices, which sit
directly behind their pins.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 1.111 ns (900 MHz)
     - Everything but the AHB-Lite slave
   * - ``hclk``
     - 2.0 ns (500 MHz)
     - AHB-Lite slave, its register decode and the ``hclk`` side of the
       crossings. Asynchronous to ``clk_core``.

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1 and both clocks run at 10 ns.

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer (``iotlb_reset_sync``). With ``test_mode`` at 1 the
reset pin drives the logic directly. No ASAP7 scan flop has an asynchronous
reset, so every register outside the synchronizers is reset synchronously,
and only control state is reset. The synchronizer output also gates the
valid and ready outputs low as soon as a reset asserts, so no port transfers
at the edge after the reset pin falls.

The crossings between the domains carry directory loads, CONTROL writes and
register reads. Each is a request and acknowledge handshake on toggles, with
two-flop synchronizers (``iotlb_sync``), and its data is held stable until it
is acknowledged. Both ends of every handshake are reset by either reset, the
other domain's reset being synchronized in, so a reset of one domain alone
never leaves the toggles unequal. Every crossing path is bounded by
``set_max_delay -ignore_clock_latency`` of 1.1 ns, which is less than one
period of the faster clock, so a value is settled before the synchronizer
that waits for it samples the toggle.

The reset behaviour of each domain and the minimum reset length are specified
in the interface document, section *Resets*.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Unit
     - Contents
   * - ``iotlb_req_port`` (4)
     - Input register behind a registered ready, four-entry issue queue
       after the directory search, slot-busy check, issue-time enable check,
       bank requests for the two oldest entries
   * - ``iotlb_pasid_dir``
     - CONTEXTS entries in flops (PASID, VALID, ENABLE, CLEAN, LARGE), four
       lookup search ports and a fifth shared by the invalidation sequencer
       and directory loads, one-hot match encoded to a 7-bit context ID
   * - ``iotlb_bank_arb`` (4)
     - Round-robin among the ports' offered entries, behind invalidation
       and fill commands, which take the bank first
   * - ``iotlb_bank`` (4)
     - Tag and data macros, valid bits and one LRU bit a set in flops, tag
       compare, way select, fill probe and write, sweep and probe compare
   * - ``iotlb_rsp_port`` (4)
     - Response crossbar stage and output register, merging bank results,
       faults and fill answers, hit allocation to the descriptor tracker
   * - ``iotlb_inflight`` (4)
     - 128x64 two-port descriptor macro, descriptor valid, counted flag and
       invalidation index in flops, pending fill descriptor, retire handling,
       descriptor scan
   * - ``iotlb_miss``
     - 32-entry miss table, miss credit, miss port, fill port, one
       fill-answer buffer a port
   * - ``iotlb_inv_seq``
     - Eight-entry invalidation queue, sweep and probe control, ten-bit
       count per entry, in-order completion
   * - ``iotlb_ahb_regs``
     - AHB-Lite slave, directory loads and refusal checks, CONTROL, counters,
       both sides of the crossings
   * - Wrappers
     - ``iotlb_sram_256x128``, ``iotlb_sram_128x64_2p``,
       ``iotlb_clock_gate``, ``iotlb_sync``, ``iotlb_reset_sync``

CONTEXTS is the sizing parameter, 48 in the delivered top level, and 48 to 80
is accepted. The context ID is 7 bits wide at every size so that the word
formats do not move. No entry has ID 127, which the invalidation sequencer
uses as a context that matches nothing.

The tag and data macros are ``fakeram_256x128`` (one-cycle read, whole-word
write, a read of the address being written returns the old word). The
descriptor macro is ``fakeregfile_128x64`` with a bit write mask, both ports
on ``clk_core``, and a read of the address being written also returns the old
word. Only the wrappers instantiate them.

Addressing and word formats
---------------------------

VA[13:12] selects the bank, so consecutive 4 KB pages fall in different
banks, and VA[21:14] is the set. A 2 MB page is cached as 4 KB-indexed
entries. Each fill writes it at the set of the address that missed, with the
size bit set, and the entry then matches on VA[47:21]. The directory's LARGE
flag records that a context can hold 2 MB entries, so that range
invalidations of that context are widened to 2 MB regions.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Word
     - Fields
   * - Tag way (64 of 128)
     - context[6:0], VPN[35:0] (VA[47:12]), size. The valid bit of each way is
       held in flops beside the macro, so a sweep clears ways without a
       write cycle.
   * - Data way (64 of 128)
     - PPN[39:0] (PA[51:12]), permission[1:0], attributes[3:0]
   * - Descriptor (64)
     - context[6:0], VPN[35:0], size, bank[1:0], way

Hit pipeline
------------

Edge 0 is the edge at which a request transfers. The response is launched by
edge 7 against the limit of 8. The spare cycle is held in reserve, and
spending it needs a written timing reason.

.. list-table::
   :header-rows: 1
   :widths: 8 8 56 28

   * - Stage
     - Edge
     - Work
     - Place
   * - S0
     - 0
     - Request register in the port
     - West band
   * - S1
     - 1
     - Directory search and slot-busy check, result written into the issue
       queue
     - West band, directory
   * - S2
     - 2
     - Bank arbitration over the offered entries, enable check, issue
       register
     - West band
   * - S3
     - 3
     - Request crossbar into the bank's input register
     - Central channel
   * - S4
     - 4
     - Macro address sampled, valid and LRU bits read
     - Bank channel
   * - S5
     - 5
     - Tag compare on both ways, way select, hit or miss
     - Bank channel
   * - S6
     - 6
     - Response crossbar register near the ports, hit allocation
     - West band
   * - S7
     - 7
     - Response output register, PA assembled
     - West edge

A single first-in first-out queue a port would cap uniform traffic near 2.62
translations a cycle by head-of-line blocking, too close to the required 2.5.
Each port therefore offers its two oldest queued entries every cycle and
issues at most one of them. The reference model must show margin above 2.5
on uniform traffic at 2% misses and 100-cycle fills before the port and
arbiter RTL is final.

A fill costs its bank two cycles, a probe read and then a write, and nothing
takes the bank between them. The write goes to the way that already holds
the same page, else to an invalid way, else to the LRU way, so no two ways of
a set ever match one address.

Lookups issue only while each group of eight miss entries has five free, so
lookups stop with 13 misses outstanding at the earliest. A single miss never
stalls the pipeline.
While a fill answer waits in its port's buffer, that port issues nothing for
one cycle. The empty slot reaches S6 a few cycles later and the answer takes
it, so a port that streams hits cannot starve its own fill answers. Each port
has its own answer buffer, and a fill for a port whose answer buffer or
pending-descriptor register is still full waits in the fill input register,
which holds ``host_fill_ready`` at 0 for every port until that port's answer
leaves.

Invalidation and in-flight tracking
-----------------------------------

Sweep, probe and scan
~~~~~~~~~~~~~~~~~~~~~

A PASID-wide invalidation reads set s of all four tag macros in cycle s of its
sweep and clears the valid bit of every way whose context matches. It holds
the banks for 256 cycles, and lookups wait. A range invalidation probes each
4 KB page of the range, four pages a cycle over the four banks. If the
context's LARGE flag is set, the range is first widened to the enclosing
2 MB regions, and a range that would cost more than 256 cycles is swept
instead. While the banks are swept or probed, each port's descriptor macro is
scanned in 128 cycles through its read port, and every descriptor that
matches is counted.

Invalidation commands take a bank ahead of fills, and fills ahead of
lookups. The bank work and the scans of successive invalidations run in
arrival order. Sweep entry and exit take at most 8 cycles together, which
gives the PASID-wide bound of 264 cycles from the invalidation port to the
completion port when nothing is in flight.

Counting
~~~~~~~~

An invalidation is active from its acceptance until its sweep or probe and
the bank pipelines behind it have drained (four cycles after its last bank
command). It is scanning until its scan's last count update. Each queue entry
holds a ten-bit count, which covers the 512 descriptors and 32 misses that
can be charged to it.

* A descriptor is counted against at most one invalidation, the oldest
  matching one that is still active or scanning. That invalidation cannot
  complete before the count lands, because its scan ends only after its last
  update.
* A descriptor is counted when the scan finds it, or at its allocation
  whenever a matching invalidation is active.
* At acceptance, every miss entry of the context whose fill has not been
  taken becomes stale and is counted at once, unless an older invalidation
  already counts it. The comparison uses the range widened to 2 MB regions,
  because a miss's page size is known only at its fill.
* A miss entry allocated while a matching invalidation is active becomes
  stale and is counted against the oldest such invalidation. The protocol
  model shows why: uncounted, its descriptor can stay open after the
  invalidation completes and the context is marked clean.
* A miss entry whose fill has been taken becomes stale, which drops its bank
  write, but is not counted, because its descriptor already exists and is
  counted instead.
* A counted miss passes its count and queue index to the descriptor that its
  fill allocates. A fault fill allocates no descriptor and releases the count
  when it is taken.
* A fill's descriptor is allocated when the fill is taken. It waits in the
  port's pending-descriptor register, which scans and invalidations compare
  like the macro, and is written into the macro in the port's reserved empty
  cycle.
* A retire that falls between the scan's read of a slot and its count update
  cancels that update, so no count leaks.

A miss entry lives from its lookup until its fill has been written into its
bank or dropped. A stale fill still answers its request, but it is not
written. An invalidation completes when its sweep or probe and its scan are
done, its count is zero and every older one has completed.

The protocol models (document *Invalidation protocol models*) check these
rules at the smallest size at which requests collide. Its findings, and the
decisions its writer had to take, are recorded there.

Directory
~~~~~~~~~

Directory entries have separate VALID and ENABLE bits. Disabling a context
stops lookups at once, and a request already in an issue queue is checked
again when it issues and answered with a fault. Invalidations still find a
disabled context until software clears VALID. A directory write is refused
with an AHB ERROR when it would make a PASID valid in two entries, when it
changes the PASID of or clears VALID in a valid entry that is not CLEAN, or
when it sets ENABLE without VALID. An entry becomes CLEAN at the edge after
the completion edge of a PASID-wide invalidation of it, if it was disabled
from that invalidation's acceptance edge up to and including its completion
edge. The sequencer decides the mark from ENABLE as it stood before the
completion edge, and the directory drops the mark if ENABLE is 1 when it
arrives. Setting ENABLE clears CLEAN.

A taken write that changes an entry's PASID or clears its VALID is reported
to the sequencer in the cycle before it takes effect. At that edge the
sequencer replaces the context ID with 127 in every queue entry, in the work
and scan engines, in the acceptance report and in the clean mark, so an
invalidation that found the old PASID matches nothing of the new one and
cannot be held up by its translations. A directory search made in the cycle
before the write takes effect still finds the old PASID. Its result is
checked against the write a cycle later, from flops, before it reaches the
queue.

Second-review cases
~~~~~~~~~~~~~~~~~~~

A second review worked six cases through the plan. Each now has a rule above.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Case
     - What went wrong
     - Rule that prevents it
   * - S1
     - A fill's miss entry outlived its descriptor, and an invalidation
       counted both, or counted the miss after the descriptor had retired.
       The count never reached zero.
     - Once a fill is taken, only its descriptor is counted. A later
       invalidation makes the miss entry stale without counting it.
   * - S2
     - Clearing VALID in an entry that was not clean let an invalidation of
       its PASID complete without a sweep, and let another PASID be loaded
       over the cached entries.
     - Clearing VALID in an entry that is not CLEAN is refused.
   * - S3
     - An entry was marked clean although a fill, cached after the sweep
       from a lookup resolved before the disable, still held its
       translation.
     - CLEAN is set only if the entry was disabled from acceptance to
       completion. Queued lookups check ENABLE again at issue. A miss
       allocated while a matching invalidation is active is stale, which
       also covers a lookup that issued just before the disable.
   * - S4
     - A descriptor charged to an older invalidation that completed before
       the count landed was lost, and a younger one completed while it was
       in use.
     - A descriptor is counted against the oldest matching invalidation
       that is still active or scanning.
   * - S5
     - A fill taken while its port hit every cycle needed the descriptor
       macro's only write port in the same cycle as a hit.
     - The fill's descriptor waits in a pending register that scans compare,
       and is written in the port's reserved empty cycle. A second fill for
       the port waits in the fill input register until then.
   * - S6
     - Nothing released the slot or the count after a fault answer.
     - A fault answer allocates no descriptor and is never retired. A
       counted miss releases its count when its fault fill is taken.

Floorplan
---------

.. code-block:: text

                 north: AHB-Lite pins, slave and crossings, counters
   +-------------------------------------------------------------+
   | port 0 + desc | [D0 MY] bank0 [T0 R0]  [D1 MY] bank1 [T1 R0] |
   | port 1 + desc |                                             |  miss table
 W | directory   ==>=========== central crossbar channel =========<== fill, E
   | port 2 + desc |                                             |  invalidation
   | port 3 + desc | [D2 R180] bank2 [T2 MX] [D3 R180] bank3 [T3 MX]|  completion
   +-------------------------------------------------------------+
                 south: test and scan pins

The core is a 3:2 rectangle with its long edges west and east. Each bank is a
data macro (D) and a tag macro (T) whose pin edges face a channel of about
15 um that holds the bank's logic. The ``fakeram_256x128`` pins lie on its
west edge with the read data at the south end, so the north row uses MY and
R0 to face the pins into the bank channel with the read data toward the
central channel, and the south row is flipped (R180 and MX) so its read data
also faces the central channel.

The central channel runs west to east between the two rows. It carries the
request and response crossbars (about 560 bits) and the fill and sweep buses
on M2, M4 and M6, so none of them crosses a macro. The directory and its five
search ports sit at the west mouth of the channel, and only the PASIDs travel
to it. Each port's descriptor macro sits beside its port slice with its pins
facing the port logic. The miss table and the invalidation sequencer sit at
the east mouth of the channel, behind their pins.

Outline
~~~~~~~

The outline follows from 54% utilization, counting standard cells and macros
over the core area. The macro area is exact, from the LEF views: eight
``fakeram_256x128`` at 16.72 um by 84.0 um (1,404.5 um2 each) and four
``fakeregfile_128x64`` at 8.36 um by 33.6 um (280.9 um2 each), 12,360 um2 in
all. The cell area comes from synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan estimate
     - Trial synthesis
   * - CONTEXTS
     - 64
     - 48
   * - Standard cells
     - 57,200
     - 99,586
   * - Flops
     - 14,200
     - 17,905 (17,893 scan-ready, 12 in synchronizers)
   * - Standard cell area
     - 10,500 um2
     - 13,757 um2
   * - Macro area
     - 12,360 um2
     - 12,360 um2
   * - Core area at 54%
     - 42,330 um2
     - 48,386 um2
   * - Core, width by height
     - 168 um by 252 um
     - 178.8 um by 270.5 um (die 183.2 um by 274.8 um)

The trial synthesis figures are those of run r02 (commit caee40a).

With the estimate, (10,500 + 12,360) / 0.54 = 42,330 um2, and a 3:2
rectangle of that area is 168 um wide and 252 um high. The two macro rows
take 168 um of the height (two 84 um macros), which leaves about 84 um for
the central channel and the macro halos. A row is four macros of 16.72 um
and two bank channels of 15 um, about 97 um, which leaves about 71 um of the
width for the west band with the port slices, descriptor macros and
directory. Trial synthesis replaced the estimate in the same formula, and
the frozen netlist of 99,295 cells (run r08) gave the core of 178.848 um by
270.270 um at 54.01%, which is the outline fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Flops (est.)
     - Cells (est.)
     - Trial synthesis
   * - Directory, 64 contexts, five search ports
     - 1,500
     - 11,500
     - about 10,300 (48 contexts)
   * - Ports, issue queues, arbiters and crossbars
     - 2,600
     - 6,000
     - 10,622
   * - Four banks
     - 3,300
     - 13,000
     - 15,920
   * - In-flight tracking
     - 2,600
     - 7,700
     - 25,668
   * - Invalidation sequencer
     - 900
     - 2,500
     - 5,940
   * - Miss table and fill
     - 2,600
     - 6,000
     - 18,130
   * - AHB-Lite, crossings, counters
     - 700
     - 2,500
     - 1,931
   * - Buffers and repair
     -
     - 8,000
     - about 12,800 buffers and inverters

The unit figures come from synthesizing each unit alone, before the timing
and size changes of runs r01 and r02, so they do not add up to the block's
count exactly. CONTEXTS is set to 48, the nearest to 50,000 within 48 to
80, and the block still has about 99,600 cells. The planned size is
therefore corrected to about 100,000 cells. The tracking units account for
most of the difference: every allocation is compared with the ranges of all
eight invalidations, every accepted invalidation with all 32 miss entries,
and each of the 512 descriptor slots keeps its invalidation index and flags
in flops. The plan assumed about one logic cell per flop there, and the
counting rules that the protocol models require take about three. No
function is cut and nothing is added to reach a size.

Clock, power and scan
---------------------

``clk_core`` enters at the middle of the west edge, and its trunk follows
the central channel. Its insertion delay must stay within 350 ps, to match
the DMA engines and the host interface block on the same root. The tree's
root buffer stands at the port, so the port's BUFx2 driver sees one short
net and one input, and the root drives the long wire into the tree. Nets
that drive clock buffers are routed at double width, since their wire
resistance sets most of the delay, and the route of the routed-database ECO
puts the nets that drive only clock buffers and clock gates on M6 and M7,
whose resistance per um is about 60% of M4's and M5's. That took the latest
register from 380.4 ps at SS (run r17, on M4 and M5) to 348.2 ps (run r19);
the leaf nets, which clock registers and macros, keep M2 to M7. The port registers, every register that
captures a ``dmaP_`` or ``host_`` input or launches such an output, take a
tree of their own fed from the root, with gate copies that serve only them,
so that their arrivals stay within the port skew limit of 55.6 ps of their
mean. The twelve macros are clocked from a branch of their own, ahead of the
bank registers. The lead is a means, not a requirement: it serves the
macros' input hold at FF, and it costs the setup of the paths from the
macros' outputs (the tag compare and way select of S5) at SS. The plan was at
least 45 ps at the fast corner (about 80 ps at the slow one); run r19 reached
48.8 ps at FF and 66.2 ps at SS, with the macros' input hold at FF passing by
42.2 ps and the setup from their outputs at SS by 87.4 ps (run r17: 43.4 and
71.5 ps, 38.0 and 78.6 ps). The insertion
check therefore reports the lead and fails on those two slacks. ``hclk`` has a small tree in the north band. Clock gates
are ICGx1 cells behind ``iotlb_clock_gate``, with ``scan_en`` on their test
enable. The tree builder copies each gate for every compact group of up to 12
registers and sizes the copy by its load, an ICGx2 from 3 loads, an ICGx3
from 6 and an ICGx4 from 9. Clock buffers cluster at the directory and in the bank channels,
where decap is added.

Supply enters only through package bumps on a 50 um grid over the block,
with VDD and VSS alternating like a checkerboard. The bump grid is centred
on the die, which holds 4 bump columns and 6 bump rows, 24 bumps with 12 on
each net. M9 straps
(vertical) run in VDD and VSS pairs under every bump column, M8 straps
(horizontal) under every bump row, and sign-off takes each bump's footprint
on those straps as a source. M5, M6 and M7 straps cover the whole core, the
central channel included, and the M1 and M2 rails follow the rows. The
macros' M4 supply stripes are joined from M5. The straps are sized in Power
grid below.

Scan replaces every flop but the synchronizers' with SDFH (QN only, so the
chains invert). The 17,896 ``clk_core`` scan flops form sixteen chains of
about 1,119 flops, and the 70 ``hclk`` flops form one chain, stitched by
placement after the clock tree. Each ``clk_core`` chain begins and ends on a
flop of the port registers' tree, since sign-off counts the flops beside
``scan_in`` and ``scan_out`` among the port registers. No chain crosses
domains, so none needs a lockup latch. Each ``scan_out`` port has a buffer
beside the chain's last flop, so that the flop's functional loads stay local.
The last flop can stand across the die from its port on the south edge (up
to 431 um in run r14), so the routed-database ECO puts a repeater every
50 um on the line from that buffer to the port (74 repeaters in run r15).

Budgets
-------

Timing
~~~~~~

Setup is checked at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. The
macros have a typical view only, so they carry a further 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Path
     - Budget
     - Derivation
   * - Register to register
     - 1,025 ps
     - 1,111 ps less 35 ps setup uncertainty, divided by 1.05 for OCV
   * - S5, macro to bank output register
     - 872 ps
     - 1,111 ps less 35 ps, plus the macro clock's 80 ps lead at SS, less the
       macro clock-to-output of 218 ps x 1.1 = 240 ps, divided by 1.05. It
       covers the tag compare, way select and setup.
   * - S4, bank input register to macro
     - 949 ps less the macro's setup
     - 1,111 ps less 35 ps, less the 80 ps lead, divided by 1.05. The
       macro's setup carries its 10% derate.
   * - Macro input hold at FF
     - about 77 ps
     - 50 ps x 1.1, plus 8 ps hold uncertainty, plus OCV. The macro lead at
       FF (planned at 45 ps, 48.8 ps in r19) covers most of it, and hold
       cells in the bank channels give the rest.
   * - West ports, in and out
     - 444 ps outside, 602 ps inside
     - 40% of 1,111 ps outside. Inside, 1,111 less 444 less 35 ps, divided
       by 1.05. A registered ready and output registers at the edge.
   * - East ports, in and out
     - 556 ps outside, 495 ps inside
     - 50% of 1,111 ps, registered both ways
   * - AHB-Lite, in and out
     - 900 ps outside, 1,014 ps inside
     - 45% of 2,000 ps, registered both ways
   * - Crossings between the clocks
     - 1,100 ps
     - ``set_max_delay -ignore_clock_latency``, below one ``clk_core``
       period
   * - ``clk_core`` insertion delay
     - 350 ps
     - Matched to the DMA engines and the host interface block

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The hit latency is 7 cycles against the limit of 8 (pipeline table above).
Four translations a cycle are possible when the ports use distinct banks,
because each bank serves one lookup a cycle. Uniform traffic must sustain at
least 2.5 a cycle, for which each port offers two entries. A PASID-wide sweep
takes 256 cycles of bank access plus at most 8 cycles of entry and exit, and
then the drain. A sweep port to port in 256 cycles is not possible with one
compare stage after the read.

Power and IR drop
~~~~~~~~~~~~~~~~~

Static IR drop is limited to 3% on each of VDD and VSS at 1.25 times the
power-virus power. Static drop is linear in the load current, so the limit is
2.4% at the virus power itself, which is 16.8 mV on each rail at the 0.7 V
nominal supply. For IR, each ``fakeram_256x128`` counts as 4.0 mW and each
``fakeregfile_128x64`` as 1.5 mW, accessed every cycle, 38 mW in all.
Sign-off adds these figures to each macro's own Liberty power, so its reports
carry more than 38 mW of macros. Every power and IR figure is an estimate,
because the macros have abstract models only.

The power virus drives all four ports into distinct banks every cycle with
worst-toggle addresses. A PASID-wide sweep holds all four tag macros, so
lookups and a sweep never share a bank cycle. The virus run therefore repeats
a PASID-wide sweep followed by 256 cycles of full traffic, and its window
covers whichever draws more power, a whole period or the traffic phase
alone. IR drop is judged at the block's worst sustained load.

Power grid
~~~~~~~~~~

Each strap pair holds one VDD and one VSS strap.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pair pitch (um)
     - Notes
   * - M1, M2
     - horizontal
     - 0.018
     - row
     - rails, joined to M5 by via stacks
   * - M5
     - vertical
     - 0.12
     - 2.7
     - joined to the macros' M4 stripes
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - through the central channel
   * - M7
     - vertical
     - 0.544
     - 5.4
     - V6 cuts at 78 nm pitch
   * - M8
     - horizontal
     - 2.0
     - 6.25
     - a pair centred under every bump row
   * - M9
     - vertical
     - 2.0
     - 6.25
     - a pair centred under every bump column, V8 cuts at 114 nm pitch

The central channel is 41.0 um high. It holds 854 horizontal tracks on M4
and 640 on M6, and the routed run r09 used up to 476 of the M4 tracks and
352 of the M6 tracks across it (at x = 100 um, counted by
``scripts/channel_tracks.py``). A 0.288 um M6 strap takes 6 tracks with its
spacing, so the pairs every 5.4 um take 14% of M6 and leave 549 tracks, or
412 after global routing's 25% reserve, against 352 crossing nets. A strap of
twice the width would leave 365, too few for margin, so the channel's M6
keeps the narrow strap and the extra metal goes to the vertical layers and
the top mesh, which cost the west-east buses nothing. M8 and M9 carry no
signals, so their straps take the widest M8 strap that the rules allow, 2.0
um, with 1.125 um between them.

The straps were chosen with OpenROAD's static analysis on run r09's placed
database, loaded with the instance power of r09's virus run and fed at the
bumps (``scripts/ir_estimate.tcl``). These figures are estimates for choosing,
and only sign-off's ir check on the routed database counts.

.. list-table::
   :header-rows: 1

   * - Grid
     - Drop on VDD at the virus load
   * - r09's grid, no M6 in the channel
     - 5.26% (sign-off on r09: 5.30%)
   * - M6 through the channel
     - 3.00%
   * - and M8, M9 at 2.0 um every 6.25 um
     - 2.37%
   * - and M5 every 2.7 um
     - 1.59% (VSS 1.67%)
   * - and M7 every 5.4 um (chosen)
     - 1.43% (VSS 1.39%)

These rows fed each bump through one strap under its pad. Fed, as sign-off
is, from every strap of the bump's net under the pad, the chosen grid reads
1.23% on VDD and 1.20% on VSS, which is 1.54% at 1.25 times the load.

Sizes
~~~~~

The SLVT share is at most 25% of cells and is measured by the project's own
script. The planned size is about 100,000 cells plus the 12 macros (see
Outline).

Flops are mapped and kept RVT. The routed-database ECO may change a cell's
threshold voltage only to another flavour of the same cell, with the same
outline and pins, so that no wire moves: a faster flavour on a path that
misses setup at SS, and, for an endpoint under 2 ps of hold slack at FF, the
capturing register's flavour with the smallest hold time or a slower flavour
of the clock gate in front of the launching register. Such a swap is kept
only if the endpoint gains, the worst hold slack does not fall below its
level or below zero, and the worst setup slack stays at or above its level
after the setup swaps (or zero, if that is lower). In run r19 that made
one AND5 gate SLVT for setup, and two scan flops SLVT and one LVT for hold
(in run r17, one scan flop and one clock gate copy LVT).

Sign-off names
--------------

The limits are locked in the sign-off limits file of ``redgum_iotlb``. The
bench prints the figures that they bind as FIGURE lines:
``hit_latency_cycles``, ``distinct_per_kcycle``, ``uniform_per_kcycle`` and
``sweep_cycles``. The sustained workload is the run ``+test=workload``. The
power-virus run is ``+test=virus`` and prints ``virus_start_ns`` and
``virus_end_ns``, which bound the window of its power.

A run can name several tests, as in ``+test=fills,charges,active_misses,probe_end``.
Each test then starts from both resets and the bench's default settings,
as it would in a run of its own. Folding tests this way keeps every run
that mutants and coverage count among the bench's twelve runs.

Mutants that survive
--------------------

Two mutants of sign-off's draw change nothing that a legal input can show,
and they stay listed as survivors. Sign-off's equivalence proof cannot clear
them either, because it knows no rule of the DMA engine and does not finish
on a descriptor memory.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no legal input shows it
   * - 11
     - ``write_valid`` stuck at 1 on the write enable of port 0's
       descriptor memory, so the memory is written in every cycle
     - The write stage registers load only in a cycle with a descriptor,
       and the next edge writes them into the memory at their slot. In every
       idle cycle after that the mutant writes the same word to the same
       slot again, so no bit of the memory changes. The memory and the
       registers can differ only after a reset, and the reset has cleared
       that slot's valid flag, so the scan passes over the slot until a
       real write replaces its word. A scan read that meets one of the
       extra writes returns the old word, which is the same word.
   * - 93
     - ``retire_writing`` stuck at 0 in port 1's tracker, so a retire is
       never matched with a fill descriptor in the write stage
     - A fill descriptor leaves the pending register and the write stage no
       later than the edge that launches its answer. The DMA engine may
       retire the slot only from the edge at which it samples that answer,
       and the tracker registers the retire for one more edge, so a legal
       retire always finds the descriptor written. Only a retire of a slot
       whose request is not yet answered, which the interface forbids, can
       meet the write stage. The coverage exclusion of the same lines in the
       sign-off configuration rests on the same rule.

A third mutant (99, the pending charges left out of the completion test)
survived until ``+test=probe_end`` was added, and it is now caught. It let
the oldest invalidation complete while a miss allocated in the last cycle of
its active window was still on its way to the count. Such a miss comes from
a lookup granted in the last cycle of a probe, on a bank that the last page
group leaves free, and the mutant shows only when the scan has ended before,
so the range takes more than 128 bank cycles. ``+test=probe_end`` sets up
that order and holds the fill. If the range completes while the fill is held, the miss was not
counted, so its fill must be cached, and the mutant fails that check.
