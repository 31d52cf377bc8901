r12: the ECO stage on r10's routed database
============================================

Commits ea06e54 to afd4567, on r10's routed database (the stages up to
detailed routing are r10's, and their inputs are unchanged), 8 threads. The
run found why the ECO's detailed route had failed in r10, routed the repaired
block clean by the router's count, and then failed sign-off's LVS with 26
open nets, so the ECO stages are out of the chain again (10f41e5) and the
final database is r10's.

Why the ECO's route failed in r10
---------------------------------

r10's ECO reached 1,769,081 router violations at 30% of its first pass. The
trials of this run, each on r10's routed database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Finding
   * - Remove the fillers, place the decaps again, compare
     - All 173,399 decaps and fillers came back on the same sites with the
       same cells, so the decaps placed again were not the cause.
   * - Restore the decaps in place and fill the freed sites by script
     - The detailed placer's filler placement does not see restored cells
       (DPL-0033, fillers over decaps), so the freed sites are now filled
       with one-site fillers of the threshold voltage that stood there.
   * - A small block (OpenROAD-flow-scripts' ASAP7 gcd), routed, then
       routed again
     - 4 violations at the end of the first pass, as in its own route. With
       ``extract_parasitics`` in the same session before the route: 5,699
       violations and "pin not visited" errors. Extraction rewrites the
       wires in memory, so the ECO now extracts in a session of its own
       (``flow/eco_extract.tcl``).
   * - The same small block with every untouched net's guides cleared
     - Track assignment handled 6 wires in place of 2,381, and the untouched
       nets kept their wires.
   * - The ECO on r10, only changed nets and their row neighbours routed
     - Track assignment fell from 573,220 to 14,659 vertical wires, but the
       route stopped after 13 minutes with
       ``[ERROR DRT-1231] Pin lookup\[3\].tlb_bank.set_state\[57\].way1$_DFF_P_/SE does not have access point``,
       on a register whose nets had not changed and had kept their wires
       and no guides. Its peak memory was 47.0 GB, as for a whole route.

The ECO was then set to route every net again from fresh guides, as the
detailed routing stage does.

The run
-------

Repair on r10's extracted wires (``make eco``): 17 slew buffers and 2 resized
cells on 15 slew nets; setup at SS from -20.9 ps on 235 endpoints (with the
15 ps margin) with 62 resized cells, one clone and 17 pin swaps, ending at
+0.003 ps; 225 hold buffers for hold at FF, ending at +8.0 ps with the 8 ps
margin. Only the 302 new, resized or moved cells moved (the largest move
11.4 um); 350 decaps under them were dropped and 2,417 one-site fillers
closed the freed sites.

::

    [INFO DRT-0199]   Number of violations = 32828.
    [INFO DRT-0199]   Number of violations = 5186.
    [INFO DRT-0199]   Number of violations = 3559.
    [INFO DRT-0199]   Number of violations = 104.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 15:29:45, elapsed time = 02:03:01, memory = 42843.99 (MB), peak = 47777.41 (MB)

After the route, on its extracted wires (OpenSTA, SS and FF): setup -37.5 ps,
TNS -200.8 ps, hold +7.2 ps. The worst path runs from
``directory.search_pasid[70]``, which ends a scan chain, through the
scan-out port buffer and a new clone placed about 140 ps of wire away. The
threshold-voltage stage (``make eco_vt``) then swapped 10 cells to SLVT, with
the same outline and pins, and left setup at -19.6 ps (TNS -24.9 ps) and
hold at +7.2 ps.

Sign-off on this database (stopped after LVS, since LVS had failed):

::

    OPEN  electrical   9 of 13 items passed, 382 s
            fail slew/func/FF: 7 pins over; worst invalidation.entry[1].gate.latch_clone4/SE 0.325 ns (at most 0.32)
    FAIL  parasitics   0 of 3 items passed, 386 s
            fail SS: 26 of 111746 loaded nets have no or partial parasitics (unrouted or open?): _010775_, net22412, net22413, net22414, net20112 and 21 more
    OPEN  slack        38 of 39 items passed, 390 s
            fail setup/func/SS: -0.019546 ns (at least 0), response[0].tracker.retire_slot_q[0]$_DFF_P_/QN to response[0].tracker.match_valid$_SDFF_PN0_/D; 4 of 40688 endpoints miss, by 0.02474 ns in all
    FAIL  lvs          6 of 7 items passed, 462 s
            fail opens: 26 of 111946 nets open: net19956 (_103652_/B on M1 at 142.101 153.010 um does not reach _091395_/B), net24647 (_167519_/B on M1 at 72.171 234.243 um does not reach _117312_/A), ...

Hold passed at every corner, bench, equivalence, crossings, coverage and
macros passed, and DRC, IR and power were not reached.

Causes and what changes
-----------------------

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Change (next run)
   * - 26 open nets
     - The router followed the guides of the incremental global route,
       which were stale on nets whose pins the repair had changed (pin
       swaps and resized cells among them); it counts no open as a
       violation.
     - The ECO takes its guides from a whole global route of the repaired
       database (10f41e5), not yet run.
   * - Setup at SS, in r10 and here
     - The two worst paths start on registers that end a scan chain. The
       stitch stage buffered each scan-out port with the whole net behind a
       buffer at the port, so the register's functional loads ran to the
       die edge and back through it.
     - The scan-out buffer takes the port's branch only, beside the last
       flop (``flow/stitch.tcl``), which needs the tree, routing and ECO
       again.
   * - 7 slew pins
     - The ECO's slew repair met the limit on the old wires; the new route
       of every net moved the scan enable nets of four invalidation gate
       copies by up to 5 ps.
     - A slew margin of 25% in the ECO's repair, in place of 15%.

The ECO's route takes as long as a whole route (2 h 3 min, 47.8 GB peak),
since the router routes every net again.
