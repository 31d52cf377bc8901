# redgum_iotlb

redgum_iotlb is the device TLB with PASID invalidation that sits between one
DMA cluster (west) and the host interface block (east) of an inference
accelerator. It translates the DMA engines' 48-bit virtual addresses under a
20-bit PASID into 52-bit physical addresses through four two-way TLB banks,
tracks every translation that a DMA engine still holds, and completes the
host's invalidations in arrival order once nothing they cover is in use. It is
implemented flat in ASAP7 at 900 MHz, with 12 SRAM macros.

The design is not signed off. Its latest layout, run r23, is the RTL with
two defects fixed (review items F1 and F2: CLEAN set over an enable at the
completion edge, and an invalidation held up by a re-pointed context),
rebuilt from an empty build folder. Sign-off ends SIGNOFF FAIL on two items
only: the die is 59 um2 over the outline fixed at RTL freeze (50,385 um2
against 50,326 um2), and two clock pins read 60.057 ps of slew at TT
against 60 ps. Of the own checks, the `clk_core` insertion delay at SS is
356.2 ps against 350 ps. The flow at 2517a82 fixes the causes of the first
two and estimates the third 14.5 ps lower; it has been run to global
routing only (run r24), so no miss is shown closed. Every other sign-off
check and every other own check passes on r23.

<img src="runs/r23/routed.png" alt="Routed layout, run r23" width="300">

The picture is the routed block of run r23. The west band holds the four
port slices with their descriptor macros, the two rows of bank macros face
their bank channels, and the central channel runs west to east between the
rows.

## Targets and measured results

Figures are sign-off's, from run r23: `make gds` from an empty build folder
at f54dde6, then `make signoff SIGNOFF_FLAGS=--record` at 103cfbf, whose
flow stages have the same inputs, with extracted parasitics, unless the row
names the project's own check.

| target | limit | measured | run, commit |
|---|---|---|---|
| translation hit latency | 8 cycles at most | 7 cycles | r23, 103cfbf (bench) |
| throughput, four ports on distinct banks | 4,000 per 1,000 cycles | 4,000 | r23, 103cfbf (bench) |
| sustained throughput, uniform traffic, 2% misses, 100-cycle fills | 2,500 per 1,000 cycles at least | 2,920 | r23, 103cfbf (bench) |
| PASID-wide sweep, invalidation to completion | 264 cycles at most | 263 | r23, 103cfbf (bench) |
| mutants caught, all / control | 85% / 70% | 96.7% / 95% (29 of 30, 19 of 20), from design.json's own runs | r23, 103cfbf |
| RTL line and branch coverage over all runs | 90% each | 100% / 100% (one written exclusion) | r23, 103cfbf |
| size | about 100,000 cells (planned 50,000, corrected, see the specification) | 99,431 cells at synthesis; 118,669 routed, plus 175,490 decaps and fillers | r23, 103cfbf |
| die area, outline at RTL freeze | 50,326 um2 at most | **missed**: die 183.276 x 274.914 um (50,385 um2), core 48,415 um2; the floorplan at 2517a82 gives 183.168 x 274.752 um (50,326 um2) again (r24, to global routing) | r23, 103cfbf; r24, 2517a82 |
| SLVT share | 25% of cells at most | 10.2% routed (own check) | r23, 103cfbf |
| setup WNS, func, SS / TT / FF | 0 or better | +7.2 / +168.4 / +189.9 ps, TNS 0 | r23, 103cfbf |
| setup WNS, shift, SS / TT / FF | 0 or better | +771.9 / +882.8 / +943.9 ps | r23, 103cfbf |
| hold WNS, both modes, SS / TT / FF | 0 or better | +32.3 / +15.4 / +1.7 ps, TNS 0 | r23, 103cfbf |
| signal slew | 320 ps at most | 0 pins over; worst 299.1 ps at SS, 275.1 ps at TT, 287.6 ps at FF | r23, 103cfbf |
| global route overflow | 0 | 0 | r23, f54dde6 |
| router violations, open nets, DRC, LVS | 0, 0, pass, pass | 0, 0 of 112,609, pass, pass | r23, 103cfbf |
| stage peak memory, 8 threads | every stage within 36 GiB | highest 26.08 GiB (the first route: 4,951 s, 26,705 MB; the ECO's route of every net: 5,288 s, 26,689 MB; MB as GNU time counts them, in KiB / 1024) | r23, f54dde6 |
| clk_core insertion delay, SS / FF, BUFx2 driver | 350 ps at most | **missed**: 356.2 ps at SS (latest `directory.entry_pasid[451]`), 271.4 ps at FF (own check) | r23, 103cfbf |
| hold into the macros' inputs at FF, setup from their outputs at SS (what the macro clock lead serves) | 0 or better | +42.7 ps / +65.5 ps (own check); the lead itself is 42.8 ps at FF (planned 45 ps) and 71.1 ps at SS (own check) | r23, 103cfbf |
| clk_core port skew, SS / TT / FF | 55.6 ps at most | 44.9 / 35.6 / 31.3 ps | r23, 103cfbf |
| clock pin slew, TT | 60 ps at most | **missed**: 60.057 ps at 2 of 18,004 clock pins, both behind one ICGx1 copy of a clock gate | r23, 103cfbf |
| static IR drop at the power-virus load, VDD / VSS | 2.4% at most | 1.22% / 1.21% | r23, 103cfbf |
| static IR drop at 1.25 times power-virus load | 3% at most | 1.52% / 1.52% (own check) | r23, 103cfbf |
| power grid | (design) | M5 0.12 um straps in pairs at 2.7 um pitch, M6 0.288 um at 5.4 um, M7 0.544 um at 5.4 um, M8 and M9 2.0 um at 6.25 um under the bumps | r10, 492e5c9 (unchanged since) |
| power at TT, virus window / whole virus run / sustained workload | reported | 140.17 / 118.43 / 111.54 mW, of which macros 78.6 / 78.4 / 78.4 mW (the specification's 38.0 mW plus their own Liberty power) | r23, 103cfbf |
| scan chains | 16 in clk_core, 1 in hclk | 16 of 1,118 to 1,122 flops and 1 of 70; shift simulation passes on the final netlist (own check) | r23, 103cfbf |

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
back. Every stage of r23 stayed under 36 GiB. The design is flat, so flat
timing across a hierarchy does not apply.

Open, with rows in `signoff/pending`:
- Die area, 50,385 um2 against 50,326 um2. The floorplan sized the core
  from the synthesized area, so the cells that the RTL fixes added widened
  it. From 2517a82 the core keeps its frozen size of 3,312 sites by
  1,001 rows; run r24 shows the outline back at 50,326 um2, at 54.08%
  utilization, to global routing.
- Clock pin slew at TT, 60.057 ps against 60 ps at two registers behind one
  ICGx1 copy of a clock gate. The tree sized each copy by its load count
  alone; from 2517a82 a copy whose registers lie more than 8 um apart
  gets at least an ICGx2.
- Insertion delay at SS (own check), 356.2 ps against 350 ps, 8.0 ps later
  than r20's 348.2 ps. On the placed database of global routing the check
  estimates 373.2 ps for r23 and 358.7 ps with the larger clock gate copies
  of 2517a82 (r24); r23's route came 17.0 ps under its estimate.
- None of the fixes has been through a whole run, and `signoff run
  --release` has not been run on r23, since sign-off fails.

What is thin or was found on the way:
- Hold at FF passes by 1.7 ps, on the scan input of
  `miss_table.entry[21].payload[81]`. The flow's own reading in shift mode
  gives -6.4 ps at FF on three retire slot inputs, because it takes its port
  budgets from another reference register than sign-off; sign-off reads no
  miss there.
- The detailed router's own check and sign-off's decks agree on r23 (no
  marker), but the drc deck runs on a sample of the die's windows (107 of
  532), so a marker outside the sample would go unseen. `eco_drc` routes a
  net again only from a listed marker.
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
| `make route` | clock tree, scan stitching after the tree, repair at SS and FF, global and detailed routing, then `make eco_place`, `make eco`, `make eco_vt`, `make eco_drc` and `make eco_report` |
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
whole-die routes of run r23 to 26.1 GiB where the router's own 7-cell windows
took 48 GB (runs r14 and r21). Build products go to `build/`, which is never
committed.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports and registers, enough to verify from
- `doc/protocol.rst`: the protocol models and their findings
- `doc/design_review.rst`: review findings with their fixes and covering tests
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something;
  `runs/r23_fixed_rtl.rst` is the latest whole run, and
  `runs/r20_signoff_pass.rst` the last that ended SIGNOFF PASS
