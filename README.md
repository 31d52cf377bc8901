# redgum_iotlb

redgum_iotlb is the device TLB with PASID invalidation that sits between one
DMA cluster (west) and the host interface block (east) of an inference
accelerator. It translates the DMA engines' 48-bit virtual addresses under a
20-bit PASID into 52-bit physical addresses through four two-way TLB banks,
tracks every translation that a DMA engine still holds, and completes the
host's invalidations in arrival order once nothing they cover is in use. It is
implemented flat in ASAP7 at 900 MHz, with 12 SRAM macros.

At commit d6303e2 (run r17) the sign-off command ends SIGNOFF PASS on one
routed database, both in `make signoff` and in `signoff run --release`, with
every figure recorded in `runs/signoff.csv`. The block is still not signed
off, because one of the project's own checks fails on it: the `clk_core`
insertion delay is 380.4 ps at SS against the specification's 350 ps, with
the BUFx2 clock driver of the limits. That miss stands in `signoff/pending`
with its figure and cause, so `make signoff` ends with an error after the
sign-off's PASS. The other own checks pass on the same database.

<img src="runs/r17/routed.png" alt="Routed layout, run r17" width="300">

The picture is the routed block of run r17. The west band holds the four
port slices with their descriptor macros, the two rows of bank macros face
their bank channels, and the central channel runs west to east between the
rows.

## Targets and measured results

Figures are sign-off's, from `make signoff SIGNOFF_FLAGS=--record` at commit
d6303e2 (run r17) with extracted parasitics, unless the row names the
project's own check. Its routed database comes from the detailed route of
run r14 (b70f5a6), the ECO route of run r15 (c71cfe9) and the
threshold-voltage swaps of r17 (3529834); every stage's inputs have the same
content at d6303e2.

| target | limit | measured | run, commit |
|---|---|---|---|
| translation hit latency | 8 cycles at most | 7 cycles | r17, d6303e2 (bench) |
| throughput, four ports on distinct banks | 4,000 per 1,000 cycles | 4,000 | r17, d6303e2 (bench) |
| sustained throughput, uniform traffic, 2% misses, 100-cycle fills | 2,500 per 1,000 cycles at least | 2,920 | r17, d6303e2 (bench) |
| PASID-wide sweep, invalidation to completion | 264 cycles at most | 263 | r17, d6303e2 (bench) |
| mutants caught, all / control | 85% / 70% | 96.7% / 95% (29 of 30, 19 of 20), from design.json's own runs | r17, d6303e2 |
| RTL line and branch coverage over all runs | 90% each | 100% / 100% (one written exclusion) | r17, d6303e2 |
| size | about 100,000 cells (planned 50,000, corrected, see the specification) | 99,295 cells at synthesis; 118,157 routed, plus 176,615 decaps and fillers | r17, d6303e2 |
| die area, outline at RTL freeze | 50,326 um2 at most | die 183.168 x 274.752 um (50,326 um2), core 48,337 um2 | r17, d6303e2 |
| SLVT share | 25% of cells at most | 10.3% routed (own check) | r17, d6303e2 |
| setup WNS, func, SS / TT / FF | 0 or better | +6.5 / +135.0 / +157.0 ps, TNS 0 | r17, d6303e2 |
| setup WNS, shift, SS / TT / FF | 0 or better | +785.4 / +891.6 / +950.6 ps | r17, d6303e2 |
| hold WNS, both modes, SS / TT / FF | 0 or better | +27.3 / +13.5 / +2.05 ps, TNS 0 | r17, d6303e2 |
| signal slew | 320 ps at most | 0 pins over; worst 295 ps at SS, 252 ps at TT, 259 ps at FF | r17, d6303e2 |
| global route overflow | 0 | 0 (the ECO's whole global route) | r17, d6303e2 (repeated on r15's ECO placement) |
| router violations, open nets, DRC, LVS | 0, 0, pass, pass | 0, 0 of 112,102, pass, pass | r17, d6303e2 |
| detailed route time and peak memory, 8 threads | the machine's 48 GB | 1 h 44 min and 48.07 GB (r14); the ECO's route of every net 2 h 02 min and 47.6 GB (r15) | r14 b70f5a6, r15 c71cfe9 |
| clk_core insertion delay, SS / FF, BUFx2 driver | 350 ps at most | 380.4 / 291.2 ps (own check, fails at SS) | r17, d6303e2 |
| hold into the macros' inputs at FF, setup from their outputs at SS (what the macro clock lead serves) | 0 or better | +38.0 ps / +78.6 ps (own check); the lead itself is 43.4 ps at FF (planned 45 ps) and 71.5 ps at SS | r17, d6303e2 |
| clk_core port skew, SS / TT / FF | 55.6 ps at most | 41.1 / 35.0 / 32.1 ps | r17, d6303e2 |
| clock pin slew, TT | 60 ps at most | 53.6 ps | r17, d6303e2 |
| static IR drop at the power-virus load, VDD / VSS | 2.4% at most | 1.16% / 1.21% | r17, d6303e2 |
| static IR drop at 1.25 times power-virus load | 3% at most | 1.45% / 1.51% (own check) | r17, d6303e2 |
| power grid | (design) | M5 0.12 um straps in pairs at 2.7 um pitch, M6 0.288 um at 5.4 um, M7 0.544 um at 5.4 um, M8 and M9 2.0 um at 6.25 um under the bumps | r10, 492e5c9 (unchanged since) |
| power at TT, virus window / whole virus run / sustained workload | reported | 140.22 / 118.69 / 111.84 mW, of which macros 78.6 / 78.4 / 78.4 mW (the specification's 38.0 mW plus their own Liberty power) | r17, d6303e2 |
| scan chains | 16 in clk_core, 1 in hclk | 16 of 1,117 to 1,120 flops and 1 of 70; shift simulation passes on the final netlist (own check) | r17, d6303e2 |

## What is closed and what is open

The specification, the interface, the review table and the protocol models
are complete. The RTL of every unit is at full size and frozen at 108d371.
The testbench's twelve runs pass on the RTL, the synthesized netlist and the
final netlist with the four bench goals met. Mutants are above their bars
and line and branch coverage is full, both from design.json's own runs and
both in CI. The flow runs from synthesis through scan stitching, clock tree,
repair and routing, the ECO on the routed database (repair on the extracted
wires, a whole route, then threshold-voltage swaps for setup and hold that
keep every wire) to the final database, GDS and the hand-off views, which
`make views` reads back. Every sign-off check passes on r17, at release
bars too. The project's own scan shift, four-state reset, SLVT, IR and ECO
wire checks pass and were each shown failing on a bad input, as was the
insertion check. The design is flat, so flat timing across a hierarchy does
not apply.

Open:
- Insertion delay is 380.4 ps at SS against 350 ps with the BUFx2 clock
  driver of the limits (r17; 390.5 ps in r10). Three attempts did not close
  it: the root at the tree's centre (r09, 393.8 ps), the root beside the port
  with double-width clock nets (r10, 390.5 ps), and an entry buffer at the
  port with the root at the centre (r11, a placed estimate of 352.4 ps
  against r10's 366.1 ps, not routed). Most registers are gated and sit
  behind eight buffer stages. On r10's latest register at SS, 80 ps is the
  wire from the root beside the port to the tree's first level (125 um, six
  loads) and 46 ps the wire from the tree's last level to a cluster buffer.
  A probe on r10's database that split the root net with two buffers moved
  the placed estimate from 366.1 to 339.9 ps (runs/r15_eco.rst). Eighteen probes
  of the clock tree stage (runs/r18_insertion_probes.rst) reached 336.3 ps
  on the estimate at best, by that split and a buffer in front of the far
  loads of the tree's most spread nets, which would leave about 351 to
  361 ps routed; none is in the flow, since each needs the tree rebuilt and
  the block routed again.
- Hold at FF passes by 2.05 ps only, on a scan input whose capturing
  register and launching gate copy took slower or lower-hold flavours in
  the ECO (runs/r16_eco_signoff.rst). That capturing register is the one
  LVT flop of the block, where the flow otherwise keeps flops RVT.
- Two mutants survive, 11 and 93. Neither changes anything that a legal
  input can show, as the specification argues under "Mutants that survive".

The records of runs r10 and r12 to r17 give the path to this state: the ECO
stages left 26 nets open in r12 and 22 in r16 before r17 kept every wire.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command: the bench, coverage and mutants through `signoff run --only`, the flow to global placement with its own checks and the bad inputs that must fail them, and the early sign-off on the placed database |
| `make place` | synthesis, floorplan, power grid, taps, scan replacement, global and detailed placement |
| `make route` | clock tree, scan stitching after the tree, repair at SS and FF, global and detailed routing, then `make eco` and `make eco_vt` |
| `make eco` | repeaters on the long scan-out port nets, slew, setup and hold repair on the extracted routed database (extracted in a session of its own), then a detailed route of every net from a whole global route, in a session of its own |
| `make eco_vt` | threshold-voltage swaps, with the same outline and pins, for the setup misses left after `make eco` (chosen by the resizer in one session, applied to the database in another) and for hold misses at FF; fails if a wire is lost |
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
  `runs/r17_signoff_pass.rst` is the run of record
