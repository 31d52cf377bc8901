r04: queued-lookup marks and the registered match combine
==========================================================

Commit 5437593, flow from synthesis to detailed placement and the SS
reports, 8 threads.

The RTL change carries two things. Each request port now marks its queued
lookups of a context whose ENABLE falls (review row D2). The in-flight
tracker's write stage registers the match of each invalidation with the
active set, and picks the oldest match by a masked find-first, so the rotate
from the queue head and the add are off the compare path that set the WNS of
r02.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 (caee40a)
     - r04 (5437593)
   * - cells at synthesis
     - 99,586
     - 98,786
   * - cell area at synthesis (um2)
     - 13,757
     - 13,696
   * - die (um)
     - 183.168 x 274.752
     - 182.952 x 274.428
   * - func setup WNS / TNS at SS (ps)
     - -65.9 / -294.9
     - -38.2 / -234.7
   * - shift setup WNS at SS (ps)
     - +833.2
     - +805.2
   * - hold WNS, ideal clocks (ps)
     - +20.4
     - +20.6
   * - global route overflow
     - 0
     - 0
   * - SLVT share after placement
     - 7.6%
     - 6.4%

The worst path now starts at the tracker's pending descriptor flag::

    Startpoint: response[0].tracker.pending_valid$_SDFF_PN0_
    Endpoint: response[0].tracker.write_live[5]$_DFF_P_
                                 -38.2   slack (VIOLATED)

Nine endpoints remain below -10 ps, all in the trackers' write stage and the
AHB read-data return. The bench passed with unchanged figures and the mutant
run caught 90% of all and 75% of control mutants (8 survivors, listed in the
README). Not run: clock tree, routing and every later stage.
