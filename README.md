# redgum_iotlb

redgum_iotlb is the device TLB with PASID invalidation that sits between one
DMA cluster (west) and the host interface block (east) of an inference
accelerator. It translates the DMA engines' 48-bit virtual addresses under a
20-bit PASID into 52-bit physical addresses through four two-way TLB banks,
tracks every translation that a DMA engine still holds, and completes the
host's invalidations in arrival order once nothing they cover is in use. It is
implemented flat in ASAP7 at 900 MHz, with 12 SRAM macros.

The design is not signed off. Its latest layout, run r25, is the RTL with
two defects fixed (review items F1 and F2: CLEAN set over an enable at the
completion edge, and an invalidation held up by a re-pointed context),
rebuilt from an empty build folder with the outline frozen at RTL freeze,
clock gate copies sized by the spread of their registers, and repeaters on
the long branches of the `clk_core` tree put in by the ECO. It closes the
three misses of the run before it: the die is 50,326 um2, the worst clock
pin slew at TT is 41.9 ps, and the `clk_core` insertion delay at SS is
337.0 ps (own check). Sign-off ends SIGNOFF FAIL on four others:
hold at FF is 17.8 ps short on six inputs, port skew at SS is 64.3 ps
against 55.6 ps, 48 scan enable pins read up to 372.7 ps of slew against
320 ps, and the written netlist has a loop through the `scan_out[2]`
repeaters. The flow at f1ec3ee puts the clock repeaters in ahead of every
repair and leaves each scan-out port on its own net; it has been run to
global routing only (run r26). Port skew and the scan enable slew have no
fix yet.

<img src="runs/r25/routed.png" alt="Routed layout, run r25" width="300">

The picture is the routed block of run r25. The west band holds the four
port slices with their descriptor macros, the two rows of bank macros face
their bank channels, and the central channel runs west to east between the
rows.

## Targets and measured results

Figures are sign-off's, from run r25: `make signoff SIGNOFF_FLAGS=--record`
from an empty build folder, whose ECO stages and sign-off ran at 08061e1
(the stages before them have the same inputs at d9a2bfc, where the run
began), with extracted parasitics, unless the row names the project's own
check.

| target | limit | measured | run, commit |
|---|---|---|---|
| translation hit latency | 8 cycles at most | 7 cycles | r25, 08061e1 (bench) |
| throughput, four ports on distinct banks | 4,000 per 1,000 cycles | 4,000 | r25, 08061e1 (bench) |
| sustained throughput, uniform traffic, 2% misses, 100-cycle fills | 2,500 per 1,000 cycles at least | 2,920 | r25, 08061e1 (bench) |
| PASID-wide sweep, invalidation to completion | 264 cycles at most | 263 | r25, 08061e1 (bench) |
| mutants caught, all / control | 85% / 70% | 96.7% / 95% (29 of 30, 19 of 20), from design.json's own runs | r25, 08061e1 |
| RTL line and branch coverage over all runs | 90% each | 100% / 100% (one written exclusion) | r25, 08061e1 |
| size | about 100,000 cells (planned 50,000, corrected, see the specification) | 99,431 cells at synthesis; 118,192 routed, plus 176,574 decaps and fillers | r25, 08061e1 |
| die area, outline at RTL freeze | 50,326 um2 at most | die 183.168 x 274.752 um (50,326 um2), core 48,337 um2 | r25, 08061e1 |
| SLVT share | 25% of cells at most | 10.3% of 118,192 cells routed (own check) | r25, 08061e1 |
| setup WNS, func, SS / TT / FF | 0 or better | +6.4 / +169.0 / +191.6 ps, TNS 0 | r25, 08061e1 |
| setup WNS, shift, SS / TT / FF | 0 or better | +770.5 / +881.3 / +943.1 ps | r25, 08061e1 |
| hold WNS, both modes, SS / TT / FF | 0 or better | **missed**: +19.8 / +1.1 / -17.8 ps; at FF 6 of 40,654 endpoints miss, TNS -44.6 ps | r25, 08061e1 |
| signal slew | 320 ps at most | **missed**: 48 pins over at SS, 21 at TT and at FF, all scan enable pins of one net; worst 372.7 ps at SS, 371.2 ps at TT, 381.1 ps at FF | r25, 08061e1 |
| global route overflow | 0 | 0 | r25, d9a2bfc |
| router violations, open nets, DRC, LVS | 0, 0, pass, pass | 0, 0 of 112,137, pass, pass | r25, 08061e1 |
| stage peak memory, 8 threads | every stage within 36 GiB | highest 27.17 GiB (the first route: 6,368 s, 26,270 MB; the ECO's route of every net: 5,695 s, 27,818 MB; MB as GNU time counts them, in KiB / 1024) | r25, 08061e1 |
| clk_core insertion delay, SS / FF, BUFx2 driver | 350 ps at most | 337.0 ps at SS (latest `invalidation.in_pages[1]`), 243.8 ps at FF (own check) | r25, 08061e1 |
| hold into the macros' inputs at FF, setup from their outputs at SS (what the macro clock lead serves) | 0 or better | +42.1 ps / +59.9 ps (own check); the lead itself is 32.3 ps at FF (planned 45 ps) and 53.7 ps at SS (own check) | r25, 08061e1 |
| clk_core port skew, SS / TT / FF | 55.6 ps at most | **missed**: 64.3 ps at SS (2 of 847 port registers), 51.7 / 45.4 ps at TT / FF | r25, 08061e1 |
| clock pin slew, TT | 60 ps at most | 41.9 ps, 0 of 18,004 clock pins over | r25, 08061e1 |
| static IR drop at the power-virus load, VDD / VSS | 2.4% at most | 1.15% / 1.22% | r25, 08061e1 |
| static IR drop at 1.25 times power-virus load | 3% at most | 1.43% / 1.52% (own check) | r25, 08061e1 |
| power grid | (design) | M5 0.12 um straps in pairs at 2.7 um pitch, M6 0.288 um at 5.4 um, M7 0.544 um at 5.4 um, M8 and M9 2.0 um at 6.25 um under the bumps | r10, 492e5c9 (unchanged since) |
| power at TT, virus window / whole virus run / sustained workload | reported | 140.22 / 118.49 / 111.59 mW, of which macros 78.6 mW in the virus window (the specification's 38.0 mW plus their own Liberty power) | r25, 08061e1 |
| scan chains | 16 in clk_core, 1 in hclk | 16 of 1,117 to 1,122 flops and 1 of 70; shift simulation passes on the final netlist (own check) | r25, 08061e1 |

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
then threshold-voltage swaps for setup and hold that keep every wire) to
the final database, GDS and the hand-off views, which `make views` reads
back; on r25 that read-back stopped at the timing views, on the
`scan_out[2]` loop. Every stage of r25 stayed under 36 GiB. The design is flat, so flat
timing across a hierarchy does not apply.

Open, with rows in `signoff/pending` (all from run r25):
- Hold at FF, -17.8 ps on the scan input of `invalidation.in_pages[2]`
  (six endpoints, TNS -44.6 ps). The ECO put its clock repeaters in after
  its repair, so only the threshold-voltage swaps repaired hold after them.
  From f1ec3ee the repeaters go in at the clock tree stage, ahead of every
  repair; run r26 shows hold +2.3 ps and setup +16.5 ps at global routing.
- Port skew at SS, 64.3 ps against 55.6 ps (2 of 847 port registers). The
  port registers' tree of this placement has an early branch at the
  response ports and long late ones; no fix yet.
- Scan enable slew, 372.7 ps against 320 ps at 48 pins at SS, on one net
  that read 200.8 ps on the first route with the same wire capacitance. The
  ECO repairs slew before its route of every net and not after it; no fix
  yet.
- A loop through the three `scan_out[2]` repeaters in the written netlist
  (structure, equivalence and RTL checks): the ECO moved the port onto a new
  net, and the old one, named after the port, stayed on the port buffer.
  From f1ec3ee the port keeps its own net; checked on r25's first route,
  not yet routed.
- `signoff run --release` has not been run on r25, since sign-off fails.

What is thin or was found on the way:
- Setup at SS passes by 6.4 ps, and hold at TT by 1.1 ps on the same scan
  input that misses at FF.
- The insertion delay was estimated before each route by routing the
  database globally as the ECO does (`CHECK_GLOBAL_ROUTE=1` in
  `scripts/check_insertion.tcl`): 357.0 ps on r23's ECO placement against
  356.2 ps routed, and 331.7 ps on r25's against 337.0 ps routed.
- The macro clock lead at FF is 32.3 ps against the planned 45 ps;
  it is a means, and the hold into the macros' inputs at FF and the setup
  from their outputs at SS pass (own check).
- The detailed router's own check and sign-off's decks agree on r25 (no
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
| `make route` | clock tree (with repeaters on its long branches), scan stitching after the tree, repair at SS and FF, global and detailed routing, then `make eco_place`, `make eco`, `make eco_vt`, `make eco_drc` and `make eco_report` |
| `make eco_place` | repeaters on the long scan-out port nets, slew, setup and hold repair on the extracted routed database (extracted in a session of its own) |
| `make eco` | a detailed route of every net from a whole global route of the repaired database, with the clock tree's inner nets on M6 and M7 |
| `make eco_vt` | threshold-voltage swaps, with the same outline and pins, for the setup misses left after `make eco` (chosen by the resizer in one session, applied to the database in another) and for hold misses at FF; fails if a wire is lost |
| `make eco_drc` | the nets at the markers listed in `flow/eco_drc_markers.txt` routed again, each with its spot blocked on the marker's layer and every other wire kept; with no marker listed (as now) the database passes on unchanged |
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
build folder. The detailed router runs at 8 threads in windows of 14 routing
cells (`flow/router.tcl`, through the router's step mode), which held both
whole-die routes of run r25 to 27.2 GiB where the router's own 7-cell windows
took 48 GB (runs r14 and r21). Build products go to `build/`, which is never
committed.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports and registers, enough to verify from
- `doc/protocol.rst`: the protocol models and their findings
- `doc/design_review.rst`: review findings with their fixes and covering tests
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something;
  `runs/r25_clock_repeaters.rst` is the latest whole run, and
  `runs/r20_signoff_pass.rst` the last that ended SIGNOFF PASS
