Runs
====

Every run that decided something, newest last. Timing is at the SS corner
(0.63 V, 100 C) after placement, with ideal clocks, scan flops and clock
gates in, 5% derates and 35 ps setup uncertainty. Overflow is the global
router's estimate on the placed database. From r05 on, timing is with
propagated clocks after the tree. r08 is the first run with a
routed database.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells (synthesis)
     - WNS func / shift (ps)
     - TNS func (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Core area (um2)
   * - r01
     - 7720074 (RTL), flow before 99b0a37
     - detailed placement
     - 101,788
     - -259.8 / +837.9
     - -67,177
     - +20.5
     - not measured
     - not run
     - 44,296 (trial outline)
   * - r02
     - caee40a
     - detailed placement
     - 99,586
     - -65.9 / +833.2
     - -294.9
     - +20.4
     - 0
     - not run
     - 48,386
   * - r03
     - 1a29b2c
     - global placement (CI from an empty clone)
     - 99,586
     - not reported
     - not reported
     - not reported
     - not measured
     - not run
     - 48,386
   * - r04
     - 5437593
     - detailed placement
     - 98,786
     - -38.2 / +805.2
     - -234.7
     - +20.6
     - 0
     - not run
     - 48,230
   * - r05
     - 5a8eab3, 4cc209b
     - detailed routing, stopped after its first pass (39,797 router violations)
     - 98,786
     - -102.3 / not reported
     - -1,004.8
     - -5.5
     - 0
     - not run
     - 48,230
   * - r06
     - 61db3ae
     - global placement (CI from an empty clone)
     - 98,786
     - not reported
     - not reported
     - not reported
     - not measured
     - not run
     - 48,230
   * - r07
     - f895b19
     - clock tree and repair, stopped at global routing to take the synthesis fixes
     - 98,786
     - -0.02 after repair / not reported
     - -0.02
     - +3.99 (propagated)
     - not measured
     - not run
     - 48,230
   * - r08
     - a067502
     - GDS and the whole sign-off run (SIGNOFF FAIL, 0 router violations)
     - 99,295
     - -26.3 / +786.5 (SS, extracted)
     - -191
     - +1.0 (FF, extracted)
     - 0
     - 0 (deck), 0 router violations
     - 48,337
   * - r09
     - 4f3cd0e
     - GDS and the whole sign-off run (0 router violations)
     - 99,295
     - -29.6 / pass (SS, extracted)
     - -32
     - -1.3 (FF, extracted)
     - 0
     - see the record
     - 48,337
   * - r10
     - 492e5c9
     - GDS and the whole sign-off run (0 router violations)
     - 99,295
     - -20.9 / pass (SS, extracted)
     - -429.5
     - -6.8 (FF, extracted)
     - 0
     - pass
     - 48,337
   * - r11
     - 5f8971f (reverted)
     - global routing on r10's placement (clock entry buffer trial)
     - 99,295
     - +8.93 / not reported (SS, estimated)
     - 0
     - +5.02 (estimated)
     - 0
     - not run
     - 48,337
   * - r12
     - ea06e54 to afd4567
     - ECO on r10's routed database, routed, sign-off stopped after LVS (26 open nets)
     - 99,295
     - -19.6 / pass (SS, extracted)
     - -24.7
     - +7.2 (OpenSTA on the ECO's extraction; sign-off: pass at every corner)
     - 0
     - not reached (stopped after LVS failed)
     - 48,337
   * - r13
     - 860a358 (release 1.0)
     - the whole sign-off and the release run on r10's routed database (SIGNOFF OPEN; release SIGNOFF FAIL)
     - 99,295
     - -20.9 / pass (SS, extracted)
     - -429.5
     - -6.8 (FF, extracted)
     - 0
     - pass
     - 48,337
   * - r14
     - b70f5a6 (routed at 5b24c0b, same stage inputs)
     - detailed routing (scan-out buffer fix), 0 router violations
     - 99,295
     - -89.0 / not reported (SS, OpenROAD extraction)
     - -686.0
     - -10.0 (OpenROAD extraction)
     - 0
     - not run
     - 48,337
   * - r15
     - 44157de to c71cfe9
     - ECO on r14's routed database: repair, a route of the changed nets (stopped, DRT-1231), then a route of every net, 0 router violations
     - 99,295
     - -20.9 / not reported (SS, OpenROAD extraction after the route; +15.1 before it)
     - -80.3
     - -1.1 (OpenROAD extraction)
     - 0 (r14's)
     - not run
     - 48,337
   * - r16
     - 6b86b31
     - sign-off on r15's ECO database after threshold-voltage swaps: SIGNOFF FAIL, 22 nets open
     - 99,295
     - +7.2 / +785.4
     - 0
     - -1.1 (FF, one endpoint)
     - 0
     - pass
     - 48,337
   * - r17
     - 3529834, d6303e2
     - swaps applied with every wire kept, hold swaps at FF; SIGNOFF PASS (make signoff and --release)
     - 99,295
     - +6.5 / +785.4
     - 0
     - +2.05 (FF)
     - 0
     - pass
     - 48,337
   * - r18
     - c40a885
     - clock tree stage only, eighteen insertion delay probes on placement estimates (best 336.3 ps against 366.1 ps), not routed
     - 99,295
     - not reported
     - not reported
     - not reported
     - not measured
     - not run
     - 48,337
   * - r19
     - 74e707d
     - ECO route with the clock tree's inner nets on M6 and M7: insertion
       delay 348.2 ps at SS (r17: 380.4 ps); SIGNOFF FAIL on one M2 corner
       spacing marker (drc and routing)
     - 99,295
     - +5.2 / +786.1
     - 0
     - +1.3 (FF)
     - 0
     - 1 marker
     - 48,337
   * - r20
     - feafa77
     - r19's database with the marked net routed again (``eco_drc``);
       SIGNOFF PASS (make signoff and --release), every own check passing
     - 99,295
     - +5.2 / +786.1
     - 0
     - +1.3 (FF)
     - 0
     - pass
     - 48,337
   * - r21
     - 76b043d flow settings
     - first passes of detailed routing on r14's global route: memory
       against threads, decaps, allocator and window size (not routed)
     - 99,295
     - not reported
     - not reported
     - not reported
     - 0 (r14's)
     - not run
     - 48,337
   * - r22
     - 56b3543 (release 1.1)
     - make signoff from an empty build folder, 14-cell router windows:
       GDS (first route and ECO route 0 violations, peaks 26.4 and
       26.9 GB); stopped at a session's end in the sign-off, not continued
     - 99,295
     - -90.6 / not reported (SS, OpenROAD extraction before the ECO)
     - -230.1
     - -9.2 (OpenROAD extraction before the ECO)
     - 0
     - not run
     - 48,337
   * - r23
     - f54dde6 (flow stages), 103cfbf (sign-off)
     - make signoff from an empty build folder with the RTL fixes F1 and
       F2: SIGNOFF FAIL on die area (50,385 um2) and clock pin slew at TT
       (60.057 ps); every other check and own check passing
     - 99,431
     - +7.2 / +771.9
     - 0
     - +1.7 (FF)
     - 0
     - pass
     - 48,415
   * - r24
     - 2517a82
     - the frozen outline and the clock gate copies sized by spread, to
       global routing
     - 99,431
     - +13.7 / not reported (estimate at global routing)
     - 0
     - +3.9 (estimate at global routing)
     - 0
     - not run
     - 48,337
   * - r25
     - d9a2bfc (stages to the first route), 08061e1 (ECO stages, sign-off)
     - make signoff from an empty build folder: the frozen outline, clock
       gate copies sized by spread and repeaters on the long clk_core tree
       branches in the ECO. Die, clock pin slew and insertion delay closed;
       SIGNOFF FAIL on hold at FF (-17.8 ps), port skew at SS (64.3 ps),
       scan enable slew (372.7 ps) and a netlist loop at scan_out[2]
     - 99,431
     - +6.4 / +770.5
     - 0
     - -17.8 (FF)
     - 0
     - pass
     - 48,337
   * - r26
     - f1ec3ee
     - the clock repeaters in the clock tree stage, ahead of every repair,
       on r25's placed database, to global routing
     - 99,431
     - +16.5 / not reported (estimate at global routing)
     - 0
     - +2.3 (estimate at global routing)
     - 0
     - not run
     - 48,337
   * - r27
     - ae76cc4 (stages to the first route), 40ec487 (ECO stages, sign-off
       r27a), b3fda88 (the hold stage, r27b), a3336ff (the hold stage,
       r27c), 0f35989 (sign-off r27d; every stage up to date)
     - make signoff from an empty build folder: port tree pads at the clock
       tree stage, trimmed from an estimate of the ECO's route, slew repaired
       to 45% under the limit, the router at 14 threads. r27a: SIGNOFF FAIL on
       hold alone (FF -12.8 ps, TT -6.8 ps); r27b, the hold stage on the
       routed database: its route reached 0 violations, and the stage
       stopped on a wrong count of unrouted nets (fixed at a3336ff); r27c:
       the hold stage, 233 buffers, hold closed, sign-off failed only on the
       stale pending rows; r27d: SIGNOFF PASS, every own check passes
     - 99,431
     - +4.9 / +771.6 (r27d)
     - 0
     - +2.9 (FF, r27d)
     - 0
     - pass
     - 48,337

From r08 on, WNS, TNS and hold are sign-off's, with extracted parasitics at
every corner, and hold is the worst over SS, TT and FF.

r03 checked the landing commit: ``.ci/run`` passed in 19 minutes (bench 15
of 15, mutants 26 of 30 and 15 of 20, flow to global placement with its own
checks, 15 bad inputs failing as they must). The RTL and flow are those of
r02, so its placed figures stand.

r06 checked the landing commit from an empty clone: ``.ci/run`` passed in
19 minutes, with bench, coverage (100% of lines and branches) and mutants
(29 of 30 and 18 of 20) through the sign-off command, the flow to global
placement with its own checks, and the bad inputs. A detailed route ran at
the same time.

The landing commit after r09 was checked from an empty clone of e3b9a20:
``.ci/run`` passed in 19 minutes, with bench, coverage and mutants through the
sign-off command, the flow to global placement with its early sign-off, the
four-state reset check and the bad inputs.

The commit 35b7326, whose flow to global placement, bench and checks are
those of r10, was checked from an empty clone: ``.ci/run`` passed in 32
minutes while r10's ECO stage and sign-off ran beside it at full load. The
landing commit's code was checked again from an empty clone of 9ac4cb2 on an
idle machine, and ``.ci/run`` passed in 728 s.

Records: ``r01_first_placement.rst``, ``r02_clean_placement.rst``,
``r04_queued_marks.rst``, ``r05_first_tree.rst``, ``r07_clock_rebuild.rst``,
``r08_first_route.rst``, ``r09_grid_mesh.rst``, ``r10_closure.rst``,
``r11_clock_entry.rst``, ``r12_eco.rst``, ``r13_release.rst``,
``r14_scan_out_buffer.rst``, ``r15_eco.rst``, ``r16_eco_signoff.rst``,
``r17_signoff_pass.rst``, ``r18_insertion_probes.rst``,
``r19_clock_layers.rst``, ``r20_signoff_pass.rst``,
``r21_router_memory.rst``, ``r22_release.rst``, ``r23_fixed_rtl.rst``
(with r24), ``r25_clock_repeaters.rst`` (with r26) and
``r27_port_tree.rst``.

Release 1.0 is 860a358 (run r13), which was not signed off (SIGNOFF OPEN,
release run SIGNOFF FAIL). Release 1.1 is 56b3543, whose run r22 from an
empty build folder was stopped in its sign-off at the end of a session and
not continued, so it is not signed off either.

CI from an empty clone of 45cf784 (run r27's code with the hold stage)
passed in 1,077 s, beside that stage's route.
CI from an empty clone of af5fdf4 (the records of r27a and r27b) passed
in 1,340 s. CI from an empty clone of 9ebb229 (the records of r27c and
r27d; its code is that of the signed-off run) passed in 1,025 s, beside the
last minutes of r27's --release run.

CI from an empty clone of d493a4a passed in 838 s beside run r25's first
stages, and from an empty clone of f1ec3ee (the clock repeaters at the
clock tree stage, the scan-out port nets and the insertion estimate) in
1,028 s.

CI from an empty clone of 103cfbf passed in 957 s, beside run r23's
detailed route, and from an empty clone of 70f6f42 (with the frozen outline
and clock gate sizing of 2517a82) in 812 s.

CI from an empty clone of 56b3543 passed in 1,043 s, beside the first
stages of run r22 and r21's last trial.

Release 1.0 (860a358) was checked from an empty clone: ``.ci/run`` passed in
1,035 s while the release run ran beside it. The code of the landing commit after it
(b70f5a6, with the stitch fix, which CI's flow to global placement does not
reach) passed from an empty clone in 711 s, with r14's detailed route
beside it.

The landing commit after r15 (34c1be1) was checked from an empty clone on an
idle machine: ``.ci/run`` passed in 997 s.

The commit that records r16 and r17 (75fd0ce) was checked from an empty
clone on an idle machine: ``.ci/run`` passed in 693 s. The commit that adds
r18's record (b6f785f) passed from an empty clone in 682 s.

The commit of run r20 (feafa77) was checked from an empty clone while r20's
sign-off ran beside it: ``.ci/run`` passed in 1,118 s. The commit that
records r19 and r20 (7c26903) passed from an empty clone in 742 s, and the
one after it with the README's wording (bc4db23) in 757 s, the two side by
side.
