r09: strap mesh, port buffers and repair margins
================================================

Commit 4f3cd0e (flow), on the frozen RTL, 8 threads, with the causes found in
r08 addressed: an M8 and M9 strap pair every 10 um with one pair still under
each bump, a buffer on every scan port at stitching, slew repair with a 20%
margin and setup repair with 20 ps after the tree and at global routing, and
an ICGx4 for gate copies with 9 or more loads. Like r08 it was built with the
BUFx12f clock driver, which e3b9a20 then took back out of the SDC.

.. image:: r09/routed.png
   :width: 320

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - setup after clock repair / after global route (ps, estimated)
     - -0.78 / +0.01
     - +20.27 / +18.86
   * - hold buffers (clock repair and global route)
     - 2,903
     - 2,630
   * - router violations after passes 1, 2, 3 / at the end
     - 28,195, 3,518, 2,110 / 0
     - 28,960, 3,596, 1,973 / 0
   * - detailed routing time, peak memory
     - 53 min, 41.8 GB
     - 77 min, 43.5 GB (a mutant run shared the machine)
   * - setup, func, SS (sign-off)
     - -26.3 ps, 22 endpoints
     - -29.6 ps, 3 endpoints, 32 ps in all
   * - hold, FF (sign-off)
     - +1.0 ps
     - -1.3 ps, 5 endpoints, 4.4 ps in all
   * - signal slew over the limit, SS
     - 240 pins
     - 1 pin (the test_mode input buffer, 333 ps)
   * - scan ports without a buffer
     - 11
     - 0
   * - IR drop VDD / VSS at the measured load
     - 7.20% / 7.18%
     - 5.30% / 5.48%
   * - IR drop at 1.25 times load (own check)
     - 9.00% / 8.98%
     - 6.63% / 6.84%
   * - clk_core insertion, SS / FF (own check, extracted)
     - 347.0 / 274.6 ps
     - 339.5 / 267.9 ps
   * - macro lead at FF (own check)
     - 29.4 ps
     - 24.9 ps
   * - clock port skew, SS / TT / FF (limit 55.6 ps)
     - 74.7 / 74.0 / 77.1 ps
     - 68.8 / 68.2 / 71.3 ps
   * - clock pin slew at TT (limit 60 ps)
     - 65.7 ps on 6 pins
     - pass
   * - cells, routed
     - 117,318
     - 117,302

The mesh took a quarter off the drop but leaves it more than twice the limit.
The map (``r09/ir_map.png``) now shows where: the central channel, whose M6
straps are held out to keep its tracks for the crossbars, and the west band
beside it. The channel's cells reach the M7 and M8 straps only through the
M5 straps, 0.12 um wide, over half the channel's height. The next grid has to
feed the channel from M6 at a wider pitch or from M7 down, which takes tracks
from exactly the buses that the channel carries.

Sign-off passes hold at SS and TT and setup everywhere but at SS in func
mode. The hold misses at FF are new and small, on paths from the bank
arbiters into the bank inputs, and the setup misses are three endpoints on
the directory's PASID change flag. Both are for an ECO on the routed database.
The SDC was changed under the running sign-off (the clock driver, e3b9a20)
after its timing checks had finished, so r09's sdc, constrained and
exceptions items judged the new SDC against a database built with the old.
