redgum_iotlb interface
======================

redgum_iotlb translates the 48-bit virtual addresses of four DMA ports, each
under a 20-bit PASID, into 52-bit physical addresses. Misses are sent to the
host interface block, which answers them with fills. Every translation that a
DMA engine holds is tracked as a descriptor until the engine retires it, and a
host invalidation completes only when no descriptor that it covers is still in
use. Software loads the PASID directory and reads the counters over an AHB-Lite
slave.

Everything below is visible at the ports and registers, and it is enough to
verify the block from.

Conventions
-----------

Every port except the AHB-Lite slave and the test pins is synchronous to the
rising edge of ``clk_core``. The AHB-Lite slave is synchronous to ``hclk``,
which is asynchronous to ``clk_core``. Either clock can run at any frequency
up to its rated one, in any ratio to the other. Bounds given in ``hclk``
cycles hold at the rated frequencies.

A valid/ready pair transfers on a rising edge at which both are 1. The sender
must hold valid and its payload stable until the transfer. Every ready output
of the block is registered, so it never depends on the valid input in the same
cycle. Resets also force it to 0, as `Resets`_ describes.

Cycle counts are taken from the edge at which an input transfers (edge 0) to
the edge that launches the answering output (the edge after which the output
is 1). A testbench that samples outputs on rising edges sees that output one
edge later and subtracts one. An output launched by edge 3, for example, is
first sampled at edge 4, and its latency is 3 cycles.

Outputs that carry a payload next to a valid (``dmaP_rsp_*``, ``host_miss_*``,
``host_cmp_id``, ``ahb_hrdata``) are undefined while their valid is 0 and must
not be checked then.

Ports
-----

``P`` stands for the DMA port number, 0 to 3. Every DMA port has the same
signals. Pins run north to south along the west edge in port order, and inside
each port in the order of the table below.

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 26 6 6 50

   * - Group
     - Signal
     - Dir
     - Width
     - Meaning
   * - Clock
     - ``clk_core``
     - in
     - 1
     - Core clock, 900 MHz (1.111 ns)
   * - Reset
     - ``rst_core_n``
     - in
     - 1
     - Core domain reset, active low
   * - Request
     - ``dmaP_req_valid``
     - in
     - 1
     - A translation request is presented
   * -
     - ``dmaP_req_ready``
     - out
     - 1
     - The port takes a request at this edge
   * -
     - ``dmaP_req_pasid``
     - in
     - 20
     - PASID of the request
   * -
     - ``dmaP_req_va``
     - in
     - 48
     - Virtual address
   * -
     - ``dmaP_req_slot``
     - in
     - 7
     - Slot ID chosen by the DMA engine, returned with the response
   * -
     - ``dmaP_req_write``
     - in
     - 1
     - 1 for a write access, 0 for a read
   * - Response
     - ``dmaP_rsp_valid``
     - out
     - 1
     - One-cycle pulse per response. There is no ready, the DMA engine
       always accepts.
   * -
     - ``dmaP_rsp_pa``
     - out
     - 52
     - Physical address, 0 for a fault
   * -
     - ``dmaP_rsp_perm``
     - out
     - 2
     - Permission, bit 1 write and bit 0 read. 00 is a fault.
   * -
     - ``dmaP_rsp_hit``
     - out
     - 1
     - 1 when served from a bank, 0 when served by a fill or a fault
   * -
     - ``dmaP_rsp_slot``
     - out
     - 7
     - Slot ID of the request that is answered
   * - Retire
     - ``dmaP_ret_valid``
     - in
     - 1
     - The DMA engine retires a descriptor. There is no ready, a retire is
       taken at every edge at which it is 1.
   * -
     - ``dmaP_ret_slot``
     - in
     - 7
     - Slot ID of the retired descriptor

``clk_core`` and ``rst_core_n`` sit at the middle of the west edge, between
ports 1 and 2.

East edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 24 6 6 50

   * - Group
     - Signal
     - Dir
     - Width
     - Meaning
   * - Miss
     - ``host_miss_valid``
     - out
     - 1
     - A miss is presented to the host
   * -
     - ``host_miss_ready``
     - in
     - 1
     - The host takes the miss at this edge
   * -
     - ``host_miss_tag``
     - out
     - 5
     - Miss table entry, returned in the fill
   * -
     - ``host_miss_pasid``
     - out
     - 20
     - PASID to walk
   * -
     - ``host_miss_vpn``
     - out
     - 36
     - Virtual page number, VA[47:12]
   * -
     - ``host_miss_write``
     - out
     - 1
     - The walk is for a write, so write permission may be granted
   * - Fill
     - ``host_fill_valid``
     - in
     - 1
     - A fill is presented
   * -
     - ``host_fill_ready``
     - out
     - 1
     - The block takes the fill at this edge
   * -
     - ``host_fill_data``
     - in
     - 128
     - Fill word, see `Fill format`_
   * - Invalidation
     - ``host_inv_valid``
     - in
     - 1
     - An invalidation is presented
   * -
     - ``host_inv_ready``
     - out
     - 1
     - The block takes the invalidation at this edge
   * -
     - ``host_inv_range``
     - in
     - 1
     - 0 for PASID-wide, 1 for an address range
   * -
     - ``host_inv_pasid``
     - in
     - 20
     - PASID to invalidate
   * -
     - ``host_inv_vpn``
     - in
     - 36
     - First page of the range. Ignored when ``host_inv_range`` is 0.
   * -
     - ``host_inv_pages``
     - in
     - 10
     - Number of pages in the range less one. Ignored when
       ``host_inv_range`` is 0.
   * -
     - ``host_inv_id``
     - in
     - 8
     - Host's identifier, returned at completion
   * - Completion
     - ``host_cmp_valid``
     - out
     - 1
     - One-cycle pulse per completed invalidation. There is no ready.
   * -
     - ``host_cmp_id``
     - out
     - 8
     - ``host_inv_id`` of the completed invalidation

North edge
~~~~~~~~~~

The AHB-Lite slave uses the standard signals. ``ahb_hburst`` and
``ahb_hprot`` are ignored.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 64

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``hclk``
     - in
     - 1
     - AHB-Lite clock, 500 MHz (2.0 ns)
   * - ``hresetn``
     - in
     - 1
     - AHB-Lite domain reset, active low
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select
   * - ``ahb_haddr``
     - in
     - 32
     - Address. Bits [11:0] are decoded, bits [31:12] are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - Transfer size, only 010 (word) is accepted
   * - ``ahb_hburst``
     - in
     - 3
     - Ignored
   * - ``ahb_hprot``
     - in
     - 4
     - Ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - Previous transfer on the bus has completed
   * - ``ahb_hreadyout``
     - out
     - 1
     - 0 inserts a wait state
   * - ``ahb_hresp``
     - out
     - 1
     - 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 64

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test. Must be 0 in functional operation.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Must be 0 in functional operation.
   * - ``scan_in``
     - in
     - 17
     - Chain inputs. Bits [15:0] feed ``clk_core`` chains, bit 16 the
       ``hclk`` chain.
   * - ``scan_out``
     - out
     - 17
     - Chain outputs, in the same order. Driven 0 in the RTL, before scan
       insertion.

With ``test_mode`` at 1, both reset pins act on the logic directly, without
their synchronizers. In scan shift both clocks run at 10 ns.

Translation
-----------

Request
~~~~~~~

A request transfers on ``dmaP_req_valid`` and ``dmaP_req_ready``. The port
searches the PASID directory for a valid and enabled entry holding
``dmaP_req_pasid``, then looks the page up in one of four banks. VA[13:12]
selects the bank and VA[21:14] the set. An entry cached from a 4 KB page
matches VA[47:12], and one cached from a 2 MB page matches VA[47:21].

``dmaP_req_ready`` can be 0 at any time, for example while a sweep holds the
banks, while the port's issue queue is full, or while the miss table has no
room for the lookups in flight. A testbench must not assume a pattern for it.

Response
~~~~~~~~

Every request is answered exactly once, by a one-cycle pulse on
``dmaP_rsp_valid`` with the request's slot. Responses on one port can leave in
a different order from the requests, and the slot identifies them.

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Answer
     - hit
     - perm
     - pa
   * - Hit, 4 KB entry
     - 1
     - stored
     - {PPN[39:0], VA[11:0]}
   * - Hit, 2 MB entry
     - 1
     - stored
     - {PPN[39:9], VA[20:0]}
   * - From a fill
     - 0
     - from the fill
     - assembled as for a hit of the fill's size
   * - Fault
     - 0
     - 00
     - 0

A translation is any answer with ``dmaP_rsp_perm`` other than 00. A fault is
answered when:

* no directory entry is valid and enabled for the PASID when the request is
  searched, or the entry has been disabled at any time between the search and
  the lookup's issue to its bank (a disable marks every request already
  queued for that context, so a later re-enable does not clear the mark),
* the slot already holds a descriptor on that port (a translation answered
  and not yet retired),
* the fill for the request is a fault (see `Fill format`_).

A write request that finds its page cached without write permission
(``perm[1]`` = 0) is treated as a miss with ``host_miss_write`` = 1, and the
fill then rewrites that entry.

Latency
~~~~~~~

A hit without contention is launched by edge 7 after its request transfers.
The limit is 8. A fault decided at the directory search or at issue takes the
same time. "Without contention" means that the port has no other request
queued, no other port requests the same bank, no invalidation or fill holds
the bank, no fill answer waits for the port and the miss table has room.

Under contention no bound is given, because a request can wait behind
sweeps, which run back to back when several are queued. A request is always
answered once the host answers its misses. If the host stops answering
misses, every port stops, hits included, once the miss table cannot take a
miss for every lookup in flight, which can be with 13 misses outstanding. The
host must not wait for further misses before it sends a fill.

Descriptors and retire
~~~~~~~~~~~~~~~~~~~~~~

A translation (hit or fill answer that is not a fault) allocates a descriptor
for its port and slot. The descriptor lives until the DMA engine retires the
slot on ``dmaP_ret_valid`` and ``dmaP_ret_slot``. A fault allocates no
descriptor and must not be retired.

Rules for the DMA engine:

* It must not send a request on a slot whose previous request is not yet
  answered. It can send one on a slot that holds a descriptor, and that
  request is answered with a fault that leaves the descriptor as it is.
* It can retire a slot from the edge at which it samples the translation's
  response onward, and must never retire a slot whose request is not yet
  answered.
* One retire a cycle a port is taken. A retire of a slot with no descriptor is
  ignored and counted in STRAY_RETIRES.

Miss and fill
-------------

Miss port
~~~~~~~~~

A lookup that misses takes an entry of the 32-entry miss table and is sent on
the miss port. ``host_miss_valid`` is registered and stays 1 with a stable
payload until the host takes the miss. Misses are sent in the order in which
they were allocated. A tag is outstanding from the edge at which its miss
transfers until the edge at which its fill is taken, and it is not sent
again while it is outstanding.

Misses are not merged. Two lookups of the same page (on one port or on two)
that both miss send two misses with different tags, and each is answered by
its own fill.

Fill format
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [4:0]
     - Tag of the miss being answered
   * - [7:5]
     - Reserved, 0
   * - [8]
     - Fault
   * - [9]
     - Size, 1 for a 2 MB page and 0 for a 4 KB page
   * - [11:10]
     - Permission, bit 11 write and bit 10 read
   * - [15:12]
     - Attributes, stored with the entry and not returned to the DMA engine
   * - [55:16]
     - PPN[39:0], which is PA[51:12]. PPN[8:0] is ignored for a 2 MB page.
   * - [127:56]
     - Reserved, 0

A fill with the fault bit set, or with a permission of 00, is a fault fill.
It is answered with a fault and is never cached.

Fill handling
~~~~~~~~~~~~~

The host must send exactly one fill for each miss, and can take any time to
do it. A fill whose tag is not outstanding is taken, ignored and counted in
STRAY_FILLS.

A fill answers its request on the requesting port with ``dmaP_rsp_hit`` = 0.
The answer is launched no later than edge 13 after the later of the fill's
transfer and the launch of the port's previous fill answer,
whatever traffic the port carries, because the port leaves one issue cycle
empty for it. ``host_fill_ready`` is never 0 for more than 16 cycles in a row
outside a core reset.

A fill that is neither a fault nor stale is written into its bank, unless it
is taken while an invalidation is active (see `Counting`_). The fill command
register waits for an active invalidation, and a fill taken while it still
holds an earlier fill is answered but not written, because holding the new
fill would keep ``host_fill_ready`` at 0 for the whole sweep. Whether a fill
taken while an invalidation is active is written is therefore free. A fill
that is written goes to
the way that already holds the same page (same context and page, either
size), else to an invalid way, else to the least recently used way of the
set. No two ways of a set ever match one address. A cached page is evicted
only by a fill of another page into the same set and bank while both ways
are valid.

A request transferred at least 16 cycles after a fill that is written, with
no invalidation outstanding at any time from the fill to the request and no
other fill for that bank taken in the 16 cycles before the fill or at any
time since, hits
the filled page, unless it is a write and the fill was read-only. Before
that, the request can either hit or miss again.

A stale fill (see `Counting`_) still answers its request, but is not
written into its bank.

Invalidation and completion
---------------------------

Invalidation port
~~~~~~~~~~~~~~~~~

An invalidation is outstanding from the edge at which it transfers until the
edge that launches its completion. Up to eight can be outstanding.
``host_inv_ready`` is never 1 while eight are outstanding, and is 1 again no
later than 2 cycles after fewer than eight are outstanding. It is also 0 for
one cycle after every transfer.

With ``host_inv_range`` = 0, the invalidation covers every page of the PASID.
With ``host_inv_range`` = 1, it covers the N = ``host_inv_pages`` + 1 pages
from ``host_inv_vpn`` upward (1 to 1024 pages). A range must not pass the
last VPN (``host_inv_vpn`` + ``host_inv_pages`` at most 0xFFFFFFFFF). A 2 MB
translation is covered when its 2 MB region overlaps the range.

The block finds the context of the PASID in the directory (valid entries,
enabled or not). Then:

* With no valid entry for the PASID, the invalidation needs no bank access
  and no scan.
* If the entry's LARGE bit is 1 at acceptance, the range is first widened to
  whole 2 MB regions. Its first page V is then a multiple of 512, and N is
  the widened page count.
* A range costs C = ceil(((V mod 4) + N) / 4) bank cycles, V being its first
  page, since four consecutive pages are probed a cycle over the four banks.
  When C exceeds 256, the invalidation is swept like a PASID-wide one.
* A sweep holds all four banks for 256 cycles. In both cases every port's
  descriptors are scanned in 128 cycles.

Bank work and scans of successive invalidations are done one after another,
in arrival order. Sweeps and probes take a bank ahead of fills, and fills
ahead of lookups.

Completion
~~~~~~~~~~

``host_cmp_valid`` pulses once for every accepted invalidation, in acceptance
order, with its ``host_cmp_id``. An invalidation completes once its sweep or
probe and its scan are done, no descriptor or miss counted against it remains,
and every older invalidation has completed.

With nothing in flight and no other invalidation outstanding, the completion
is launched within these bounds from the acceptance edge:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Invalidation
     - Bound (cycles)
   * - No valid directory entry for the PASID
     - 8
   * - PASID-wide, or a range swept
     - 264
   * - Range probed in C cycles
     - max(C, 128) + 8

Completions that the testbench must check:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Rule
   * - Order
     - One completion per accepted invalidation, in acceptance order, with
       its id. None for an invalidation accepted before a core reset.
   * - Open at acceptance
     - At the completion edge of invalidation I, no translation that I
       covers is still open (answered and not retired) if it was launched at
       or before I's acceptance edge. A retire that transfers at the
       completion edge counts as open at it.
   * - Stale fills
     - The same holds for a fill answer to a miss that transferred at or
       before I's acceptance edge.
   * - Old data
     - The same holds for a translation that returns a mapping the host had
       replaced before sending I. The host is assumed to change its page
       table before it sends an invalidation. A fill for a miss sent before
       I can return either the old mapping or the new one.
   * - After completion
     - No response launched after I's completion edge returns a mapping that
       the host replaced before sending I.
   * - Progress
     - I completes no later than 16 cycles after the latest of these
       events:

       * the end of its bound from the table above, counted from its
         acceptance and extended by the bound of every older invalidation
         still outstanding,
       * the retire of the last translation that I covers after widening and
         that was open at acceptance or answered after it,
       * the answer to the last request of I's PASID that was waiting at
         acceptance or arrived after it,
       * the completion of the invalidation before it.

The block can count more than the checks above require (it counts widened
ranges and every matching descriptor allocated while an invalidation is
active), so a completion can come later than the retire checks above
demand, but never after the progress bound.

Counting
~~~~~~~~

The testbench does not see the counts, but their rules decide the cases in
`Where requests meet`_.

An invalidation is active from its acceptance until its sweep or probe and
the lookups already in the bank pipelines behind it have drained. It is
scanning until its scan's last count update.

* A descriptor is counted against at most one invalidation, the oldest
  matching one that is still active or scanning. It is counted when the scan
  finds it, or at its allocation while a matching invalidation is active.
* At acceptance, every miss of the context whose fill has not been taken is
  marked stale and counted, unless an older invalidation already counts it.
  Misses are compared with the range widened to 2 MB regions, whatever LARGE
  says, because a miss's page size is known only at its fill.
* A miss allocated while a matching invalidation is active is marked stale
  and counted against the oldest such invalidation, like a miss that was
  outstanding at acceptance. Its count passes to the descriptor that its fill
  allocates.
* A miss whose fill has already been taken is marked stale, which drops its
  bank write, but is not counted. Its descriptor is counted instead.
* A counted miss passes its count to the descriptor that its fill allocates.
  A fault fill allocates no descriptor and releases the count when it is
  taken.
* A fill's descriptor is allocated at the edge at which the fill is taken,
  not when its answer leaves.
* A retire releases the count of its descriptor, including a retire that
  falls between the scan's read of the slot and its count update.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Figure (bench)
     - Limit
     - Conditions
   * - ``hit_latency_cycles``
     - as under `Latency`_
     - A hit without contention, counted as in `Conventions`_
   * - ``distinct_per_kcycle``
     - at least 4,000
     - Translations answered per 1,000 cycles over the four ports, with the
       ports on pairwise distinct banks in every cycle, every request a hit,
       valid held at 1, every translation retired within 100 cycles, no
       invalidation and no fill. Measured after the first response.
   * - ``uniform_per_kcycle``
     - at least 2,500
     - Translations answered per 1,000 cycles over the four ports, with
       valid held at 1, VA[13:12] drawn uniformly and independently for
       every request, at most 2% of requests missing, ``host_miss_ready``
       held at 1, every fill presented 100 cycles after its miss transfers,
       every translation retired within 100 cycles and no invalidation.
       Measured over at least 10,000 cycles after 1,000 cycles of warm-up.
   * - ``sweep_cycles``
     - the PASID-wide bound under `Completion`_
     - From the ``host_inv_valid`` transfer of a PASID-wide invalidation of
       a valid context to the launch of its ``host_cmp_valid``, with nothing
       in flight and no other invalidation outstanding

Registers
---------

Access rules
~~~~~~~~~~~~

The slave decodes ``ahb_haddr[11:0]`` and accepts word accesses only.
Registers on the ``hclk`` side (ID, STATUS) answer with no wait state.
Core-side registers (CONTROL, the counters and the directory) are reached
through a handshake between the clocks, so the slave inserts wait states. A
core-side access completes within 12 ``hclk`` cycles, counted from the
``hclk`` edge that samples its address phase to the edge that ends its data
phase, with both clocks at their rated frequencies.

An access ends with the two-cycle ERROR response, and has no effect, when:

* ``ahb_hsize`` is not 010, or ``ahb_haddr[1:0]`` is not 00,
* the offset is not in the map, or names DIR[i] with i at or above CONTEXTS,
* it is a core-side access while the core domain is in reset (STATUS bit 0
  is 1),
* it is a directory write that is refused (see `Directory rules`_).

Writes to read-only registers and read-only fields are ignored and answered
OKAY. Reserved bits read 0.

A core-side write takes effect at one ``clk_core`` edge during its data phase.
A read returns the state at one ``clk_core`` edge during its data phase.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 10 48

   * - Offset
     - Name
     - Access
     - Side
     - Contents
   * - 0x000
     - ID
     - RO
     - hclk
     - [31:16] 0x5247, [15:8] 0x01 (revision), [7:0] CONTEXTS
   * - 0x004
     - STATUS
     - RO
     - hclk
     - [0] the core domain is in reset
   * - 0x008
     - CONTROL
     - RW
     - core
     - [0] COUNT_EN, reset 1. [1] CLEAR, writing 1 clears every counter,
       reads 0.
   * - 0x040
     - HITS
     - RO
     - core
     - Responses with ``dmaP_rsp_hit`` = 1
   * - 0x044
     - MISSES
     - RO
     - core
     - Misses transferred on the miss port
   * - 0x048
     - FAULTS
     - RO
     - core
     - Fault responses, whatever the cause
   * - 0x04C
     - FILLS
     - RO
     - core
     - Fills taken for an outstanding tag
   * - 0x050
     - STRAY_RETIRES
     - RO
     - core
     - Retires of slots with no descriptor
   * - 0x054
     - STRAY_FILLS
     - RO
     - core
     - Fills taken for a tag that was not outstanding
   * - 0x058
     - INVALIDATIONS
     - RO
     - core
     - Completions sent
   * - 0x05C
     - REFUSED
     - RO
     - core
     - Directory writes refused under `Directory rules`_
   * - 0x100 + 4i
     - DIR[i]
     - RW
     - core
     - Directory entry i, for i below CONTEXTS

Counters are 32 bits wide, count while COUNT_EN is 1, and wrap. Each
counter adds the events of all four DMA ports. A counter read whose address
phase is at least 8 ``clk_core`` cycles after an event includes it.

DIR[i] fields:

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 16 50

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [19:0]
     - PASID
     - RW
     - undefined
     - PASID held by context i
   * - [24]
     - VALID
     - RW
     - 0
     - The entry holds a PASID. Invalidations find valid entries.
   * - [25]
     - ENABLE
     - RW
     - 0
     - Lookups find the entry
   * - [26]
     - CLEAN
     - RO
     - 1
     - The context holds no cached translation and no descriptor
   * - [27]
     - LARGE
     - RO
     - 0
     - The context can hold 2 MB entries

CONTEXTS is 48 in this build. The context ID of entry i is i.

Directory rules
~~~~~~~~~~~~~~~

A directory write is refused with ERROR, leaves the entry unchanged and is
counted in REFUSED when:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Refused write
     - Reason
   * - Sets VALID with a PASID that another valid entry holds
     - A search must never match two entries
   * - Changes the PASID of, or clears VALID in, a valid entry with CLEAN at 0
     - The banks can still hold the old PASID's translations under this
       context
   * - Sets ENABLE with VALID at 0
     - Lookups would find an entry that invalidations cannot

Every other write is taken as written. Setting ENABLE clears CLEAN. CLEAN is
set, and LARGE cleared, at the edge after the completion edge of a PASID-wide
invalidation of the entry, if the entry was disabled from that invalidation's
acceptance edge up to and including its completion edge. LARGE is set by
every 2 MB fill of the context that is not a fault, whether it is written or
not, no later than the edge that launches its answer. A range invalidation
accepted from then on is widened, and one accepted earlier finds the fill's
miss still outstanding and makes it stale.

To re-point a context to another PASID, you clear ENABLE, have the host send a
PASID-wide invalidation of the old PASID, wait for its completion and for
CLEAN, and then write the new PASID. From the edge at which a write that
changes an entry's PASID or clears its VALID takes effect, every outstanding
invalidation that found the entry matches nothing in that context. It clears
no bank entry, counts no descriptor or miss and sets no flag of the entry, so
the new PASID's translations never hold it up.

Disabling an entry stops lookups at once. Requests already queued for the
context are marked at the disable and answered with a fault when they issue,
even if the entry has been enabled again by then. Invalidations still find
a disabled entry until VALID is cleared.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. Each end of the handshake between
the clocks is reset by either reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - ``rst_core_n`` alone
     - ``hresetn`` alone
   * - Cleared
     - Directory (VALID 0, ENABLE 0, CLEAN 1, LARGE 0), cached entries,
       descriptors, miss table, invalidation queue and counts, counters,
       CONTROL
     - AHB-Lite slave and the ``hclk`` end of the handshake. Directory,
       CONTROL and counters keep their values.
   * - Ports while asserted
     - ``dmaP_req_ready``, ``dmaP_rsp_valid``, ``host_miss_valid``,
       ``host_fill_ready``, ``host_inv_ready`` and ``host_cmp_valid`` are 0,
       forced as soon as the pin falls, so nothing transfers at the edge
       after it falls. Retires are ignored.
     - ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0. Translation,
       misses, fills and invalidations go on undisturbed.
   * - Lost work
     - Requests not yet answered are never answered. Misses are dropped and
       the host must not fill them. Invalidations are dropped without
       completion. Retires of slots answered before the reset count as stray.
     - An access in progress is abandoned. A write that was crossing to
       the core may or may not take effect. No access is replayed.
   * - End
     - The core logic leaves reset at the second ``clk_core`` edge after the
       pin rises. ``dmaP_req_ready``, ``host_fill_ready`` and
       ``host_inv_ready`` are 1 again within 4 edges after it rises. The
       ``hclk`` side sees the core in reset (STATUS bit 0) within 3
       ``hclk`` edges after the pin falls and out of reset within 6 after it
       rises.
     - The slave leaves reset at the second ``hclk`` edge after the pin
       rises. The master must keep ``ahb_htrans`` at IDLE until then, and
       the first transfer can start in the next cycle.

Each reset pin must be held low for at least 16 rising edges of
``clk_core`` and 16 of ``hclk``, with both clocks running. That is 32 ns in
functional operation and 160 ns in scan shift. The length covers both
synchronizers, the other domain's synchronized copy of the reset, and the
pipelines and handshakes that the reset clears.

A core-side access in progress when ``rst_core_n`` falls ends with OKAY or
ERROR and never hangs. After the core reset the directory is empty, so you
reload it before any request can hit.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Request and retire of the same slot on one port at one edge
     - The retire takes effect first. The request is not a fault on account
       of the retired descriptor.
   * - Two requests with the same slot ID on different ports
     - Independent. Slots belong to their port.
   * - Two ports, or two slots, missing on the same page
     - Two misses and two fills. Each answers its own request. The second
       fill written takes the way of the first, so the set holds the page
       once, with the second fill's permission.
   * - A read and a write miss on the same page
     - As above. The way keeps the fill written last, so a later write can
       miss again if that fill was read-only.
   * - Lookup and fill on the same set and bank
     - The fill takes the bank for two consecutive cycles, which no lookup,
       sweep or probe splits. A lookup before the write misses and sends its
       own miss. A lookup after it sees the written way.
   * - A fill and a sweep on the same set
     - The sweep takes the bank first and the fill waits. A fill of the
       swept context whose miss entry was live at acceptance is stale and
       never written. A fill of the context written before the sweep reaches
       the set is cleared by the sweep. A fill of another context is
       never cleared by the sweep, but whether it is written at all is free
       (see `Fill handling`_).
   * - A directory write and a lookup of that PASID at the same edge
     - A search at the edge at which the write takes effect sees the old
       entry. At the ports, a request transferred after the write's OKAY sees
       the new entry, and a request answered before the write's data phase
       began saw the old one. For a request in between, the order is free.
   * - A disabled context with requests queued
     - Each queued request is answered with a fault when it issues. Lookups
       that issued before the disable are answered normally, and their
       descriptors are tracked.
   * - An invalidation accepted at the edge at which a miss is allocated
     - The miss counts as outstanding at acceptance. It is stale and counted.
       At the ports, a miss that transfers after the acceptance edge may or
       may not be stale.
   * - A miss allocated while a matching invalidation is active
     - The miss is stale and counted, and its fill is never cached. Without this, a
       lookup issued just before a disable could miss after the
       acceptance and cache its fill behind the sweep, and the context would
       be marked clean while it holds an entry.
   * - A fill whose descriptor is pending when an invalidation arrives
     - The pending descriptor is compared like one in the descriptor memory.
       It is counted once, as a descriptor, and its miss is marked stale but
       not counted. The answer is covered by the "Stale fills" check.
   * - A fill for a port whose previous fill answer has not been launched
     - Taken. It waits in the block, with ``host_fill_ready`` at 0 for every
       port, until that answer is launched.
   * - A retire during a scan
     - The descriptor's count is released exactly once, whether the retire
       falls before the scan reads the slot, after the count update, or
       between the two. The invalidation does not wait for it.
   * - A descriptor matching two invalidations, read by the younger one's
       scan just as the older one's last counted descriptor retires
     - The descriptor is counted against the older invalidation only while
       that one is active or scanning. Otherwise it is counted against the
       younger, so neither completes while it is open.
   * - Two invalidations over the same page
     - A descriptor is counted against the older one while that one is
       active or scanning, else against the younger. A miss is counted by
       the first that finds it. The younger completes after the older.
   * - An invalidation of a PASID with no valid entry
     - Completes within its bound, in arrival order, without a sweep.
   * - A ninth invalidation
     - Not taken while eight are outstanding.
   * - Fills for tags with no outstanding miss
     - Taken, ignored and counted in STRAY_FILLS. A second fill for a tag
       is stray.
   * - A fault fill for a counted miss
     - Answered with a fault, never cached, no descriptor. The miss's count
       is released when the fill is taken.
   * - A 2 MB fill outstanding across a one-page range invalidation
     - The miss is compared with the range widened to 2 MB regions, so it is
       stale. Its answer is covered and never cached.
   * - A completion and an enable of that entry at the same edge
     - CLEAN stays 0. It is set only if ENABLE was 0 from the acceptance
       edge up to and including the completion edge.
   * - A directory write that changes the PASID of an entry, or clears its
       VALID, while an invalidation that found the entry is outstanding
     - The write is taken if CLEAN is 1. A search at the edge at which it
       takes effect, or before, finds the old PASID. From that edge the
       invalidation matches nothing in the context and completes within the
       progress bound under `Completion`_, whatever the new PASID holds.
   * - An AHB-Lite access while the core is in reset
     - ID and STATUS answer OKAY. Every core-side register answers ERROR.
   * - A counter event less than 8 cycles before the edge at which a CONTROL
       write takes effect, or at that edge
     - The write may or may not act on it.
