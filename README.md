# redgum_iotlb

redgum_iotlb is the device TLB with PASID invalidation that sits between one
DMA cluster (west) and the host interface block (east) of an inference
accelerator. It translates the DMA engines' 48-bit virtual addresses under a
20-bit PASID into 52-bit physical addresses through four two-way TLB banks,
tracks every translation that a DMA engine still holds, and completes the
host's invalidations in arrival order once nothing they cover is in use. It is
implemented flat in ASAP7 at 900 MHz, with 12 SRAM macros.

The design is not signed off. Run r08 took it from synthesis to a routed,
DRC- and LVS-clean database and GDS, and the whole sign-off run on it ends in
SIGNOFF FAIL: IR drop, setup at SS by 26 ps, clock port skew and slew, signal
slew, unbuffered scan ports and the SDC's clock driver are open, each listed
in `signoff/pending` with its figure.

<img src="runs/r08/routed.png" alt="Routed layout, run r08" width="300">

The picture is the routed block of run r08: the west band holds the four
port slices with their descriptor macros, the two rows of bank macros face
their bank channels, and the central channel runs west to east between the
rows.

## Targets and measured results

Figures from r08 are sign-off's, on the routed database with extracted
parasitics, unless the row names an own check.

| target | limit | measured | run, commit |
|---|---|---|---|
| translation hit latency | 8 cycles at most | 7 cycles | r08, a067502 (bench) |
| throughput, four ports on distinct banks | 4,000 per 1,000 cycles | 4,000 | r08, a067502 (bench) |
| sustained throughput, uniform traffic, 2% misses, 100-cycle fills | 2,500 per 1,000 cycles at least | 2,920 | r08, a067502 (bench) |
| PASID-wide sweep, invalidation to completion | 264 cycles at most | 263 | r08, a067502 (bench) |
| mutants caught, all / control | 85% / 70% | 93.3% / 90% (28 of 30, 18 of 20) | r08, a067502 |
| RTL line and branch coverage over all runs | 90% each | 100% / 100% (one written exclusion) | r08, a067502 |
| size | about 50,000 cells (planned size corrected to about 100,000, see the specification) | 99,295 cells at synthesis; 117,318 routed with 7,983 taps, plus 173,492 decaps and fillers | r08, a067502 |
| outline at RTL freeze | 54% starting utilization | die 183.168 x 274.752 um (50,326 um2), 54.01% at the floorplan, 60.1% routed | r08, a067502 |
| SLVT share | 25% of cells at most | 10.1% routed (own check) | r08, a067502 |
| setup WNS, func, SS / TT / FF | 0 or better | -26.3 ps (22 endpoints, TNS -191 ps) / +171.9 ps / +202.3 ps | r08, a067502 |
| setup WNS, shift, SS / TT / FF | 0 or better | +786.5 / +892.2 / +951.2 ps | r08, a067502 |
| hold WNS, both modes, SS / TT / FF | 0 or better | +27.7 / +15.1 / +1.0 ps | r08, a067502 |
| global route overflow | 0 | 0 | r08, a067502 |
| router violations and DRC | 0 | 0 and 0 (51,881 markers in the rules that stock blocks break, not judged) | r08, a067502 |
| LVS | clean | pass (metal and vias traced to the cells' pins; ASAP7 has no LVS deck) | r08, a067502 |
| clk_core insertion delay, SS / FF | 350 ps at most | 347.0 / 274.6 ps (own check, extracted) | r08, a067502 |
| macro clock lead over the registers that feed them, FF | 45 ps at least | 29.4 ps (own check, extracted) | r08, a067502 |
| clock port skew at clk_core port registers | 55.6 ps at most | 74.7 / 74.0 / 77.1 ps at SS / TT / FF | r08, a067502 |
| clock pin slew | 60 ps at most | 65.7 ps at TT on 6 pins | r08, a067502 |
| power, virus window / whole virus run / sustained workload | reported | 140.45 / 119.35 / 112.6 mW at TT (macros 78.6, 78.4 and 78.4 mW at the specification's figures) | r08, a067502 |
| static IR drop at 1.25 times power-virus power | 3% at most | 9.00% on VDD, 8.98% on VSS (own check from sign-off's 7.20% and 7.18%) | r08, a067502 |
| scan chains | 16 in clk_core, 1 in hclk | 16 of 1,118 or 1,119 flops and 1 of 70; shift simulation passes on the final netlist | r08, a067502 |

## What is closed and what is open

Closed: the specification, the interface and the review table; the protocol
models; the RTL of every unit at full size, frozen at 108d371 (see the
specification); the testbench, whose runs pass on the RTL, the synthesized
netlist and the final netlist with the four bench goals met; mutants above
their bars and full line and branch coverage, both in CI; the flow from
synthesis through scan stitching, clock tree, repair, global and detailed
routing to the final database, GDS, abstract LEF and timing views;
sign-off's equivalence, rtl, crossings, structure, placement, grid, routing,
DRC and LVS checks, and hold at every corner; the own scan shift, four-state
reset, insertion delay, SLVT and IR checks, each shown failing on a bad
input. The design is flat, so flat timing across a hierarchy does not apply.

Open, each with its figure in `signoff/pending` and `runs/r08_first_route.rst`:
- Static IR drop is 7.20% against 2.4% at the measured load (9.0% at 1.25
  times). The M8 and M9 straps stood only under the bumps.
- Setup at SS misses by 26.3 ps on 22 endpoints, and 240 pins miss the
  signal slew limit at SS, on the copied clock gates' scan enables and the
  test_mode buffer. Eleven scan ports reach a flop without a buffer.
- Port skew at the clk_core port registers is 75 to 77 ps against 55.6 ps,
  six clock pins have 65.7 ps of slew against 60 ps at TT, and the macros
  lead the registers that feed them by 29.4 ps at FF against 45 ps.
- The SDC drives the clock ports with a BUFx12f where the specification has
  a BUFx2. With the BUFx2 the port took up to 114 ps of the insertion
  budget, so the tree needs a buffer at the port first.
- runs/signoff.csv has no row yet, so sign-off's record check errors.
- Four mutants survive. Two change nothing that a legal input can show, one
  completes an invalidation one cycle early in an order that no run reaches,
  and one (a miss born in a range's first 2 MB group judged outside it)
  escapes since the bench allows a fill taken during an invalidation to go
  uncached.
- The runs `+test=fills` and `+test=charges` are extra bench runs, which
  mutants and coverage count but the bench gate does not, since design.json
  holds 11 of its 12 runs.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command: the bench through `signoff run --only lock,design,bench`, the flow to global placement with its own checks, and the early sign-off on the placed database |
| `make place` | synthesis, floorplan, power grid, taps, scan replacement, global and detailed placement |
| `make route` | clock tree, scan stitching after the tree, repair at SS and FF, global and detailed routing |
| `make gds` | the final database, netlists, abstract LEF and GDS |
| `make model` | the protocol models (Murphi, through rumur) and the throughput model, outside CI |
| `make signoff` | every stage to GDS and the timing views, the whole sign-off, then the own checks (scan shift, insertion delay, four-state reset, SLVT share, IR at 1.25 times load) and the power of the whole virus run and the sustained workload |
| `make views` | SPEF and Liberty views at SS and FF, one corner a session, and the SDC |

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
- `runs/`: the table of runs and a record of each run that decided something
