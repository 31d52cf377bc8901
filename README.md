# redgum_iotlb

redgum_iotlb is the device TLB with PASID invalidation that sits between one
DMA cluster (west) and the host interface block (east) of an inference
accelerator. It translates the DMA engines' 48-bit virtual addresses under a
20-bit PASID into 52-bit physical addresses through four two-way TLB banks,
tracks every translation that a DMA engine still holds, and completes the
host's invalidations in arrival order once nothing they cover is in use. It is
implemented flat in ASAP7 at 900 MHz, with 12 SRAM macros.

The design is signed off on run r27: `make signoff SIGNOFF_FLAGS=--record`
from an empty build folder, whose every stage has the inputs of 0f35989
(the ECO stages were changed while the run went on; the last make found
each stage up to date), with the outline frozen at RTL freeze (die
183.168 x 274.752 um, 50,326 um2). On its routed database the sign-off
command ends SIGNOFF PASS (28 checks passed, sign-off r27d at 0f35989) and
every check of the project's own passes, the `clk_core` insertion delay
among them (338.9 ps at SS against 350 ps). The RTL is the frozen RTL with
two defects fixed (review items F1 and F2: CLEAN set over an enable at the
completion edge, and an invalidation held up by a re-pointed context). The
clock tree has repeaters on its long branches and pad buffers that balance
the port registers' tree, the ECO repairs slew with room for its own route,
and a last stage repairs hold on the routed database with buffer chains in
place of decaps and fillers, routing again only the nets that it changes
and those of the cells beside its buffers.

<img src="runs/r27/routed.png" alt="Routed layout, run r27" width="300">

The picture is the routed block of run r27. The west band holds the four
port slices with their descriptor macros, the two rows of bank macros face
their bank channels, and the central channel runs west to east between the
rows.

## Targets and measured results

Figures are sign-off's, with extracted parasitics, from sign-off r27d of run
r27's final database at 0f35989, unless the row names the project's own
check (run by the same `make signoff`) or the bench. Run r27 began at
ae76cc4 in an empty build folder; each stage ran at the inputs that its
stamp records, and `runs/r27_port_tree.rst` gives the commit of each.

| target | limit | measured | run, commit |
|---|---|---|---|
| translation hit latency | 8 cycles at most | 7 cycles | r27d, 0f35989 (bench) |
| throughput, four ports on distinct banks | 4,000 per 1,000 cycles | 4,000 | r27d, 0f35989 (bench) |
| sustained throughput, uniform traffic, 2% misses, 100-cycle fills | 2,500 per 1,000 cycles at least | 2,920 | r27d, 0f35989 (bench) |
| PASID-wide sweep, invalidation to completion | 264 cycles at most | 263 | r27d, 0f35989 (bench) |
| mutants caught, all / control | 85% / 70% | 96.7% / 95% (29 of 30, 19 of 20), from design.json's own runs | r27d, 0f35989 |
| RTL line and branch coverage over all runs | 90% each | 100% / 100% (one written exclusion) | r27d, 0f35989 |
| size | about 100,000 cells (planned 50,000, corrected, see the specification) | 99,431 cells at synthesis; 119,932 routed, plus 194,206 decaps and fillers | r27d, 0f35989 |
| die area, outline at RTL freeze | 50,326 um2 at most | die 183.168 x 274.752 um (50,326 um2), core 48,337 um2 | r27d, 0f35989 |
| SLVT share | 25% of cells at most | 10.5% of 119,932 cells routed (own check) | r27d, 0f35989 |
| setup WNS, func, SS / TT / FF | 0 or better | +4.9 / +168.4 / +191.2 ps, TNS 0 | r27d, 0f35989 |
| setup WNS, shift, SS / TT / FF | 0 or better | +771.6 / +882.0 / +943.6 ps | r27d, 0f35989 |
| hold WNS, both modes, SS / TT / FF | 0 or better | +22.7 / +11.8 / +2.9 ps, TNS 0 | r27d, 0f35989 |
| signal slew | 320 ps at most | 283.0 ps at SS, 280.1 ps at TT, 286.7 ps at FF, 0 pins over | r27d, 0f35989 |
| global route overflow | 0 | 0 | r27, ae76cc4 |
| router violations, open nets, DRC, LVS | 0, 0, pass, pass | 0, 0 of 113,877, pass, pass | r27d, 0f35989 |
| stage peak memory, router at 14 threads | every stage within 36 GiB | highest 30.18 GiB (the ECO's route of every net: 3,575 s, 30,901 MB; the first route: 3,446 s, 29,802 MB; the hold stage: 3,165 s, 30,444 MB; MB as GNU time counts them, in KiB / 1024) | r27, 0f35989 (own check) |
| clk_core insertion delay, SS / FF, BUFx2 driver | 350 ps at most | 338.9 ps at SS (latest `invalidation.in_pages[1]`), 245.5 ps at FF (own check) | r27d, 0f35989 |
| hold into the macros' inputs at FF, setup from their outputs at SS (what the macro clock lead serves) | 0 or better | +37.1 ps / +40.1 ps (own check); the lead itself is 30.4 ps at FF (planned 45 ps) and 52.6 ps at SS (own check) | r27d, 0f35989 |
| clk_core port skew, SS / TT / FF | 55.6 ps at most | 51.0 / 45.6 / 43.2 ps, 0 of 847 port registers over | r27d, 0f35989 |
| clock pin slew, TT | 60 ps at most | 43.2 ps, 0 of 18,004 clock pins over | r27d, 0f35989 |
| static IR drop at the power-virus load, VDD / VSS | 2.4% at most | 1.15% / 1.22% | r27d, 0f35989 |
| static IR drop at 1.25 times power-virus load | 3% at most | 1.43% / 1.52% (own check) | r27d, 0f35989 |
| power grid | (design) | M5 0.12 um straps in pairs at 2.7 um pitch, M6 0.288 um at 5.4 um, M7 0.544 um at 5.4 um, M8 and M9 2.0 um at 6.25 um under the bumps | r10, 492e5c9 (unchanged since) |
| power at TT, virus window / whole virus run / sustained workload | reported | 140.35 / 118.56 / 111.71 mW, of which macros 78.6 / 78.4 / 78.4 mW (the specification's 38.0 mW plus their own Liberty power) | r27d, 0f35989 |
| scan chains | 16 in clk_core, 1 in hclk | 16 of 1,117 to 1,122 flops and 1 of 70; shift simulation passes on the final netlist (own check) | r27d, 0f35989 |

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
`make views` reads back (15 views, run r27). The design is flat, so flat
timing across a hierarchy does not apply.

Closed: every target above, on one routed database. `signoff/pending` is
gone: no check is open or waived. The sign-off command marks frozen,
antenna, rebuilt, levels and faults not applicable to this block, and its
drc check runs the deck on a sample of the die's windows (below).

Open: nothing. `signoff run signoff/redgum_iotlb.toml --release` on the
same database at 2197fed ends SIGNOFF PASS (29 checks passed, the record
21 of 21 against `runs/signoff.csv`); no release has been named on it.

What is thin or was found on the way:
- Hold at FF passes by 2.9 ps, setup at SS by 4.9 ps and port skew at SS
  by 4.6 ps (the latest port register, `invalidation.in_pages[1]`, sits on
  the long branch to `invalidation.in_gate`, which no pad serves).
- The hold stage puts its buffers in place of decaps and fillers and routes
  again every net of the cells beside them, a register's clock net
  included. From sign-off r27a (before the stage) to r27d the insertion
  delay at SS went from 337.9 to 338.9 ps and port skew at SS from 51.2 to
  51.0 ps; setup at SS went from +5.9 to +4.9 ps.
- The clock tree stage's pads come from a placement estimate whose spread
  is about 1.5 times the routed one; the ECO's extraction session corrects
  them from a global route made as the ECO routes (6 pads off and 3 on in
  r27). The same estimate predicts the insertion delay
  (`CHECK_GLOBAL_ROUTE=1` in `scripts/check_insertion.tcl`): 333.8 ps on
  r27's ECO placement against 337.9 ps after the ECO's route.
- The ECO's repair of slew to 45% under the limit buffered 1,108 nets
  (1,941 buffers, 1.1% more cell area); on r25's two routes one net's slew
  rose 1.77 times from the first route to the ECO's.
- The macro clock lead at FF is 30.4 ps against the planned 45 ps;
  it is a means, and the hold into the macros' inputs at FF (+37.1 ps) and
  the setup from their outputs at SS (+40.1 ps) pass (own check).
- OpenROAD's IR maps in the views read 2.31% / 2.47% at 1.25 times the
  load, about 1.6 times sign-off's solution, most likely because they take
  M8 and M9 at M7's sheet resistance (the kit gives none).
- The detailed router's own check and sign-off's decks agree on r27 (no
  marker), but the drc deck runs on a sample of the die's windows (107 of
  532), so a marker outside the sample would go unseen. `eco_drc` routes a
  net again only from a listed marker.
- Two mutants survive, 11 and 93. Neither changes anything that a legal
  input can show, as the specification argues under "Mutants that survive".
- The new tests do not check that a re-pointed context's old invalidation
  sets no flag of the entry.

Releases: release 1.0 is 860a358 (run r13) and release 1.1 is 56b3543
(run r22); neither is signed off. Scripts that the current layout does not
need stay in the tree, outside the build and CI: `tests/eco_drc/run.sh`
checks the marker test of `make eco_drc` on run r19's database (74e707d),
`runs/r19/clock_layers_trial.tcl` routes run r17's ECO placement globally
with a trial clock layer range (74e707d), and the trial scripts in
`runs/r21/` run on run r14's global route (76b043d).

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
  `runs/r27_port_tree.rst` is the signed-off run
