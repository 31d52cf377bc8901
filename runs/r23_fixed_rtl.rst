r23: the RTL with the CLEAN and re-point fixes, from an empty build folder
==========================================================================

The RTL fixes F1 and F2 of the review table (the clean mark skipped on an
entry enabled at the completion edge, and a re-pointed context dropped from
outstanding invalidations) add 136 cells at synthesis (99,431 against
99,295). Run r23 rebuilt every stage from an empty build folder on a new
machine of the project's kind, at 8 threads: ``make gds`` at f54dde6, then
``make signoff SIGNOFF_FLAGS=--record`` at 103cfbf, which found every
stage up to date and went on with the sign-off command, the views and the
own checks. The commits between the two change the testbench (two new
tests in the directory run), the documents and the review table, none of
which is an input of a flow stage up to ``gds``.

.. image:: r23/routed.png
   :width: 300

Verdict: SIGNOFF FAIL on two items, each a fraction of a percent over its
limit, and one own check failed: the ``clk_core`` insertion delay at SS,
356.2 ps against 350 ps. Every other sign-off check (26 in all) and every
other own check passed.

::

    FAIL  clocks       14 of 16 items passed, 1360 s
            fail slew/func/TT: 60.057 ps (at most 60), response[1].tracker.descriptors.write_data[37]$_DFF_P_/CLK; 2 of 18004 pins over
            fail slew/shift/TT: 60.057 ps (at most 60), response[1].tracker.descriptors.write_data[37]$_DFF_P_/CLK; 2 of 18004 pins over
    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 50385 (at most 50326)
    SIGNOFF FAIL redgum_iotlb (not signed off): 26 passed; failed: clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Stages
------

GNU time, peak resident memory of each stage's largest process
(``make check-memory``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Peak (MB)
   * - synth
     - 142
     - 563
   * - floorplan
     - 10
     - 649
   * - power
     - 83
     - 2,030
   * - tap
     - 5
     - 490
   * - scan
     - 6
     - 622
   * - global_place
     - 228
     - 1,265
   * - repair
     - 33
     - 904
   * - place
     - 22
     - 1,154
   * - cts
     - 55
     - 1,635
   * - stitch
     - 34
     - 1,338
   * - clock_repair
     - 224
     - 2,202
   * - global_route
     - 527
     - 3,787
   * - detail_route
     - 4,951
     - 26,705
   * - eco_place
     - 221
     - 4,574
   * - eco
     - 5,288
     - 26,689
   * - eco_vt
     - 251
     - 4,269
   * - eco_drc
     - 8
     - 1,022
   * - eco_report
     - 277
     - 1,964
   * - final
     - 15
     - 999
   * - gds
     - 15
     - 1,002

Global routing ended with no overflow, at setup +20.14 ps and hold +4.75 ps
estimated (r14 and r22: +20.16 and +3.92). The first route took five passes
(23,334, 4,968, 4,460, 113 and 0 violations), and the ECO's route of every
net seven (23,447, 4,998, 4,482, 87, 11, 11 and 0). This machine routed
about a quarter faster than r22's.

The ECO found setup -21.2 ps (TNS -102.3 ps) and hold -2.7 ps with SS and
FF loaded in one session, added 71 repeaters on the scan-out port nets,
changed 324 cells and routed every net again. After the route it read
setup -17.1 ps and hold -0.9 ps. ``eco_vt`` then swapped 18 cells to
another flavour (11 for setup, 10 for hold, three of them twice) with no
wire lost, which gave +7.2 ps and +1.7 ps. ``eco_drc`` had no marker
listed.

Timing, flow against sign-off
-----------------------------

``eco_report`` reads the finished route one corner and one mode per
session, as sign-off does, from its own extraction:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Flow setup / hold (ps)
     - Sign-off setup / hold (ps)
   * - SS func
     - +7.2 / +32.3
     - +7.2 / +32.3
   * - SS shift
     - +961.1 / +38.0
     - +771.9 / +32.3
   * - FF func
     - +189.9 / +1.7
     - +189.9 / +1.7
   * - FF shift
     - +1,032.6 / -6.4 (TNS -52.3)
     - +943.9 / +1.7

TNS is 0 everywhere else, in both readings. The func figures agree exactly.
In shift mode the flow reads its port budgets from another reference
register than sign-off does, as in r20, so its FF hold shows -6.4 ps on
the retire slot inputs (``response[3].tracker.retire_slot_q[2]`` and two
more) where sign-off reads no miss; sign-off's reading is the one that
counts. TT (sign-off only): setup +168.4 ps func and +882.8 ps shift, hold
+15.4 ps.

The worst hold at FF, +1.7 ps, is on the scan input of
``miss_table.entry[21].payload[81]`` (r20: +1.3 ps on another scan input).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - r23
     - r20
   * - Cells at synthesis; cell area
     - 99,431; 16,694.9 um2
     - 99,295; 16,634.0 um2
   * - Die
     - 183.276 x 274.914 um (50,385 um2)
     - 183.168 x 274.752 um (50,326 um2)
   * - Setup WNS func SS / TT / FF
     - +7.2 / +168.4 / +189.9 ps
     - +5.2 / +166.7 / +189.6 ps
   * - Hold WNS SS / TT / FF
     - +32.3 / +15.4 / +1.7 ps
     - +25.6 / +11.0 / +1.3 ps
   * - Signal slew, worst
     - 299.1 ps (SS), no pin over 320 ps
     - 275 ps (SS)
   * - Clock pin slew at TT
     - 60.057 ps, 2 pins over 60 ps
     - 56.0 ps
   * - Port skew SS / TT / FF
     - 44.9 / 35.6 / 31.3 ps
     - 32.5 / 28.1 / 27.6 ps
   * - IR drop at the virus load, VDD / VSS
     - 1.22% / 1.21%
     - 1.16% / 1.21%
   * - Power at TT, virus window
     - 140.17 mW
     - 139.87 mW
   * - Router violations, open nets, DRC, LVS
     - 0, 0 of 112,609, pass, pass
     - 0, 0 of 112,102, pass, pass
   * - Mutants, all / control; coverage
     - 96.7% / 95% (survivors 11 and 93); 100% / 100%
     - the same

Own checks and power
--------------------

``make signoff`` ran the sign-off command in 1,367 s at a peak of 14.0 GB,
then the views and the own checks (``r23/insertion.txt``,
``r23/ir_map.txt``, ``r23/scan_shift.txt``, ``r23/views.txt``,
``r23/xcheck.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - r23
     - r20
   * - Insertion delay SS / FF
     - **356.2** / 271.4 ps (fails at SS)
     - 348.2 / 259.2 ps
   * - Macro lead at FF; hold into macros at FF; setup from macros at SS
     - 42.8 ps (planned 45); +42.7 ps; +65.5 ps
     - 48.8 ps; +42.3 ps; +87.4 ps
   * - IR drop at 1.25 times the virus load, VDD / VSS
     - 1.52% / 1.52%
     - 1.45% / 1.51%
   * - SLVT share, routed
     - 10.2% of 118,669 cells (175,490 decaps and fillers aside)
     - 10.3%
   * - Scan shift
     - 17 chains, 1,118 to 1,122 flops and 70; pass
     - pass
   * - Four-state reset
     - 14 control outputs, 0 unknown in 4,004 samples; pass
     - pass
   * - Stage memory
     - highest 26.08 GiB (detail_route), 33 stages; pass
     - not measured
   * - Views read back
     - 15 views; the OpenROAD IR maps read 2.34% / 2.47% at 1.25 times
       the virus load; pass
     - 15 views; 2.34% / 2.44%
   * - Power at TT: virus window, whole virus run, sustained workload
     - 140.17, 118.43, 111.54 mW (macros 78.6, 78.4, 78.4 mW)
     - 139.87, 118.36, 111.52 mW

The latest register at SS is ``directory.entry_pasid[451]``, one of the
directory's PASID registers behind its entry's clock gate; the earliest is
235.7 ps, so the spread is 120.5 ps. The macro lead at FF is a note, not a
limit: what it serves, the hold into the macros at FF, passes by 42.7 ps.

Three misses
------------

**Die area.** ``flow/floorplan.tcl`` sized the core from the synthesized
area at 54% utilization, so the 136 new cells widened it by 0.108 um and
the die by 59 um2 (50,385 um2 against the outline's 50,326 um2). The
outline is fixed at RTL freeze and must not follow the RTL. The fix keeps
the frozen core of 3,312 sites by 1,001 rows (178.848 x 270.270 um), which
now holds 54.08% of the synthesized area. It changes the floorplan, so
every stage runs again; it was run to global routing only (below).

**Clock pin slew at TT.** The two pins over 60 ps are the two registers of
``response[1].tracker.write_gate.latch_clone20``, an ``ICGx1`` copy of a
clock gate. ``flow/cts.tcl`` sizes each copy by its load count alone, so a
copy with two registers gets the smallest gate however far apart they
are. Read on r23's final database at TT, every copy whose clock pins reach
45 ps or more is such an ``ICGx1`` with two loads 16 to 23 um from the
gate:

::

    slew 60.1 ICGx1_ASAP7_75t_SL loads 2 span 18.3 um response[1].tracker.write_gate.latch_clone20
    slew 56.2 ICGx1_ASAP7_75t_SL loads 2 span 17.6 um miss_table.entry[28].gate.latch_clone14
    slew 51.2 ICGx1_ASAP7_75t_SL loads 2 span 16.0 um response[1].tracker.pending_gate.latch_clone10
    slew 50.7 ICGx1_ASAP7_75t_SL loads 2 span 23.2 um registers.counters[4].gate.latch_clone1
    slew 46.3 ICGx1_ASAP7_75t_SL loads 2 span 17.4 um lookup[1].tlb_bank.input_gate.latch_clone6

(span: the farthest clock pin from the gate, Manhattan). Of 3,376 gates
and copies, 3,368 stay under 40 ps. The fix gives a copy at least an
``ICGx2`` when its registers lie more than 8 um apart. An ECO of the one
gate on r23's database was not tried, because the die area needs a new
floorplan and a whole run anyway.

**Insertion delay at SS.** 356.2 ps against 350 ps, 8.0 ps later than
r20. The own check, run on the placed database of global routing with
estimated wires, reads 373.2 ps for r23; the route, with the tree's inner
nets on M6 and M7, came 17.0 ps under that. No separate fix was made: the
larger copies of the clock gates (above) also drive their registers
sooner, and run r24 reads 358.7 ps on the same estimate, 14.5 ps under
r23's. Whether that holds after routing is not known until a whole run.

Run r24
-------

Commit 2517a82 (the two fixes above), ``make global_route`` in a build
folder of its own, reusing r23's synthesized netlist (same RTL):

::

    floorplan: cells 13781.9 um2, macros 12359.4 um2, core 178.848 x 270.270 um, die 183.168 x 274.752 um, utilization 54.08%
    cts: 1618 clock gate copies                      (r23: 1634)
    global_route: after repair
    worst slack max 13.74                            (r23: 20.14)
    worst slack min 3.89                             (r23: 4.75)
    Total          5166386       1950169           37.75%             0 /  0 /  0
    insertion: ss, registers up to 358.7 ps (latest request\[0\].request_port.entry\[112\]$_DFF_P_/CLK), macros at most 196.5 ps

``make check`` passed on it (outline, utilization, keep-outs, pin sides,
macro orientation, scan flops, routing layers, constraints, grid). Clock
pin slew could not be judged before routing: the placement estimate reads
at most 15 ps at TT on every clock gate copy, in r23 as in r24, where r23's
route gave 60 ps.

What was not run
----------------

The two fixes have not been through a whole run, so no miss is shown
closed. A whole run takes about 4 h 30 min on this machine (3 h 26 min to
the GDS, then 23 min of sign-off and 40 min of views and own checks), which
did not fit in what was left of the session. ``signoff run --release`` was
not run on r23, since sign-off fails.
