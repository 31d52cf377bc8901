r02: clean placement and CI from one commit
===========================================

Commit caee40a was cloned into an empty folder and built there: first
``.ci/run`` with an empty home folder (15 minutes), then ``make place reports
image`` from the same build. It has the RTL fixes that r01 asked for, the
protocol model cases in the bench and the flow as committed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - r01
     - r02
   * - Cells at synthesis
     - 101,788
     - 99,586
   * - Cell area at synthesis (um2)
     - 11,549 (trial)
     - 13,757
   * - Die (um)
     - 175.4 x 263.1
     - 183.2 x 274.8
   * - Utilization at the floorplan
     - 54.0%
     - 53.98%
   * - WNS func / shift (ps)
     - -259.8 / +837.9
     - -65.9 / +833.2
   * - TNS func (ps)
     - -67,177
     - -294.9
   * - SLVT share after placement
     - not measured
     - 7.6%
   * - Global route overflow
     - not measured
     - 0 (M3 at 50.4% of its resources)

The bench in the same CI run: 15 of 15 items, hit latency 7 cycles,
4,000 translations per 1,000 cycles on distinct banks, 2,920 on uniform
traffic, PASID-wide sweep 263 cycles. Mutants: 27 of 30 caught (90%, bar
85%) and 15 of 20 in control logic (75%, bar 70%). The early sign-off on the
globally placed database gave SIGNOFF PARTIAL with sdc, constrained and
exceptions passing (lock was not applicable in the clone, which has no
locked folder beside it). All 15 bad inputs of the own checks failed as
they must.

Worst path
----------

::

   response[2].response_port.cross_hit$_SDFF_PN0_/CLK
   ... XNOR2x2, OR4x1, OR5x1, OR5x1, AND3x1, OR5x1, AOI211x1, AO211x2, AO211x2, AO221x1
   response[2].tracker.write_active$_DFF_P_/D       1097.8 arrival, 1031.9 required
   -65.9   slack (VIOLATED)

The in-flight tracker compares each hit allocation with the ranges of all
eight invalidations in the cycle the allocation arrives, then ORs the
matches into its write decision. The next endpoints are at -22 ps and
better. The target for this stage, WNS no worse than -56 ps, is missed by
10 ps. The next change is in the RTL: register the per-invalidation match
ahead of the write decision. That moves allocation-time counting by a
cycle, so the pipeline model must be run again with the new timing before
it is made. It has not been made yet.

Not checked
-----------

Clock tree, routing, parasitics, power and IR were not run. Hold is with
ideal clocks only.
