redgum_iotlb design review
==========================

The plan was reviewed against the requirements before any design work. Each
fault that a reviewer could show with a concrete case is listed below with its
severity, the fix now in the specification (or the reason for none), and the
test or run that covers it. A second review of the plan added six cases
(S1 to S6), two more cases were found while the interface was written
(D1 and D2), the first routed runs added four (R13 to R16), the review of the
signed-off run r20 added six (H1 to H6), and two defects were found in the
frozen RTL (F1 and F2). Bench runs are named by their plusargs, and
"protocol model" means the Murphi models of the invalidation protocol.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A miss of PASID P is outstanding when a PASID-wide invalidation of P
       is accepted. The sweep and scan finish with a count of zero and the
       completion leaves. The fill then answers with the old PA, and nothing
       counts its descriptor.
     - Serious
     - A miss entry lives until its fill is written or dropped. Matching
       miss entries are counted at acceptance and pass the count to the
       descriptor. A fill's descriptor is allocated when the fill is taken.
     - Protocol model, ``+test=invalidate`` (fill returned after the sweep)
   * - R2
     - Invalidation A waits for one slow descriptor. B, on the same page, is
       accepted. A lookup allocated after B's scan passed its slot is charged
       to A, which is no longer active, so it is not counted, and B completes
       while the descriptor is in use.
     - Serious
     - Count at allocation whenever any matching invalidation is active,
       against the oldest matching one still active or scanning.
     - Protocol model, ``+test=invalidate``
   * - R3
     - A context with no 2 MB entries yet has a one-page range invalidated.
       A miss on another 4 KB page of the same 2 MB region is not made
       stale, and its 2 MB fill is answered and cached.
     - Serious
     - Miss entries are compared with the range widened to 2 MB regions,
       whatever the context's LARGE flag.
     - ``+test=invalidate``
   * - R4
     - One queue a port caps uniform traffic near 2.62 a cycle by
       head-of-line blocking. Fills and the miss credit pull it below 2.5.
     - Serious
     - Each port offers its two oldest entries (one more pipeline stage,
       latency 7). The miss table has 32 entries. The sustained figure is
       stated at 2% misses and 100-cycle fills.
     - Throughput model (``make -C model throughput``, 2,920 per 1,000 cycles), ``+test=workload`` (2,920 in run r02)
       (``uniform_per_kcycle``)
   * - R5
     - Port 0 streams hits while its own miss is filled. The pipeline has
       no stall and the response no ready, so the answer waits as long as
       the stream lasts and blocks the fill port for the other ports.
     - Serious
     - The port leaves one issue cycle empty while an answer waits, which
       bounds the wait. Each port has its own answer buffer.
     - ``+test=errors``
   * - R6
     - Software moves a PASID from entry 1 to entry 2 while entry 1 stays
       valid. Both match, the one-hot code reads context 3, and another
       PASID's context is swept or hit.
     - Serious
     - A write that makes a PASID valid twice is refused, and so is
       re-pointing a valid entry that is not clean. A fifth search port
       serves these checks and the invalidation sequencer.
     - ``+test=directory``
   * - R7
     - With each toggle reset only in its own domain, a core reset during a
       directory load loses the load, and a core reset with nothing pending
       replays the previous load after release.
     - Serious
     - Both ends of every handshake are reset by either reset, synchronized
       in. Core-side registers answer ERROR while the core is in reset.
     - ``+test=resets``
   * - R8
     - A read walk caches a read-only entry. A later write to that page
       hits and gets a write fault that the host never decided, or a dirty
       bit is never set.
     - Serious
     - The host grants write only on a write walk. A write hitting an entry
       without write permission is a miss with ``host_miss_write`` set.
     - ``+test=errors``
   * - R9
     - A 60 ps macro clock lead at SS shrinks to about 32 ps at FF, against
       about 77 ps of macro input hold.
     - Minor
     - The macro branch keeps at least 45 ps at FF, and hold cells for the
       rest are budgeted in the bank channels.
     - Hold at FF and the macro lead of the insertion check, runs r08 to r10
       and r20 (lead 29.4 ps in r08 and 24.9 ps in r09 against 45 ps; 48.8
       ps in r20, with the macros' input hold at FF +42.3 ps)
   * - R10
     - Valid and LRU flops with their decoders, and the drain flags, were
       underestimated. The total is near 57,000 cells, above 50,000 even at
       48 contexts.
     - Minor
     - The estimate is corrected. Trial synthesis sets CONTEXTS, and the
       planned size is corrected with its reason if still off.
     - Runs r01 and r02 (99,586 cells at CONTEXTS 48; planned size corrected to about 100,000)
   * - R11
     - The power virus as first written cannot run, because a sweep holds
       every tag macro and no lookup shares a bank cycle with it.
     - Minor
     - The virus alternates sweeps with 256 cycles of full traffic, and its
       window covers the higher-power of a whole period and the traffic
       phase.
     - ``+test=virus`` and the power report of every routed run from r08
   * - R12
     - Smaller cases: a request on a slot still in flight, a retire of a
       slot not in flight, fault fills, a request at the edge of a reset,
       and a retire between a scan's read and its count update.
     - Minor
     - A fault that leaves the descriptor alone, an ignored and counted
       retire, fault fills never cached, ready forced low by the reset, and
       a scan update cancelled by the retire.
     - ``+test=errors``, protocol model (retire during a scan)

Considered and kept
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Reason
   * - The locked size is the corrected 100,000 cells, and sign-off allows
       synthesis 1.5 times that.
     - Synthesis settings alone move the count by half. The size target is
       the project's own count at trial synthesis.
   * - Insertion delay and the SLVT share stay out of the locked limits.
     - Sign-off's latency figure leaves out the macros' clock pins. The
       project's own script measures both over every register and macro and
       fails the sign-off build over the limit.
   * - The PASID-wide sweep is bound at 264 cycles port to port.
     - 256 cycles of bank access plus at most 8 cycles of entry and exit. A
       sweep port to port in 256 cycles is not possible with one compare
       stage after the read.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A fill is taken while no invalidation matches, and its miss entry
       waits for the bank write behind another context's sweep. An
       invalidation of its PASID then counts the live miss and the
       descriptor, or the miss alone after the slot has retired. Its count
       never reaches zero and every later completion blocks.
     - Serious
     - Once the fill is taken, only the descriptor is counted. The miss
       entry is still made stale, to drop its bank write.
     - ``+test=invalidate``, protocol model
   * - S2
     - Software disables entry 3 and clears VALID while slot 9 still uses
       its translation. The invalidation then finds no entry and completes
       at once, and a new PASID loaded into entry 3 hits the old entries.
     - Serious
     - Clearing VALID in an entry that is not CLEAN is refused with ERROR.
     - ``+test=directory``
   * - S3
     - A sweep ends while one old descriptor delays completion. A new fill
       is cached under the context, software disables it, the old
       descriptor retires and the entry is marked clean with the fill
       still cached. A re-pointed PASID hits it. A lookup queued at the
       disable does the same.
     - Serious
     - CLEAN is set only if the entry was disabled from acceptance to
       completion. A queued lookup checks ENABLE again when it issues and
       is answered with a fault.
     - ``+test=directory``
   * - S4
     - Invalidation A has scanned and waits for D0. B's scan reads D1,
       which matches both and is charged to A. D0 retires and A completes
       before D1's count lands, so B completes while D1 is in use.
     - Serious
     - A descriptor is counted against the oldest matching invalidation
       that is still active or scanning. Such an invalidation cannot
       complete before the update, because its scan ends after its last
       update.
     - ``+test=invalidate``, protocol model
   * - S5
     - A port hits every cycle, so its descriptor macro is written every
       cycle. A fill for that port needs the same write port at once, or a
       scan can miss it, or continuous hits block the fill.
     - Serious
     - A pending-descriptor register a port, loaded when the fill is taken,
       compared by scans and invalidations and written in the port's
       reserved empty cycle. A second fill for the port waits in the fill
       input register until then.
     - ``+test=invalidate``
   * - S6
     - A counted miss gets a fault fill. Whether the fault allocates a
       descriptor, or is retired, every choice left open either hangs the
       count or frees a translation still in use.
     - Serious
     - A fault answer allocates no descriptor and is never retired. A
       counted miss releases its count when its fault fill is taken.
     - ``+test=invalidate``, protocol model

Found while writing the interface
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A lookup of context 3 issues, then software disables entry 3 and a
       PASID-wide invalidation is accepted before the lookup reaches its
       compare. The lookup misses after acceptance, so its miss is not
       stale, and the fill is written behind the sweep. The invalidation
       completes with the entry disabled throughout, so it is marked clean
       while it holds that entry.
     - Serious
     - A miss allocated while a matching invalidation is active is stale,
       so its fill answers but is never cached, and it is counted against
       that invalidation, so the completion waits for its descriptor's
       retire. The protocol model found that leaving it uncounted lets the
       context be marked clean with the descriptor open.
     - ``+test=directory`` (D1 case), protocol models (switch FLAW_ACTIVE_MISS_UNCOUNTED)
   * - D2
     - A lookup of context 3 waits in its issue queue behind the miss
       credit. Software disables entry 3, a PASID-wide invalidation of it
       completes and marks it clean, and entry 3 is given another PASID and
       enabled again. The lookup then issues, finds ENABLE set, and caches
       the old PASID's translation under the new PASID's context.
     - Serious
     - A disable marks every lookup already queued for the context, and a
       marked lookup is answered with a fault when it issues. Found by the
       protocol models (the issue-time check alone gives a counterexample).
       In the RTL, the directory reports each falling ENABLE and every
       request port marks its queued lookups of that context.
     - Protocol models; ``+test=directory`` (case D2). The run prints
       whether the sweep completed with the lookup still queued, which is
       the failing order

Review of the first routed runs
-------------------------------

Runs r08 and r09 were reviewed against the sign-off results. Each finding
below names the run that showed it and the run that covers its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - The plan kept the central channel's tracks free of straps, so the
       grid had no M6 there and M7 had no way down. The channel's cells drew
       their current sideways through 0.12 um M5 straps over half the
       channel's height. Run r09 gave 5.30% on VDD and 5.48% on VSS against
       2.4% at the virus load, worst in the channel at (57.6, 137.4) um, with
       the west band next.
     - Serious
     - The channel is fed like any other area. Its M6 straps are sized from
       a count of the channel's horizontal tracks against the bits that cross
       it, and the M5, M7, M8 and M9 straps are sized for the measured current
       (see the specification, Power grid).
     - Sign-off's ir check on runs r10, r17 and r20
   * - R14
     - The latest clk_core port register (invalidation input VPN, bit 5) sat
       behind a copied clock gate, so it arrived 68.8 ps (SS), 68.2 ps (TT)
       and 71.3 ps (FF) after the port registers' mean, against 55.6 ps
       (run r09).
     - Serious
     - The port registers and the gate copies that serve only them take one
       tree of their own, fed from the clock root.
     - Sign-off's port skew item at every corner, runs r10, r17 and r20
   * - R15
     - Runs r08 and r09 drove clk_core with a BUFx12f, against the BUFx2 of
       the limits. With the BUFx2, r09's tree reaches 393.8 ps at SS against
       350 ps, where it gave 339.5 ps with the BUFx12f (own check, extracted).
     - Serious
     - The tree's root buffer stands at the port, so the BUFx2 sees one
       short net and one input, and the ECO's route puts the tree's inner
       nets on M6 and M7 (run r19).
     - The insertion delay check at SS and FF on runs r10, r17 and r20; it
       failed at SS through r17 (380.4 ps) and passes in r20 (348.2 ps at
       SS, 259.2 ps at FF)
   * - R16
     - Sign-off adds each macro's specification figure to its own Liberty
       power, so the virus window carries 78.6 mW of macros where the
       specification's figures sum to 38 mW (8 x 4.0 + 4 x 1.5).
     - Minor
     - The limit is kept, since it errs on the side of load. Run records
       state the macro share as both parts and never call 78.6 mW the
       specification's figure.
     - The power report's macro share, runs r10, r17 and r20

Review of the signed-off run r20
--------------------------------

Run r20 was reviewed against the hand-off, and its database was rebuilt from
an empty build folder on a machine of the project's kind. Each finding is
listed with its fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The rebuild repeated run r14 up to the detailed route (2 h 05 min,
       router peak 47.4 GB), and the ECO stage's route of every net was then
       killed by the out-of-memory killer at 49.0 GB, 35 min into its first
       pass. Run r19 had passed the same route at 47.45 GB.
     - Serious
     - The router keeps every finished window's search grid until its batch,
       a quarter of the die, is committed; the thread count and the decaps
       do not move it. The flow routes in windows of 14 routing cells
       instead of 7 (``flow/router.tcl``), every stage runs under GNU time,
       and ``check-memory`` fails a stage over 36 GiB.
     - Run r21's comparison of first passes, and the per-stage peaks of
       runs r22 and r23 from an empty build folder (highest 26.08 GiB)
   * - H2
     - ``make views`` wrote no switching activity, and the IR maps at 1.25
       times load existed only as pictures.
     - Serious
     - ``make views`` writes the virus window's activity on the final netlist
       (SAIF) and OpenROAD's own static IR drop map at 1.25 times load for
       VDD and VSS (CSV), and reads both back.
     - The read-back of ``make views`` in run r23, and the cases
       ``activity_truncated`` and ``ir_missing_column``
   * - H3
     - ``eco_drc`` read a missing router report as zero violations.
     - Minor
     - A missing report fails the stage (``router_violations``).
     - The case ``router_report_missing``
   * - H4
     - ``eco_drc`` blocked and routed a listed net whatever it had become
       after a change upstream.
     - Minor
     - The stage fails unless each listed net has a shape on the listed
       layer inside the listed box (``check_marker``).
     - ``tests/eco_drc/run.sh`` on run r19's database (a moved box, another
       layer and another net each fail), and the case ``marker_unrouted``
   * - H5
     - No release was signed off by name; r20's database was put together
       stage by stage.
     - Serious
     - Release 1.1 is named on the commit whose own ``make signoff`` from an
       empty build folder ends SIGNOFF PASS.
     - Covered for the layout, not for a named release: run r27's
       ``make signoff`` from an empty build folder ends SIGNOFF PASS at
       0f35989 (sign-off r27d), and ``--release`` on it at 2197fed; release
       1.1 (run r22) was never signed off, and no later release is named
   * - H6
     - With SS and FF loaded in one session the flow read hold at FF
       -1.29 ps, where sign-off, one corner at a time, read +1.3 ps.
     - Minor
     - The stage ``eco_report`` reads the finished route one corner and one
       mode per session.
     - The flow's and sign-off's figures side by side in run r23's record

Defects found in the frozen RTL
-------------------------------

Two defects of the frozen RTL broke interface rules under legal input. Both
were fixed at their cause, and each has a test in the directory run that
failed on the old RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - An enable of a disabled entry took effect exactly at the completion
       edge of a PASID-wide invalidation. The sequencer decided the clean
       mark from ENABLE before that edge, and the directory set CLEAN one
       edge later over the enable's clear. The entry could then take another
       PASID, which hit on the old PASID's cached translation.
     - Serious
     - The directory skips the clean mark on an entry whose ENABLE is 1.
     - ``+test=directory,enable_at_completion,repoint_under_range``
       (enable_at_completion: the completion on every edge of the enable's
       data phase)
   * - F2
     - An invalidation kept the context ID found at acceptance. After the
       context was re-pointed to another PASID, it counted that PASID's
       translations and waited for them without limit, and every later
       invalidation waited too. Its clean mark would also have landed on the
       new PASID's entry.
     - Serious
     - The directory reports each taken write that changes an entry's PASID
       or clears its VALID. The sequencer replaces that context with ID 127,
       which nothing holds, wherever an outstanding invalidation keeps it.
     - The same run (repoint_under_range: a range of the old PASID completes
       within its progress bound while the new PASID holds translations)
