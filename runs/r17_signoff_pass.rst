r17: SIGNOFF PASS on the ECO database
=====================================

Commit d6303e2. The build folder held run r15's database: every stage up to
``eco`` reported "up to date" by content (the stages hash their inputs, not
their dates), ``eco_vt`` ran at 3529834 with the same inputs as d6303e2, and
``final`` and ``gds`` ran again from it. ``make signoff
SIGNOFF_FLAGS=--record`` took 49 min 29 s (15.3 GB peak resident), then
``signoff run signoff/redgum_iotlb.toml --release`` ran on the same build into
a folder of its own. Nothing else large ran beside them.

The database's history, stage by stage:

.. list-table::
   :header-rows: 1

   * - Stages
     - Run, commit
   * - synthesis to clock tree
     - r10, 492e5c9 (inputs unchanged since)
   * - scan stitching to detailed route
     - r14, b70f5a6 (routed at 5b24c0b with the same inputs)
   * - ECO: repair, whole global and detailed route
     - r15, c71cfe9
   * - threshold-voltage swaps
     - r17, 3529834
   * - final, GDS, views, sign-off
     - r17, d6303e2

.. image:: r17/routed.png
   :width: 320

Sign-off
--------

``make signoff`` (``r17/signoff.txt``):

::

    PASS  parasitics   3 of 3 items passed, 341 s
    PASS  electrical   13 of 13 items passed, 341 s
    PASS  slack        39 of 39 items passed, 344 s
    PASS  lvs          7 of 7 items passed, 378 s
    PASS  drc          3 of 3 items passed, 777 s
    PASS  ir           2 of 2 items passed, 1066 s
    PASS  clocks       16 of 16 items passed, 1284 s
    PASS  routing      6 of 6 items passed, 1321 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS redgum_iotlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run (``r17/release.txt``), where nothing may be open and the
figures are compared with ``runs/signoff.csv``:

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS redgum_iotlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` still ends with status 2, because the own insertion delay
check fails at SS (below).

Before and after
----------------

Sign-off's figures, release 1.0 (r13, on r10's database) against r17:

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (r10's database)
     - r17
   * - Setup WNS func, SS / TT / FF
     - -20.9 ps (43 endpoints, TNS -429.5 ps) / +141.6 / +164.3 ps
     - +6.5 / +135.0 / +157.0 ps, TNS 0
   * - Setup WNS shift, SS / TT / FF
     - +786.3 / +892.2 / +951.0 ps
     - +785.4 / +891.6 / +950.6 ps
   * - Hold WNS, both modes, SS / TT / FF
     - +16.1 / +3.9 / -6.8 ps (50 endpoints, TNS -99 ps)
     - +27.3 / +13.5 / +2.05 ps, TNS 0
   * - Signal slew, worst, SS / TT / FF (limit 320 ps)
     - 347.6 ps, 48 / 42 / 50 pins over
     - 295 / 252 / 259 ps, 0 pins over
   * - ``clk_core`` port skew, SS / TT / FF (limit 55.6 ps)
     - 46.1 / 39.3 / 36.0 ps
     - 41.1 / 35.0 / 32.1 ps
   * - Clock pin slew, TT (limit 60 ps)
     - 58.7 ps
     - 53.6 ps
   * - Static IR drop at the virus load, VDD / VSS (limit 2.4%)
     - 1.16% / 1.21%
     - 1.16% / 1.21% (8.14 / 8.46 mV)
   * - Router violations, open nets, DRC, LVS
     - 0, 0, pass, pass
     - 0, 0 of 112,102, pass, pass
   * - Power at TT, virus window
     - 140.56 mW
     - 140.22 mW (macros 78.6 mW)
   * - Wire length, vias
     - 1,124,885 um, 1,313,138
     - 1,125,585 um, 1,313,857

Global route overflow of the ECO's whole global route is 0: the route that
``flow/eco_route.tcl`` runs, repeated on the ECO's placed database
(``eco_place``) with the same layers and adjustments, reports
``Total 5166399 1938043 37.51% 0 / 0 / 0``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift on the final netlist (``r17/scan_shift.txt``)
     - pass, 17 chains (16 of 1,117 to 1,120 flops, 1 of 70)
   * - Four-state reset
     - pass, 4,004 samples of 14 control outputs, none unknown
   * - SLVT share, routed
     - pass, 10.3% (12,217 of 118,157 cells; 176,615 decaps and fillers left
       out)
   * - IR at 1.25 times the virus load, VDD / VSS (``r17/ir_map.txt``)
     - pass, 1.45% / 1.51% (limit 3%)
   * - Insertion delay, SS / FF (``r17/insertion.txt``)
     - fails at SS: 380.4 ps against 350 ps (r10: 390.5 ps); 291.2 ps at FF
   * - Hold into the macros' inputs at FF, setup from their outputs at SS
     - pass, +38.0 ps and +78.6 ps; the macro lead is 43.4 ps at FF (planned
       45 ps) and 71.5 ps at SS
   * - Hand-off views read back
     - pass; functional setup WNS +6.5 / +134.9 / +156.9 ps and hold WNS
       +27.3 / +13.5 / +2.1 ps at SS / TT / FF from the views alone
   * - Power at TT, whole virus run / sustained workload
     - 118.69 / 111.84 mW
   * - ``eco_vt`` keeps every wire
     - pass; seen failing once on a bad input (r16's way of swapping, 22 nets)

The insertion delay fell by 10 ps against r10 with the same tree, since the
ECO's repair and route changed the loads and wires around it, but the latest
register (``directory.entry_pasid[477]``) still sits 30.4 ps over the limit.
The three attempts and the probe in ``r15_eco.rst`` stand; a fourth needs
the clock tree rebuilt and the whole block routed again (about four hours
with the ECO's route), which did not fit in this run.

Images: ``r17/routed.png`` (the routed block, every signal layer),
``r17/ir_map_VDD.png`` and ``r17/ir_map_VSS.png`` (drop at 1.25 times load,
blue 0% to red 3%).
