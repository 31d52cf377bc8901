# redgum_iotlb

redgum_iotlb is the device TLB with PASID invalidation that sits between one
DMA cluster (west) and the host interface block (east) of an inference
accelerator. It translates the DMA engines' 48-bit virtual addresses under a
20-bit PASID into 52-bit physical addresses through four two-way TLB banks,
tracks every translation that a DMA engine still holds, and completes the
host's invalidations in arrival order once nothing they cover is in use. It is
implemented flat in ASAP7 at 900 MHz, with 12 SRAM macros.

The design is not signed off. Its layout, run r27, is the RTL with two defects fixed
(review items F1 and F2: CLEAN set over an enable at the completion edge,
and an invalidation held up by a re-pointed context), built by
`make signoff SIGNOFF_FLAGS=--record` from an empty build folder with the
outline frozen at RTL freeze: die 183.168 x 274.752 um (50,326 um2). The
clock tree has repeaters on its long branches and pad buffers that balance
the port registers' tree, the ECO repairs slew with room for its own route,
and a last stage repairs hold on the routed database with buffer chains in
place of decaps and fillers, routing only the nets that it changes.
Sign-off of that database (r27a) passes 27 checks, among them port skew
(51.2 ps at SS against 55.6 ps), signal slew (282.9 ps against 320 ps),
clock pin slew (43.2 ps at TT against 60 ps), structure, equivalence, DRC,
LVS and IR drop, and fails on hold alone: -12.8 ps at FF on 72 of 40,654
endpoints and -6.8 ps at TT on 9, all on DMA port inputs into port
registers. The hold stage on the routed database (`make eco_hold`) was
added for those endpoints after r27a. In run r27b its route of the changed
nets and of the nets of the cells beside its 233 new buffers reached 0
router violations, and the stage then stopped on a wrong count of its own
(the nets without wires, counted after the new chains' nets existed),
fixed at a3336ff; no database with the hold stage has been signed off.

<img src="runs/r27/routed.png" alt="Routed layout, run r27" width="300">

The picture is the routed block of run r27. The west band holds the four
port slices with their descriptor macros, the two rows of bank macros face
their bank channels, and the central channel runs west to east between the
rows.

## Targets and measured results

Figures are sign-off's, from run r27a: `make signoff SIGNOFF_FLAGS=--record`
from an empty build folder, begun at ae76cc4, whose ECO stages, final
database and sign-off ran at 40ec487 (each stage before them has the same
inputs at both commits), with extracted parasitics, unless the row names the
project's own check. The own checks of r27a were run by hand on its final
database, as `make signoff` runs them, before the hold stage replaced it.

| target | limit | measured | run, commit |
|---|---|---|---|
| translation hit latency | 8 cycles at most | 7 cycles | r27a, 40ec487 (bench) |
| throughput, four ports on distinct banks | 4,000 per 1,000 cycles | 4,000 | r27a, 40ec487 (bench) |
| sustained throughput, uniform traffic, 2% misses, 100-cycle fills | 2,500 per 1,000 cycles at least | 2,920 | r27a, 40ec487 (bench) |
| PASID-wide sweep, invalidation to completion | 264 cycles at most | 263 | r27a, 40ec487 (bench) |
| mutants caught, all / control | 85% / 70% | 96.7% / 95% (29 of 30, 19 of 20), from design.json's own runs | r27a, 40ec487 |
| RTL line and branch coverage over all runs | 90% each | 100% / 100% (one written exclusion) | r27a, 40ec487 |
| size | about 100,000 cells (planned 50,000, corrected, see the specification) | 99,431 cells at synthesis; 119,699 routed, plus 192,610 decaps and fillers | r27a, 40ec487 |
| die area, outline at RTL freeze | 50,326 um2 at most | die 183.168 x 274.752 um (50,326 um2), core 48,337 um2 | r27a, 40ec487 |
| SLVT share | 25% of cells at most | 10.5% of 119,699 cells routed (own check) | r27a, 40ec487 |
| setup WNS, func, SS / TT / FF | 0 or better | +5.9 / +168.4 / +191.2 ps, TNS 0 | r27a, 40ec487 |
| setup WNS, shift, SS / TT / FF | 0 or better | +771.6 / +882.0 / +943.6 ps | r27a, 40ec487 |
| hold WNS, both modes, SS / TT / FF | 0 or better | **missed**: +4.5 / -6.8 / -12.8 ps, the same in both modes; at FF 72 of 40,654 endpoints miss (-297.1 ps in all), at TT 9 (-21.2 ps) | r27a, 40ec487 |
| signal slew | 320 ps at most | 282.9 ps at SS, 280.0 ps at TT, 286.6 ps at FF, 0 pins over | r27a, 40ec487 |
| global route overflow | 0 | 0 | r27, ae76cc4 |
| router violations, open nets, DRC, LVS | 0, 0, pass, pass | 0, 0 of 113,644, pass, pass | r27a, 40ec487 |
| stage peak memory, router at 14 threads | every stage within 36 GiB | highest 30.18 GiB (the ECO's route of every net: 3,575 s, 30,901 MB; the first route: 3,446 s, 29,802 MB; MB as GNU time counts them, in KiB / 1024) | r27a, 40ec487 |
| clk_core insertion delay, SS / FF, BUFx2 driver | 350 ps at most | 337.9 ps at SS (latest `invalidation.in_pages[1]`), 244.4 ps at FF (own check) | r27a, 40ec487 |
| hold into the macros' inputs at FF, setup from their outputs at SS (what the macro clock lead serves) | 0 or better | +36.1 ps / +40.2 ps (own check); the lead itself is 29.5 ps at FF (planned 45 ps) and 51.6 ps at SS (own check) | r27a, 40ec487 |
| clk_core port skew, SS / TT / FF | 55.6 ps at most | 51.2 / 45.8 / 43.4 ps, 0 of 847 port registers over | r27a, 40ec487 |
| clock pin slew, TT | 60 ps at most | 43.2 ps, 0 of 18,004 clock pins over | r27a, 40ec487 |
| static IR drop at the power-virus load, VDD / VSS | 2.4% at most | 1.15% / 1.22% | r27a, 40ec487 |
| static IR drop at 1.25 times power-virus load | 3% at most | 1.43% / 1.52% (own check) | r27a, 40ec487 |
| power grid | (design) | M5 0.12 um straps in pairs at 2.7 um pitch, M6 0.288 um at 5.4 um, M7 0.544 um at 5.4 um, M8 and M9 2.0 um at 6.25 um under the bumps | r10, 492e5c9 (unchanged since) |
| power at TT, virus window / whole virus run / sustained workload | reported | 140.26 mW in the virus window, of which macros 78.6 mW (the specification's 38.0 mW plus their own Liberty power); the whole virus run and the sustained workload were not measured on r27a | r27a, 40ec487 |
| scan chains | 16 in clk_core, 1 in hclk | 16 of 1,117 to 1,122 flops and 1 of 70; shift simulation passes on the final netlist (own check) | r27a, 40ec487 |

## What is closed and what is open

The specification, the interface, the review table and the protocol models
are complete. The RTL of every unit is at full size; it was frozen at
108d371, and f54dde6 fixes two defects that broke interface rules under
legal input (F1 and F2 in the review table), each with a test in the
directory run that failed before the fix. The testbench's twelve runs pass
on the RTL, the synthesized netlist and the final netlist with the four
bench goals met. Mutants are above their bars and line and branch coverage
is full, both from design.json's own runs and both in CI. The flow runs
from synthesis through scan stitching, clock tree, repair and routing, the
ECO on the routed database (repair on the extracted wires, a whole route,
then threshold-voltage swaps for setup and hold that keep every wire), the
hold stage, to the final database, GDS and the hand-off views, which
`make views` reads back. The design is flat, so flat timing across a
hierarchy does not apply.

Closed on run r27a, against run r25: port skew at SS (51.2 ps, from
64.3 ps), the scan enable slew (282.9 ps worst, from 372.7 ps), the loop
through the `scan_out[2]` repeaters (structure, equivalence and RTL checks
pass), with the die at the frozen outline (50,326 um2), clock pin slew at
TT (43.2 ps) and the insertion delay at SS (337.9 ps, own check) still met.

Open, with a row in `signoff/pending`:
- Hold at FF and TT on r27a: -12.8 ps at FF (72 endpoints) and -6.8 ps at
  TT (9), all on DMA port inputs into port registers, the worst
  `dma3_ret_slot[6]` into `response[3].tracker.retire_slot_q[6]` behind a
  pad that the ECO added ahead of its leaf. The ECO repairs hold on the
  first route's wires in the functional mode; its route of every net then
  moved the clock arrivals, and the added pads' nets came out slower than
  repaired. The hold stage (`make eco_hold`, a3336ff) puts buffer chains
  at the 167 endpoints under 5 ps in either mode at SS or FF (233 buffers
  on r27a's database) and routes only the changed nets and those of the
  cells beside the new buffers. In run r27b that route (1,403 nets) reached
  0 router violations in 23 passes, and the stage then failed its own
  check of nets without wires, which counted the new chains' nets before
  the route as missing wires; a3336ff counts before the chains. The stage
  has to run again, then sign-off; no database with it has been signed
  off.
- `signoff run --release` has not been run on r27, since sign-off fails.

What is thin or was found on the way:
- Setup at SS passes by 5.9 ps and port skew at SS by 4.4 ps (the latest
  port register, `invalidation.in_pages[1]`, sits on the long branch to
  `invalidation.in_gate`, which no pad serves).
- The clock tree stage's pads come from a placement estimate whose spread
  is about 1.5 times the routed one; the ECO's extraction session corrects
  them from a global route made as the ECO routes (6 pads off and 3 on in
  r27). The same estimate predicts the insertion delay
  (`CHECK_GLOBAL_ROUTE=1` in `scripts/check_insertion.tcl`): 333.8 ps on
  r27's ECO placement against 337.9 ps routed, 331.7 ps on r25's against
  337.0 ps.
- The ECO's repair of slew to 45% under the limit buffered 1,108 nets
  (1,941 buffers, 1.1% more cell area); on r25's two routes one net's slew
  rose 1.77 times from the first route to the ECO's.
- The macro clock lead at FF is 29.5 ps against the planned 45 ps;
  it is a means, and the hold into the macros' inputs at FF (+36.1 ps) and
  the setup from their outputs at SS (+40.2 ps) pass (own check).
- The detailed router's own check and sign-off's decks agree on r27a (no
  marker), but the drc deck runs on a sample of the die's windows, so a
  marker outside the sample would go unseen. `eco_drc` routes a net again
  only from a listed marker.
- Two mutants survive, 11 and 93. Neither changes anything that a legal
  input can show, as the specification argues under "Mutants that survive".
- The new tests do not check that a re-pointed context's old invalidation
  sets no flag of the entry.

Releases: release 1.0 is 860a358 (run r13) and release 1.1 is 56b3543
(run r22); neither is signed off. Run r20 (feafa77) ended SIGNOFF PASS with
every own check on a database put together stage by stage, with the RTL
before the fixes F1 and F2. `tests/eco_drc/run.sh` checks the marker test of
`make eco_drc` on run r19's database (74e707d), and the trial scripts in
`runs/r21/` run on run r14's global route (76b043d); neither is part of the
build or CI.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command: the bench, coverage and mutants through `signoff run --only`, the flow to global placement with its own checks and the bad inputs that must fail them, and the early sign-off on the placed database |
| `make place` | synthesis, floorplan, power grid, taps, scan replacement, global and detailed placement |
| `make route` | clock tree (with repeaters on its long branches and pad buffers ahead of the port registers' early leaves, from a placement estimate), scan stitching after the tree, repair at SS and FF, global and detailed routing, then `make eco_place`, `make eco`, `make eco_vt`, `make eco_drc`, `make eco_hold` and `make eco_report` |
| `make eco_place` | the extraction of the routed database, in a session of its own that also routes it globally as the ECO will and lists the port tree's pads to take off or add; then those edits, repeaters on the long scan-out port nets, and slew (to 45% under the limit), setup and hold repair on the extracted wires |
| `make eco` | a detailed route of every net from a whole global route of the repaired database, with the clock tree's inner nets on M6 and M7 |
| `make eco_vt` | threshold-voltage swaps, with the same outline and pins, for the setup misses left after `make eco` (chosen by the resizer in one session, applied to the database in another) and for hold misses at FF; fails if a wire is lost |
| `make eco_drc` | the nets at the markers listed in `flow/eco_drc_markers.txt` routed again, each with its spot blocked on the marker's layer and every other wire kept; with no marker listed (as now) the database passes on unchanged |
| `make eco_hold` | hold repair on the routed database: each endpoint under 5 ps of hold in either mode at SS or FF (one corner and one mode a session, as sign-off reads them) gets a chain of buffers in place of decaps and fillers near it, as long as setup at SS keeps 15 ps, and only those nets are routed again |
| `make eco_report` | setup and hold of the finished route, one corner and one mode per session, as sign-off reads them |
| `make ir-estimate IR_POWER=...` | static IR drop of the power grid on the placed database, loaded with the instance power of an earlier sign-off run, to judge a grid before routing |
| `make gds` | the final database with fillers, its DEF and netlists, and the GDS |
| `make model` | the protocol models (Murphi, through rumur) and the throughput model, outside CI |
| `make signoff` | every stage to GDS, the whole sign-off, then the hand-off views and the own checks (scan shift, insertion delay, four-state reset, SLVT share, IR maps at 1.25 times load for VDD and VSS) and the power of the whole virus run and the sustained workload, then every stage's time and peak memory against 36 GiB (`make check-memory`); `SIGNOFF_FLAGS=--record` records the run's figures in `runs/signoff.csv` |
| `make views` | the hand-off views in `build/redgum_iotlb/views/`, from the final database and GDS: a copy of the GDS, the abstract LEF with the M8 and M9 straps as supply pins, the netlist with and without supply connections, SPEF and Liberty at SS, TT and FF (one corner a session), the func and shift SDC written whole, the power virus window's switching activity on the final netlist (SAIF, from Verilator) and OpenROAD's static IR drop maps at 1.25 times the virus load for VDD and VSS (CSV); then it reads each view back in OpenROAD, KLayout, OpenSTA or Python and fails on one that does not read |

The project needs the installed `signoff` command (the sign-off tool: only
its SIGNOFF PASS counts as signed off), Yosys with read_slang, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs Debian's
`rumur` package.

Every stage runs under GNU time, which keeps its time and peak memory in its
build folder. The detailed router runs at 14 threads in windows of 14 routing
cells (`flow/router.tcl`, through the router's step mode), which held both
whole-die routes of run r27 to 30.2 GiB where the router's own 7-cell windows
took 48 GB (runs r14 and r21). Build products go to `build/`, which is never
committed.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports and registers, enough to verify from
- `doc/protocol.rst`: the protocol models and their findings
- `doc/design_review.rst`: review findings with their fixes and covering tests
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something;
  `runs/r27_port_tree.rst` is the latest whole run, and
  `runs/r20_signoff_pass.rst` the last that ended SIGNOFF PASS
