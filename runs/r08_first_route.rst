r08: first routed database and whole sign-off run
=================================================

Commit a067502, the frozen RTL of 108d371 with the r07 clock tree, 8 threads.
Synthesis gave 99,295 cells, 27 flops more than r04 because equal flops are
no longer merged. The run went from synthesis to GDS without a stop, and the
whole ``signoff run signoff/redgum_iotlb.toml`` ran on its final database.

.. image:: r08/routed.png
   :width: 320

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree
     - 1,663 gate copies, 736 tree buffers and 16 in the macro branch; one copy's clock pin was left
       open by the tree builder and is reconnected by the stage
   * - clock repair
     - setup -395.0 ps before, -0.78 ps after (TNS -1.15 ps); hold +4.93 ps
       with 2,742 hold buffers and 330 slew buffers
   * - global route
     - overflow 0, M3 the busiest layer at 60.5%; setup +0.01 ps, hold
       +4.62 ps on estimated parasitics, 161 more hold buffers
   * - detailed route
     - 28,195 violations after the first pass (15.9 minutes), 3,518 after
       the second, 0 after the seventh; 53 minutes in all, 41.8 GB peak
   * - final
     - 117,318 cells with 7,983 taps, and 173,492 decaps and fillers

The first pass took a quarter of r05's hour, with the hold buffers down from
15,387 to 2,903, M2 and M3 kept freer in global routing, and the plain
fillers held back until after routing.

Sign-off
--------

The verdict is SIGNOFF FAIL, with 23 checks passed (``r08/signoff.txt``).
DRC, LVS, routing, equivalence, the rtl check (now passing), gatesim,
crossings, coverage (100% of lines and branches) and mutants (28 of 30 and
18 of 20) pass, and so does hold in both modes at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - setup, func, SS
     - -26.3 ps, 22 endpoints, 191 ps in all
     - 0
   * - setup, func, TT and FF; shift, all corners
     - +171.9 ps and +202.3 ps; +786.5 ps or more
     - 0
   * - hold, func and shift, SS / TT / FF
     - +27.7 / +15.1 / +1.0 ps
     - 0
   * - IR drop, VDD / VSS, at the measured load
     - 7.20% / 7.18% (50.4 mV)
     - 2.4%
   * - clock port skew at clk_core port registers, SS / TT / FF
     - 74.7 / 74.0 / 77.1 ps
     - 55.6 ps
   * - clock pin slew at TT
     - 65.7 ps on 6 pins
     - 60 ps
   * - signal slew at SS / TT
     - 240 / 9 pins over, worst 410 ps
     - 320 ps
   * - port buffers
     - 11 scan ports reach a flop directly
     - none
   * - clock port driver in the SDC
     - BUFx12f
     - BUFx2, as the specification states

Power in the virus window (1702.1 to 1986.5 ns) is 140.45 mW at TT, of which
78.6 mW are the macros at the specification's figures, 17.8 mW the clock
tree and 1.8 mW leakage. The whole virus run (2,730 ns) averages 119.35 mW
and the sustained workload (+test=workload, 13,456 ns) 112.6 mW, both from
``make power-reports``. The own checks on the same database::

    insertion: ss, registers up to 347.0 ps (latest invalidation.in_vpn\[5\]$_DFF_P_/CLK), macros at most 177.3 ps
    insertion: ff, registers up to 274.6 ps (latest invalidation.in_vpn\[5\]$_DFF_P_/CLK), macros at most 125.2 ps
    insertion: ff, macro lead over the registers feeding it at least 29.4 ps (response\[3\].tracker.descriptors.macro)
    ir: VDD FAIL, 50.4 mV at (53.1, 139.1) um at the measured load, 9.00% of 0.7 V at 1.25 times load (at most 3.0%)
    scan shift: PASS, 17 chains
    slvt: PASS, SLVT share 10.1% against a limit of 25%

Causes
------

The IR map (``r08/ir_map.png``, white over 3% at 1.25 times load) is over
the limit almost everywhere but along the east edge. The M8 and M9 straps
stood only under the bump rows and columns, 50 um apart, so M5 to M7 carried
the current up to 25 um sideways. The next run places an M8 and M9 pair
every 10 um, still centred under each bump. The bump points in
``flow/bumps.toml`` also dated from the r04 outline and lay up to 0.16 um off
the r08 straps; sign-off accepted all 108 a net, and the next run writes them
again from its own grid.

Setup misses at SS come from paths that met timing on estimated parasitics
with no margin. The slew misses are on the scan enable pins of the copied
clock gates and on the test_mode input buffer, where routed wires came out
slower than their estimate. The scan ports were stitched to the port nets
after the port buffers had been placed. The port skew comes from the gated
port registers, one gate delay behind the free ones. The next run repairs
slew with a 20% margin and setup with 20 ps, buffers every scan port at
stitching, and gives copies of 9 or more loads an ICGx4.

A trial ECO on the routed database (extraction, port buffers, slew and
timing repair, then an incremental route) buffered the 11 ports and marked
723 nets for rerouting, but was stopped in its detailed route to free the
machine for the next full run, so it gave no figures.
