# redgum_iotlb

redgum_iotlb is the device TLB with PASID invalidation that sits between one
DMA cluster (west) and the host interface block (east) of an inference
accelerator. It translates the DMA engines' 48-bit virtual addresses under a
20-bit PASID into 52-bit physical addresses through four two-way TLB banks,
tracks every translation that a DMA engine still holds, and completes the
host's invalidations in arrival order once nothing they cover is in use. It is
implemented flat in ASAP7 at 900 MHz, with 12 SRAM macros.

The design is not signed off. Release 1.0 is commit 860a358 (run r13). Its
routed database is run r10's (every stage up to detailed routing has the
same inputs). `make signoff` on it ends SIGNOFF OPEN, every failure being a
pending row, and `signoff run --release` ends SIGNOFF FAIL on the same three
misses: setup at SS by 20.9 ps on 43 endpoints, hold at FF by 6.8 ps on 50
endpoints, and 48 pins over the slew limit. The project's own insertion
delay check fails at SS (390.5 ps against 350 ps). Static IR drop, the clock
port skew, DRC and LVS pass, and so do the other own checks. Each miss
stands in `signoff/pending` with its figure and cause.

<img src="runs/r10/routed.png" alt="Routed layout, run r10" width="300">

The picture is the routed block of run r10. The west band holds the four
port slices with their descriptor macros, the two rows of bank macros face
their bank channels, and the central channel runs west to east between the
rows.

## Targets and measured results

Figures are sign-off's, from `make signoff` at commit 860a358 (run r13) on
the routed database of run r10, with extracted parasitics, unless the row
names the project's own check. Run r10 (commit 492e5c9) gave the same
figures.

| target | limit | measured | run, commit |
|---|---|---|---|
| translation hit latency | 8 cycles at most | 7 cycles | r13, 860a358 (bench) |
| throughput, four ports on distinct banks | 4,000 per 1,000 cycles | 4,000 | r13, 860a358 (bench) |
| sustained throughput, uniform traffic, 2% misses, 100-cycle fills | 2,500 per 1,000 cycles at least | 2,920 | r13, 860a358 (bench) |
| PASID-wide sweep, invalidation to completion | 264 cycles at most | 263 | r13, 860a358 (bench) |
| mutants caught, all / control | 85% / 70% | 96.7% / 95% (29 of 30, 19 of 20), from design.json's own runs | r13, 860a358 |
| RTL line and branch coverage over all runs | 90% each | 100% / 100% (one written exclusion) | r13, 860a358 |
| size | about 100,000 cells (planned 50,000, corrected, see the specification) | 99,295 cells at synthesis; 117,756 routed, plus 173,399 decaps and fillers | r13, 860a358 |
| die area, outline at RTL freeze | 50,326 um2 at most | die 183.168 x 274.752 um (50,326 um2), core 48,337 um2 | r13, 860a358 |
| SLVT share | 25% of cells at most | 11.4% routed (own check) | r13, 860a358 |
| setup WNS, func, SS | 0 or better | -20.9 ps (43 endpoints, TNS -429.5 ps); TT +141.6 ps, FF +164.3 ps | r13, 860a358 |
| setup WNS, shift | 0 or better | +786.3 ps at SS | r13, 860a358 |
| hold WNS, both modes | 0 or better | -6.8 ps at FF (50 endpoints, TNS -99 ps); SS +16.1 ps, TT +3.9 ps | r13, 860a358 |
| signal slew | 320 ps at most | 48 pins over at SS, worst 347.6 ps | r13, 860a358 |
| global route overflow | 0 | 0 | r10, 492e5c9 (global routing stage, unchanged since) |
| router violations, DRC, LVS | 0, pass, pass | 0, pass, pass | r13, 860a358 |
| clk_core insertion delay, SS / FF, BUFx2 driver | 350 ps at most | 390.5 / 300.4 ps (own check) | r13, 860a358 |
| hold into the macros' inputs at FF, setup from their outputs at SS (what the macro clock lead serves) | 0 or better | +34.8 ps / +37.4 ps (own check); the lead itself is 43.7 ps at FF (planned 45 ps) and 68.8 ps at SS | r13, 860a358 |
| clk_core port skew, SS / TT / FF | 55.6 ps at most | 46.1 / 39.3 / 36.0 ps | r13, 860a358 |
| clock pin slew, TT | 60 ps at most | 58.7 ps | r13, 860a358 |
| static IR drop at the power-virus load, VDD / VSS | 2.4% at most | 1.16% / 1.21% | r13, 860a358 |
| static IR drop at 1.25 times power-virus load | 3% at most | 1.45% / 1.51% (own check) | r13, 860a358 |
| power at TT, virus window / whole virus run / sustained workload | reported | 140.56 / 118.89 / 111.96 mW, of which macros 78.6 / 78.4 / 78.4 mW (the specification's 38.0 mW plus their own Liberty power) | r13, 860a358 |
| scan chains | 16 in clk_core, 1 in hclk | 16 of 1,117 to 1,120 flops and 1 of 70; shift simulation passes on the final netlist (own check) | r13, 860a358 |

## What is closed and what is open

The specification, the interface, the review table and the protocol models
are complete. The RTL of every unit is at full size and frozen at 108d371.
The testbench's twelve runs pass on the RTL, the synthesized netlist and the
final netlist with the four bench goals met. Mutants are above their bars
and line and branch coverage is full, both from design.json's own runs and
both in CI. The flow runs from synthesis through scan stitching, clock tree,
repair and routing to the final database, GDS and the hand-off views, which
`make views` reads back. Sign-off's equivalence, rtl, crossings, structure,
placement, grid, routing, power, IR drop, port skew, clock slew, DRC and LVS
checks pass on r13. The project's own scan shift, four-state reset,
insertion delay, SLVT and IR checks were each shown failing on a bad input,
the insertion check's macro slack part in r13.
The design is flat, so flat timing across a hierarchy does not apply.

Open, each with its figure and cause in `signoff/pending`, and the records
of runs r10, r12 to r15:
- Setup at SS misses by 20.9 ps on 43 endpoints in release 1.0. The two
  worst paths start on registers that end a scan chain: the stitch stage
  put each scan-out port buffer at the die edge with the register's whole
  net behind it. Run r14 routed the fix (the buffer takes the port's branch
  only, beside the register), which moved the worst path onto the scan-out
  ports themselves: a chain's last register stands up to 431 um from its
  port, and scan_out[14] read -89.0 ps at SS on OpenROAD's extraction. The
  ECO stage now puts a repeater every 50 um on those nets.
- Hold at FF misses by 6.8 ps on 50 endpoints, and 48 pins are over the slew
  limit, most of them on one buffer of a bank's set-index tree.
- The ECO stages (`make eco`, `make eco_vt`) are not yet in the chain to the
  final database. In r12 their route left 26 nets open, which had followed
  stale guides of an incremental global route. In r15, on r14's database,
  the repair reached setup +15.1 ps and hold +8.0 ps on the extracted wires
  (with the margins of 15 and 8 ps); routing only the changed nets stopped
  after 63 minutes on pins of untouched nets (DRT-1231), so the stage routes
  every net from a whole global route. That route ended with 0 router
  violations in 2 h 02 min, and on OpenROAD's extraction setup at SS came to
  -20.9 ps (TNS -80.3 ps) and hold to -1.1 ps on one endpoint. The
  threshold-voltage stage and sign-off have not run on it yet.
- Insertion delay is 390.5 ps at SS against 350 ps with the BUFx2 clock
  driver of the limits. Three attempts did not close it: the root at the
  tree's centre (r09, 393.8 ps), the root beside the port with double-width
  clock nets (r10, 390.5 ps), and an entry buffer at the port with the root
  at the centre (r11, a placed estimate of 352.4 ps against r10's 366.1 ps,
  not routed). Most registers are gated and sit behind eight buffer stages.
  On r10's latest register at SS, 80 ps is the wire from the root beside
  the port to the tree's first level (125 um, six loads) and 46 ps the wire
  from the tree's last level to a cluster buffer. A probe on r10's database
  that split the root net with two buffers moved the placed estimate from
  366.1 to 339.9 ps (runs/r15_eco.rst); it is not in the flow.
- Two mutants survive, 11 and 93. Neither changes anything that a legal
  input can show, as the specification argues under "Mutants that survive".

The macro lead at FF (43.7 ps against a planned 45 ps) is no longer an open
item: it is the means to the macros' input hold, which passes at FF, and the
specification now states it so.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command: the bench, coverage and mutants through `signoff run --only`, the flow to global placement with its own checks and the bad inputs that must fail them, and the early sign-off on the placed database |
| `make place` | synthesis, floorplan, power grid, taps, scan replacement, global and detailed placement |
| `make route` | clock tree, scan stitching after the tree, repair at SS and FF, global and detailed routing |
| `make eco` | repeaters on the long scan-out port nets, slew, setup and hold repair on the extracted routed database (extracted in a session of its own), then a detailed route of every net from a whole global route, in a session of its own; not yet in the chain to the final database |
| `make eco_vt` | threshold-voltage swaps, with the same outline and pins, for the setup misses left after `make eco`; no wire changes |
| `make ir-estimate IR_POWER=...` | static IR drop of the power grid on the placed database, loaded with the instance power of an earlier sign-off run, to judge a grid before routing |
| `make gds` | the final database with fillers, its DEF and netlists, and the GDS |
| `make model` | the protocol models (Murphi, through rumur) and the throughput model, outside CI |
| `make signoff` | every stage to GDS, the whole sign-off, then the hand-off views and the own checks (scan shift, insertion delay, four-state reset, SLVT share, IR maps at 1.25 times load for VDD and VSS) and the power of the whole virus run and the sustained workload; `SIGNOFF_FLAGS=--record` records the run's figures in `runs/signoff.csv` |
| `make views` | the hand-off views in `build/redgum_iotlb/views/`, from the final database and GDS: a copy of the GDS, the abstract LEF with the M8 and M9 straps as supply pins, the netlist with and without supply connections, SPEF and Liberty at SS, TT and FF (one corner a session), and the func and shift SDC written whole; then it reads each view back in OpenROAD, KLayout or OpenSTA and fails on one that does not read |

The project needs the installed `signoff` command (the sign-off tool: only
its SIGNOFF PASS counts as signed off), Yosys with read_slang, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs Debian's
`rumur` package.

Build products go to `build/`, which is never committed.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports and registers, enough to verify from
- `doc/protocol.rst`: the protocol models and their findings
- `doc/design_review.rst`: review findings with their fixes and covering tests
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something;
  `runs/r13_release.rst` is the release run
