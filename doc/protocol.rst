Invalidation protocol models
============================

redgum_iotlb completes a host invalidation only when no DMA engine still uses a translation that the invalidation covers. It does this by counting. Every descriptor that a DMA engine holds, and every miss whose fill is still to come, is charged to at most one outstanding invalidation, and a completion leaves in arrival order once the sweep or probe, the descriptor scan and the bank pipelines are done and the count is zero. Lookups, fills, sweeps, scans, allocation and retirement all read and write this state at different pipeline stages, so the rules are checked in two Murphi models before ``iotlb_inv_seq``, ``iotlb_inflight`` and the counting part of ``iotlb_miss`` are written.

The message model checks the protocol at the ports with every step atomic and in any order. The pipeline model checks the same rules cycle by cycle, with the read-to-update gaps of the real pipeline. A Python model checks the lookup throughput that the issue queues and bank arbiters give.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. The verifiers are compiled with ``-O2 -mcx16`` and run with four threads. Everything is built in ``build/model``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make model`` or ``make -C model``
     - Builds and runs both models with the specified rules. Fails if any property fails, if any cover is never reached, or if a verifier does not finish cleanly.
   * - ``make -C model -j4 flaws THREADS=1``
     - Turns each rule switch on in turn and requires a counterexample. Writes a summary of each trace to ``build/model/<model>_<switch>.trace``.
   * - ``make -C model throughput``
     - Runs the throughput model and checks its figures.

Each model has a list of ``FLAW_`` constants near its top. With all of them false the model has the rules of the specification. Setting one to true replaces one rule with the weaker form that a review or the model itself showed to fail. ``model/trace.py`` turns a rumur trace into one line of inputs and one line of changes for each step.

How the properties are checked
------------------------------

Each translation in the models carries a cover status that the block cannot see. When the host sends an invalidation, it changes its mapping first, so every copy of the old translation is marked as covered by that invalidation, wherever it is: in a bank, a pipeline stage, a miss entry, a waiting fill answer, the host's walk result or a DMA engine. When the invalidation completes, every copy it covers becomes stale. The properties then read as follows.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - No DMA engine holds a stale translation.
   * - Data
     - No bank entry, answer or waiting fill answer holds a stale translation. In the message model an answer also belongs to the PASID of its request.
   * - Order
     - Each completion is for the oldest invalidation that the host has outstanding.
   * - Deadlock
     - Every invalidation completes and every request is answered once the DMA engines retire what they hold and the host returns every fill. A descriptor exists only for a slot that is held or being answered.
   * - Counting
     - The count of each invalidation equals the descriptors and miss entries charged to it, and nothing is charged to a free queue entry.

A message that its receiver does not expect is an error: a response for a slot with no request, a translation answering a request on a slot still in flight, a fill for a tag with no miss, a miss for a tag already outstanding, a completion out of order.

The host walks a miss in the cycle it takes it. This is the worst case, because every invalidation sent afterwards then covers the fill.

Deadlock is checked differently in the two models. The message model uses rumur's liveness check (every state can reach one with no invalidation outstanding). In the pipeline model that check took over nine minutes after the search, beyond the five minutes a model may run. A rule there simulates up to 32 cycles from every reachable state, with the DMA engines retiring the lowest held slot each cycle, the host returning the first walked fill and walking new misses as 4 KB pages, and requires the block to empty. Livelock is caught too, because the block must empty within the bound. Only that one drain schedule is checked for progress.

The message model
-----------------

The message model holds the DMA engines, the host and an abstract block. Each message and each internal step of the block is one rule, and rules fire in any order.

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - DMA engine
     - Two slots, each idle, waiting, holding a translation, or holding one with a second request outstanding
   * - Lookup
     - Directory search and slot check at S1, issue with the disable mark and ENABLE check and miss credit, bank read, compare
   * - Directory
     - One entry with PASID, VALID, ENABLE and CLEAN. Loads, PASID changes, clearing VALID, enable and disable as AHB writes.
   * - Bank
     - One entry
   * - Descriptors
     - One a slot, valid and owner
   * - Miss table
     - Two entries, allocated, sent, filled (waiting for the bank write), with stale mark and owner
   * - Invalidation queue
     - Two entries with PASID-wide or page scope, found, active, swept, scanned, count, and the flag that the entry stayed disabled
   * - Host
     - Two PASIDs, two invalidation ids, walks that return a translation or a fault

It leaves out 2 MB pages and the range widening, which the pipeline model covers. The model has one page, so a page invalidation differs from a PASID-wide one only in that it never marks an entry clean. The sweep and the scan are each one atomic step, and "the bank pipelines have drained" means that no lookup sits between its bank read and its compare. There is one port, one directory entry and no reset. A DMA engine sends a stray retire only for an idle slot.

The pipeline model
------------------

The pipeline model is one synchronous rule per cycle. Its parameters are the port inputs of that cycle: a request, a retire, an invalidation (PASID-wide or one page) and a fill, in any combination. Every unit reads the state from the start of the cycle, so a bypass exists only where the model writes it.

.. list-table::
   :header-rows: 1

   * - Stage or table
     - In the model
   * - Issue queue
     - Two entries, both offered. A request enters at the edge at which it arrives, after a retire of the same slot in that cycle.
   * - Issue
     - The cycle of the bank read (S4 edge). No issue while the miss table has no free entry for every lookup in flight, or in the cycle reserved for a waiting fill answer.
   * - Compare (S5)
     - Hit or miss from the valid bit and entry read at issue
   * - Allocation (S6 edge)
     - A hit writes its descriptor and is counted if a matching invalidation is active. A miss takes a miss entry, marked stale and counted if a matching invalidation is active. The DMA engine receives the answer at this edge.
   * - Banks
     - Two banks of one set and one way, one page each, in one 2 MB region. A sweep or probe reads in one cycle and its valid-bit clear lands one edge later. A fill probes in one cycle and writes in the next.
   * - Descriptors
     - Two slots. Valid and owner are flops, page and size are the macro word, and a read in the cycle of a write returns the old word.
   * - Pending-descriptor register and fill-answer buffer
     - Loaded when a fill is accepted. Written into the macro and sent out in the reserved cycle. No fill is accepted while either is full.
   * - Miss table
     - Two entries, one miss sent a cycle
   * - Invalidation queue
     - Two entries. One sweep or probe and one scan at a time, oldest first. The scan reads one slot a cycle and updates the count in the next.

The pipeline model leaves out the following. S0, S1, S2 and S3 are folded into the issue queue and the issue cycle, and S7 into the allocation edge, so retires can come up to two cycles earlier than in the RTL. There is one port, so the crossbar and bank arbiters are not in it (the throughput model covers them). A PASID-wide sweep takes one cycle instead of 256 and a scan two slots instead of 128. The directory has one enabled PASID, and the message model covers directory writes. The only faults are fault fills. Write permission misses are not modeled. The host takes a miss at once and the block accepts an invalidation at once. When the scan reads a slot in the cycle a hit allocation writes it, the model takes the old word as matching nothing, which is the case that counts least.

Results
-------

Both models pass with every ``FLAW_`` switch false. The figures are from four threads on this project's build machine. A pipeline state takes 524 bits, half of them the start-of-cycle copy, which is undefined between cycles and so adds no states.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Check time
     - Compile time
   * - Messages
     - 2 slots, 2 miss entries, 2 invalidations, 2 PASIDs, 1 context, 1 page
     - 1,498,866
     - 10,171,422
     - 64 s (15 s search, the rest liveness)
     - 7 s
   * - Pipeline
     - 2 slots, 2 pages in 2 banks, 2 miss entries, 2 invalidations, 1 context
     - 1,180,230
     - 5,339,469
     - 89 s
     - 82 s

Pages, miss tags, invalidation ids and PASIDs are scalarsets, so the checker folds symmetric states. Slots are not, because the scan reads them in order. Every cover statement is reached, among them a lookup hitting an entry whose clear is still landing, a retire in the update cycle of its own slot, the scan reading the pending register, a count marked in the cycle of the fill passing to its descriptor, and an entry marked clean.

Rules the specification must carry
----------------------------------

Each rule below is one the models needed in order to pass. Where the design review already asked for the rule, the table names the review case whose weaker form fails. The rules marked new were found by the models.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
     - Switch
   * - At acceptance, a miss entry of the context whose fill has not been accepted is marked stale and counted. An entry whose fill has been accepted is marked stale only. Misses are compared with the range widened to 2 MB regions.
     - R1, R3, second review case 1
     - ``FLAW_R1``, ``FLAW_R3``, ``FLAW_FILLED_COUNT``
   * - A descriptor is charged to the oldest matching invalidation that is active or scanning, at allocation whenever any matching one is active, and at the scan's count update otherwise.
     - R2, second review case 4
     - ``FLAW_R2``, ``FLAW_OLDEST_OUTSTANDING``
   * - New. A miss allocated while a matching invalidation is active, including the cycle of its acceptance, is marked stale and counted like one outstanding at acceptance.
     - Otherwise a PASID-wide invalidation of a disabled context completes while that fill's descriptor is in flight and marks the entry clean. A later invalidation of the old PASID then finds no entry and completes at once.
     - ``FLAW_ACTIVE_MISS``, ``FLAW_ACTIVE_MISS_UNCOUNTED``
   * - New. Disabling a context marks every lookup of that context already past the directory search, and a marked lookup is answered with a fault when it issues.
     - An ENABLE check at issue alone lets a lookup wait behind the miss credit while the entry is cleaned, given another PASID and enabled again.
     - ``FLAW_ENABLE_ONLY``, ``FLAW_NO_ISSUE_CHECK``
   * - New. An invalidation completes only after it is no longer active, besides its sweep, scan and count.
     - A lookup that read the bank before the sweep would otherwise allocate after the completion.
     - ``FLAW_NO_DRAIN``
   * - New. An invalidation stays active for three cycles after the last bank cycle of its sweep or probe. The figure is the clear latency (one edge) plus the distance from the bank read to allocation (S4 edge to S6 edge). The RTL must derive its own figure the same way if its stages differ.
     - With two cycles, a lookup that reads the old valid bit in the cycle after the sweep allocates uncounted.
     - ``FLAW_SHORT_DRAIN``
   * - New. LARGE is set when a 2 MB fill is accepted from the host, not when it is written. A fill's bank write checks the stale mark as it stood at the start of its write cycle.
     - An invalidation accepted in the write cycle reads LARGE before the write lands and probes only its own bank.
     - ``FLAW_LARGE_AT_WRITE``
   * - New. A count that an invalidation marks on a miss entry in the cycle that entry's fill is accepted passes to the fill's descriptor.
     - Otherwise the count stays on a miss entry that is freed.
     - ``FLAW_FILL_IGNORES_ACCEPT``
   * - The scan's count update uses the descriptor valid flag of the update cycle, with a retire in that cycle applied first.
     - R12
     - ``FLAW_R12``
   * - The scan's read of a slot takes the pending-descriptor register when it holds that slot, also in the cycle the register is written into the macro.
     - Second review case 5
     - ``FLAW_NO_PENDING_COMPARE``
   * - A fault fill allocates no descriptor and releases its miss count when accepted. A DMA engine never retires a fault answer. A request on a slot still in flight is answered with a fault and leaves the descriptor alone.
     - Second review case 6
     - ``FLAW_FAULT_DESCRIPTOR``, ``FLAW_FAULT_KEEPS_COUNT``, ``FLAW_RETIRE_FAULT``
   * - A write that clears VALID of an entry that is not CLEAN is refused. CLEAN is set only if the entry stayed disabled from the acceptance of a PASID-wide invalidation to its completion.
     - Second review cases 2 and 3
     - ``FLAW_CLEAR_VALID``, ``FLAW_CLEAN_AT_END``
   * - New. A DMA engine must not retire a slot whose request is unanswered. A stray retire is defined only for a slot with no request and no descriptor.
     - The block cannot tell such a retire from a real one once the descriptor is allocated.
     - None (an interface rule)

The models also fix some details that the specification states as they are: a sweep or probe waits one cycle for a fill write already in progress on its banks, scans of successive invalidations share the read port one after another, and the scan does not need the macro word written in its own read cycle, because a descriptor allocated then is either counted at allocation or fresh.

Counterexamples
---------------

Each switch gives one counterexample. The traces below are the shortest ones, from ``make -C model -j4 flaws THREADS=1``. Page X1 is the second page of the region, in bank 1. Each counterexample is also a directed case of the testbench.

.. list-table::
   :header-rows: 1

   * - Switch
     - Model
     - Failing property
     - Steps
   * - ``FLAW_R1``
     - messages, pipeline
     - data (answer)
     - 13, 12
   * - ``FLAW_R2``
     - messages, pipeline
     - data (answer), ownership
     - 25, 18
   * - ``FLAW_R3``
     - pipeline
     - data (answer)
     - 12
   * - ``FLAW_R12``
     - pipeline
     - counting, and deadlock with the drain check
     - 11, 9
   * - ``FLAW_FILLED_COUNT``
     - messages, pipeline
     - counting
     - 10, 9
   * - ``FLAW_OLDEST_OUTSTANDING``
     - pipeline
     - counting (charge to a free entry)
     - 15
   * - ``FLAW_NO_PENDING_COMPARE``
     - pipeline
     - ownership
     - 14
   * - ``FLAW_FAULT_DESCRIPTOR``
     - messages
     - deadlock (descriptor of an idle slot)
     - 8
   * - ``FLAW_FAULT_KEEPS_COUNT``
     - messages, pipeline
     - counting
     - 10, 7
   * - ``FLAW_RETIRE_FAULT``
     - messages
     - unexpected message
     - 15
   * - ``FLAW_CLEAR_VALID``
     - messages
     - data (answer)
     - 12
   * - ``FLAW_CLEAN_AT_END``
     - messages
     - data (answer)
     - 18
   * - ``FLAW_NO_ISSUE_CHECK``
     - messages
     - data (answer)
     - 18
   * - ``FLAW_ENABLE_ONLY``
     - messages
     - data (answer)
     - 19
   * - ``FLAW_ACTIVE_MISS``, ``FLAW_ACTIVE_MISS_UNCOUNTED``
     - messages
     - data (answer)
     - 18, 18
   * - ``FLAW_NO_DRAIN``
     - messages
     - data (answer)
     - 17
   * - ``FLAW_SHORT_DRAIN``
     - pipeline
     - ownership
     - 13
   * - ``FLAW_LARGE_AT_WRITE``
     - pipeline
     - data (bank)
     - 14
   * - ``FLAW_FILL_IGNORES_ACCEPT``
     - pipeline
     - counting
     - 7

R1, stale miss. A slot misses on page X and the host walks it. The host remaps X and invalidates. Without marking, the miss is not counted and the sweep and scan find nothing. In the pipeline the invalidation completes in cycle 12, the cycle in which the fill is accepted, and the fill answers the slot with the old translation.

R2, two invalidations on one page. Invalidation A is outstanding but no longer active, held by the counted miss of slot 0. Slot 1 gets a fresh translation of page X, which is cached. The host remaps X and sends B, accepted in cycle 13. Slot 1 retires and requests X again in cycle 14, the cycle of B's sweep, and its lookup reads the entry in cycle 15 while the clear is still landing. B's scan has passed slot 1 by then. Slot 0's fault fill releases A in cycle 16. The allocation at the end of cycle 17 is charged to A, which is inactive, so it is not counted. A completes in cycle 17 and B in cycle 18, while slot 1 holds the old translation.

R3, 2 MB fill across a one-page range. The context has no 2 MB entries. A miss on X1 is walked as a 2 MB page. The host invalidates page X0 only. The unwidened compare does not mark the miss, and the invalidation completes in cycle 12, the cycle in which the fill with the old 2 MB translation is accepted.

R12, retire during the scan. A fill for slot 0 is accepted in cycle 7. A PASID-wide invalidation is accepted in cycle 9 and the scan reads slot 0 from the pending register in cycle 10, the cycle in which the answer leaves. The DMA engine retires slot 0 in cycle 11, the update cycle. Counting from the valid flag captured at the read charges a descriptor that no longer exists, and the count stays at 1. With the drain check on, the same leak is reported as a block that never empties.

Second review case 1, miss entry counted twice. A fill is accepted and its descriptor allocated uncounted. The invalidation is accepted before the bank write and counts the miss entry as well. The bank write frees the entry with its count, which never drains.

Second review case 4, count charged to the oldest outstanding invalidation. A (PASID-wide) waits for a counted miss on slot 0. Slot 1 gets a translation, and B is accepted in cycle 12. B's scan reads slot 1 in cycle 14, and in the same cycle slot 0's fault fill releases A's count. The update in cycle 15 charges slot 1 to A, which completes at that edge, so the count lands on a free entry and B later completes while slot 1 is in use.

Second review case 5, no pending-register compare. Slot 0's fill is accepted in cycle 7, with a walk older than the invalidation accepted in cycle 9. The scan reads slot 0 in cycle 10, the cycle the pending register is written, and the macro returns the old word. Nothing is counted and the invalidation completes in cycle 14 while slot 0 holds the old translation.

Second review case 6, fault answers. If a fault fill allocates a descriptor, the DMA engine goes idle with a descriptor that no retire will free, so the slot faults on every reuse and any count on it hangs. If a fault fill keeps its miss count, the count is stranded when the miss entry is freed. If the DMA engine retires every answer, the fault for a second request on a held slot frees the held descriptor, and a third request on that slot is answered with a translation instead of a fault.

Second review case 2, clearing VALID. A slot holds a translation of PASID P. The entry is disabled and VALID is cleared. The host invalidates P, finds no entry, and completes at once.

Second review case 3, CLEAN while translations remain. The entry is enabled while a PASID-wide invalidation is outstanding. A later miss is filled, the entry is disabled, and the invalidation completes, marking the entry clean because it is disabled at that moment. The PASID is changed and an invalidation of the old PASID completes at once with the fill's translation in flight. Without any check at issue, a lookup queued before the disable issues after the sweep and has the same effect.

Disable marking (new). A lookup of PASID P is queued and the entry is disabled. A PASID-wide invalidation completes and marks the entry clean, software gives the entry another PASID and enables it, and only then does the lookup issue. ENABLE is set, so it misses, the host walks it for P, and the translation goes into the context of the new PASID. An invalidation of P then finds no entry and completes at once.

Miss during an active invalidation (new). A lookup issues, the entry is disabled, and a PASID-wide invalidation is accepted before the lookup compares. The lookup misses after the acceptance and is not marked. The invalidation completes and marks the entry clean while the fill's descriptor is still in flight, and a later invalidation of the same PASID finds no entry. Marking the miss stale without counting it fails the same way.

Completion before the drain (new). A lookup issues, the entry is disabled and a PASID-wide invalidation is swept and scanned while the lookup is between its bank read and its compare. The invalidation completes and marks the entry clean, and the lookup then misses with no active invalidation left to mark it.

Active window too short (new). Slot 0 holds a translation of X1 from a fill. A PASID-wide invalidation sweeps in cycle 10. Slot 1's lookup of X1 reads the entry in cycle 11, before the clear lands, and allocates at the end of cycle 13, when the invalidation is no longer active. Slot 0 retires in cycle 12 and the invalidation completes in cycle 13 with slot 1 holding the old translation.

LARGE set at the bank write (new). A 2 MB fill for X1 is accepted in cycle 7 and written in cycle 9. An invalidation of X0 is accepted in cycle 9 and reads LARGE as clear, so it probes bank 0 only. The 2 MB entry in bank 1 survives the completion in cycle 14.

Fill in the acceptance cycle (new). A miss is outstanding. The fill and an invalidation are accepted on the same edge. The invalidation counts the miss entry, the descriptor takes the owner the entry had at the start of the cycle (none), and the entry is freed as stale with the count on it.

Throughput
----------

``model/throughput.py`` runs the four ports cycle by cycle for 100,000 cycles after 5,000 cycles of warm-up, with seed 1. Requests are always valid and spread uniformly over the banks. Each port has a four-entry issue queue behind a registered ready and offers its two oldest entries. Each bank grants round-robin, first among the ports' oldest entries and then, for banks still free, among the second oldest. A fill takes its bank for two cycles ahead of lookups and a fill answer takes one issue cycle of its port. Misses are 2% with a fill latency of 100 cycles, and lookups issue only while 16 of the 32 miss entries are free.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Translations per 1,000 cycles
   * - Two oldest entries, 2% misses, 100-cycle fills
     - 2,920
   * - Two oldest entries, no misses
     - 3,046
   * - Two oldest entries, banks granting in one pass, 2% misses, 100-cycle fills
     - 2,704
   * - Oldest entry only, no misses
     - 2,621
   * - Oldest entry only, 2% misses, 100-cycle fills
     - 2,523
   * - Distinct banks, no misses
     - 4,000

The sustained figure at 2% misses and 100-cycle fills is 2,920, 17% above the required 2,500. One first-in first-out queue a port gives 2,621 without misses, the head-of-line limit, and 2,523 with them. If each bank arbiter picks among all offered entries in one pass, and a port granted two banks takes its older entry and leaves the other bank idle, the figure falls to 2,704, so the bank arbiters must grant the oldest entries first and offer the second oldest only to banks left free. The script fails if the first figure is below 2,750, the one-pass figure below 2,500, the single-queue figure more than 3% from 2,620, or the distinct-bank figure below 3,990. Run ``python3 model/throughput.py --offered 1`` to see the first check fail.
