r25: the frozen outline, spread-sized gate copies and ECO clock repeaters, from an empty build folder
======================================================================================================

Run r25 rebuilt every stage from an empty build folder at 8 threads with
``make signoff SIGNOFF_FLAGS=--record``. The build folder started at
d9a2bfc, whose flow is that of 2517a82 (the core frozen at 3,312 sites by
1,001 rows, and an ICGx2 at least for a clock gate copy over registers more
than 8 um apart). While the first route ran, 08061e1 added repeaters on the
long branches of the ``clk_core`` register tree to ``flow/eco.tcl``; the
ECO stages began after that commit, and every stage before them has the
same inputs at both commits.

.. image:: r25/routed.png
   :width: 300

Verdict: SIGNOFF FAIL, 21 checks passed. The three misses of run r23 are
closed on this database: the die is 183.168 x 274.752 um (50,326 um2), the
worst clock pin slew at TT is 41.9 ps, and the ``clk_core`` insertion delay
at SS is 337.0 ps (own check). Four new misses stand:

::

    FAIL  structure    fail loop: (scan_out_2_repeater1, scan_out_2_repeater2, scan_out_2_repeater3)
                       fail drivers: scan_out[2]
    FAIL  equiv        fail loops: only in the final netlist: the loop through scan_out[2], ...
    FAIL  rtl          fail loops: only in the final netlist: the loop through scan_out[2], ...
    FAIL  electrical   fail slew/func/SS: 48 pins over; worst miss_table.entry[2].gate.latch_clone15/SE 0.3727 ns (at most 0.32)
                       (21 pins over at TT and at FF, the same in shift mode)
    FAIL  slack        fail hold/func/FF: -0.017772 ns, lookup[3].tlb_bank.set_state[198].recent/QN to invalidation.in_pages[2]/SI;
                       6 of 40654 endpoints miss, by 0.04458 ns in all (the same in shift mode)
    FAIL  clocks       fail port_skew/func/SS/clk_core: 0.064347 ns (at most 0.05555), response[3].response_port.response_valid/CLK
                       at 0.1976, mean 0.2619; 2 of 847 port registers over
    SIGNOFF FAIL redgum_iotlb (not signed off): 21 passed; failed: equiv, rtl, structure, slack, clocks, electrical, goals

``goals`` and ``clocks`` also ask for the pending rows of the die area and
the clock pin slew to be removed, since nothing fails under them.

Causes
------

Hold at FF. The clock repeaters went in after the ECO's repair, so that the
repair would read the tree's extracted wires. They move the subtrees of the
tree by different amounts (on r23's ECO database the latest register came
18.6 ps earlier at SS, the earliest 26.2 ps and the port tree's root
25.0 ps), and only the threshold-voltage swaps repaired hold after them.
Scan paths from the register tree into port registers then lost
their hold margin: after the ECO's route, hold at FF read -21.8 ps, and the
threshold-voltage swaps (21 of them, on launching clock gates and capturing
registers) brought it to -17.8 ps at ``invalidation.in_pages[2]``, -13.5 ps
at ``host_cmp_id[3]`` and -7.0 ps at ``invalidation.in_pages[0]``, all on
scan inputs, and to -5.0 ps on three ``retire_slot_q`` data inputs in the
flow's shift reading. On the ECO database, before the route, the global-route
estimate had shown 13 endpoints under 0 with the worst at -15.7 ps.

Netlist loop on ``scan_out[2]``. The ECO's scan-out repeaters moved the port
onto a new net and left the port buffer on the old one. Only on
``scan_out[2]`` was that old net named after the port (the other ports' nets
are ``scan_port_net_N``), so the written netlist joined the buffer's net to
the port, a loop through the three repeaters with two drivers. The database
itself holds no loop; the scan shift simulation of the final netlist passed.

Scan enable slew. The net ``net26259``, driven by ``wire26259``
(BUFx16f) and feeding 48 scan enable pins of miss table and request port
clock gates, reads 200.8 ps at its worst pin on the first route and
372.7 ps on the ECO's route, with the same 35 fF of wire and the same 22 ps
at the driver's input. The ECO's route of that net has more resistance; the
ECO repairs slew before its route and not after it.

Port skew at SS. The port registers' tree is the one of run r24's
placement. Its early branch (``clkbuf_leaf_3_port_clock``, the response
ports' ``response_valid`` registers) is 64.3 ps ahead of the mean; the same
spread reads 74 to 76 ps in an estimate without derates on r24's global
route, on r25's final route and with the repeaters of r26 alike, so it does
not come from the repeaters. Run r23's port tree, on its own placement, read
44.9 ps.

Insertion delay
---------------

The estimate that decided the repeaters routes the database globally as the
ECO stage does (every wire off, the ECO's clock layers M6 and M7 and its
adjustments) and measures as the insertion check does
(``CHECK_GLOBAL_ROUTE=1`` in ``scripts/check_insertion.tcl``):

.. list-table::
   :header-rows: 1

   * - Database
     - Estimate at SS
     - Routed (own check)
   * - r23 ECO placement
     - 357.0 ps
     - 356.2 ps
   * - r23 ECO placement, 27 repeaters over 90 um
     - 338.4 ps
     - not routed
   * - r25 ECO placement, 31 repeaters
     - 331.7 ps
     - 337.0 ps

On r23, the stages that set the latest arrival were the root's 125 um branch
to the east half (91.7 ps at SS, 223 ps slew at its load) and a fourth-level
fan of 130 um (65.7 ps); the ECO's global route had taken the east branch
38 um out of its way, 19 ps later than a straight route of the same net.
Larger root buffers read later, not earlier (BUFx24 at the root: +2.2 ps on
r24's global route; at the first three levels: +35 ps), since their input
pins load the wires ahead of them. A shortest-path topology for every tree
net (``set_routing_alpha 1.0``) gained 4.7 ps on r23's ECO placement.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Peak (MB)
   * - synth
     - 164
     - 540
   * - power
     - 99
     - 2,055
   * - global_place
     - 267
     - 1,268
   * - clock_repair
     - 186
     - 2,180
   * - global_route
     - 603
     - 3,791
   * - detail_route
     - 6,368
     - 26,270
   * - eco_place
     - 246
     - 4,619
   * - eco
     - 5,695
     - 27,818
   * - eco_vt
     - 286
     - 4,249
   * - eco_report
     - 292
     - 1,960
   * - sign-off
     - 1,595
     - 15,204

Global routing ended with no overflow at setup +13.74 ps and hold +3.89 ps
estimated, as in r24. The first route took seven passes (22,353, 5,006,
4,369, 92, 12, 11 and 0 violations), and the ECO's route of every net eight
(22,972, 4,967, 4,587, 96, 13, 11, 4 and 0). The ECO found setup -31.1 ps and hold
-7.9 ps with SS and FF in one session, added 74 scan-out repeaters, 79 slew
buffers, 159 hold buffers and 31 clock repeaters, and resized 47 cells.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - r25
     - r23
   * - Die
     - 183.168 x 274.752 um (50,326 um2)
     - 183.276 x 274.914 um (50,385 um2)
   * - Setup WNS func SS / TT / FF
     - +6.4 / +169.0 / +191.6 ps
     - +7.2 / +168.4 / +189.9 ps
   * - Setup WNS shift SS / TT / FF
     - +770.5 / +881.3 / +943.1 ps
     - +771.9 / +882.8 / +943.9 ps
   * - Hold WNS SS / TT / FF
     - +19.8 / +1.1 / -17.8 ps (6 endpoints, TNS -44.6 ps)
     - +32.3 / +15.4 / +1.7 ps
   * - Signal slew, worst
     - 372.7 ps at SS, 48 pins over 320 ps
     - 299.1 ps at SS
   * - Clock pin slew at TT
     - 41.9 ps
     - 60.057 ps
   * - Port skew SS / TT / FF
     - 64.3 / 51.7 / 45.4 ps (limit 55.6 ps)
     - 44.9 / 35.6 / 31.3 ps
   * - Port clock arrival mean SS / TT / FF
     - 261.9 / 210.7 / 185.1 ps
     - 280.5 / 230.3 / 205.1 ps
   * - IR drop at the virus load, VDD / VSS
     - 1.15% / 1.22%
     - 1.22% / 1.21%
   * - Power at TT, virus window
     - 140.22 mW
     - 140.17 mW
   * - Router violations, open nets, DRC, LVS
     - 0, 0 of 112,137, pass, pass
     - 0, 0 of 112,609, pass, pass

Own checks and power
--------------------

::

    insertion: ss, registers up to 337.0 ps (latest invalidation.in_pages[1]), macros at most 183.4 ps
    insertion: ss, macro lead over the registers feeding it at least 53.7 ps (lookup[3].tlb_bank.data_memory.macro)
    insertion: ss, worst hold slack into the macros' inputs 111.2 ps, worst setup slack from their outputs 59.9 ps
    insertion: PASS at ss
    insertion: ff, registers up to 243.8 ps (latest invalidation.in_pages[1]), macros at most 130.8 ps
    insertion: ff, macro lead over the registers feeding it at least 32.3 ps (lookup[3].tlb_bank.data_memory.macro)
    insertion: ff, worst hold slack into the macros' inputs 42.1 ps, worst setup slack from their outputs 361.3 ps
    insertion: note, macro lead under the planned 45.0 ps at ff
    insertion: PASS at ff
    scan shift: PASS, 17 chains
    xcheck: PASS
    slvt: 118192 cells, RVT 89171, LVT 16848, SLVT 12173
    slvt: PASS, SLVT share 10.3% against a limit of 25%
    ir: VDD PASS, 8.0 mV at (39.2, 178.9) um at the measured load, 1.43% of 0.7 V at 1.25 times load (at most 3.0%)
    ir: VSS PASS, 8.5 mV at (39.2, 96.0) um at the measured load, 1.52% of 0.7 V at 1.25 times load (at most 3.0%)
    views: FAIL, timing_func_ss (the loop through the scan_out[2] repeaters, above)

The views check stopped at its timing read-back, so ``make`` did not run
the insertion check that depends on it; the insertion figures above are
``scripts/check_insertion.tcl`` run by hand on the final database with the
views' SPEF at each corner, as ``make check-insertion`` runs it. The read-backs before the timing one
passed: the LEF (outline, 1,029 signal pins, the M8 and M9 straps as
supply pins), the switching activity (``clk_core`` 512 toggles), the IR
maps (OpenROAD, 1.25 times the virus load: 2.31% VDD, 2.46% VSS), the GDS
and the power netlist. The timing read-backs at TT and FF, in shift mode,
and the Liberty read-backs come after it and did not run.

Power at TT: 140.22 mW in the virus window (78.6 mW of it in the macros),
118.49 mW over the whole virus run, 111.59 mW on the sustained workload.
Stage memory (``make check-memory``): 32 stages, the highest peak 27.17 GiB in
``eco``, within 36 GiB; the views check, which failed, is not among them.

r26: the repeaters in the clock tree stage, to global routing
-------------------------------------------------------------

At f1ec3ee the repeaters move from ``flow/eco.tcl`` to ``flow/cts.tcl``,
after the tree and the macro and port branches and before the tree's
double-width rule, the legalization and every timing repair; the reach (90
um) is in ``flow/config.tcl``. Run r26 ran ``cts`` to ``global_route`` with
that code on r25's placed database, in a folder of its own, with the reach
set in ``flow/cts.tcl`` so that the earlier stages stayed up to date: 30
repeaters, no placement failure, setup +16.47 ps and hold +2.31 ps estimated
after the global-route repair (r24: +13.74 and +3.89). On the global route,
the insertion estimate at SS reads 326.6 ps against r24's 334.3 ps on the
same estimate (at FF 231.3 against 248.0 ps), hold into the macros' inputs
at FF +44.5 ps and setup from their outputs at SS +50.0 ps. r26 is not
routed; the port skew of its placement stays as r24's (estimate above).

From f1ec3ee the ECO's scan-out repeaters leave the port on its own net: the
buffer's output moves to a new net and the last repeater drives the port's
net. Run on r25's first route and written out, every scan-out port has one
driver and the netlist has no loop; no layout has been routed with it yet.
