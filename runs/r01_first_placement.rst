r01: first placement of the full RTL
=====================================

The first run of the whole RTL through synthesis, floorplan, power grid,
taps, scan replacement and placement. It used the RTL of commit 7720074
(CONTEXTS 48, all units present) with the flow scripts as they stood before
they were first committed in 99b0a37, so it cannot be repeated exactly.

Size
----

Synthesis gave 101,788 cells, 17,830 of them flops, with about 4,900 BUFx2
and 7,900 INVx1 cells. The plan had estimated 57,200, and the requirement
names about 50,000. CONTEXTS was already at the bottom of its range (48), so
the planned size is corrected instead, with the reasons taken from the RTL
writers' per-unit counts:

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Synthesized (unit alone)
   * - Miss table and fill
     - 6,000
     - 18,130
   * - In-flight tracking (four ports)
     - 7,700
     - 25,668
   * - Invalidation sequencer
     - 2,500
     - 5,940
   * - Four banks
     - 13,000
     - 15,920
   * - Directory at 48 contexts
     - 11,500
     - about 10,300

The tracking units carry the counting rules that the protocol models
require: every allocation is compared with all eight invalidations' ranges,
every accepted invalidation with all 32 miss entries, and each descriptor
slot keeps its invalidation index in flops. The plan assumed about one logic
cell per flop there, and the rules need about three.

Timing
------

::

   timing: func at SS, setup WNS -259.8 ps, TNS -67177.2 ps, hold WNS 20.5 ps (ideal clocks)
   timing: shift at SS, setup WNS 837.9 ps, TNS 0.0 ps, hold WNS 20.5 ps (ideal clocks)

All of the 200 worst endpoints lay on one path: the invalidation
sequencer's input register drove the fifth directory search (a mux of the
PASID, 48 compares and the OR of the match), and the found flag, context and
LARGE then fanned out to the queue entry, the range arithmetic, the bank
command, the scan registers and the acceptance registers in the same cycle.

Fix
---

The sequencer registers the directory answer and writes its queue entry one
cycle later (commit 92c22fb). The PASID-wide sweep grows from 262 to 263
cycles, against a bound of 264. The same commit registers the head of the
miss table's send order, duplicates the tracker's hit flag in the response
port and gives the handshake ports a reset copy of their own, for the next
three groups of paths.
