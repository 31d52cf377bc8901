# redgum_iotlb

redgum_iotlb is the device TLB with PASID invalidation that sits between one
DMA cluster (west) and the host interface block (east) of an inference
accelerator. It translates the DMA engines' 48-bit virtual addresses under a
20-bit PASID into 52-bit physical addresses through four two-way TLB banks,
tracks every translation that a DMA engine still holds, and completes the
host's invalidations in arrival order once nothing they cover is in use. It is
implemented flat in ASAP7 at 900 MHz, with 12 SRAM macros.

The design is not signed off. It has been built through scan stitching, the
clock tree and global routing; detailed routing, GDS, power, IR and the
whole sign-off run are still to come.

![Placed layout, run r04](runs/r04/placed.png)

The picture is the placed block of run r04: the west band holds the four
port slices with their descriptor macros, the two rows of bank macros face
their bank channels, and the central channel runs west to east between the
rows.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| translation hit latency | 8 cycles at most | 7 cycles | r04, 5437593 (bench) |
| throughput, four ports on distinct banks | 4,000 per 1,000 cycles | 4,000 | r04, 5437593 (bench) |
| sustained throughput, uniform traffic, 2% misses, 100-cycle fills | 2,500 per 1,000 cycles at least | 2,920 | r04, 5437593 (bench) |
| PASID-wide sweep, invalidation to completion | 264 cycles at most | 263 | r04, 5437593 (bench) |
| mutants caught, all / control | 85% / 70% | 96.7% / 90% (29 of 30, 18 of 20) | r06, 61db3ae (CI) |
| size | about 50,000 cells (planned size corrected to about 100,000, see the specification) | 98,786 cells at synthesis, CONTEXTS 48 | r04, 5437593 |
| starting utilization | 54% | 54.02%, die 182.95 x 274.43 um | r04, 5437593 |
| SLVT share | 25% of cells at most | 6.4% after placement | r04, 5437593 |
| placed setup WNS at SS, func (stage target) | -56 ps or better | -38.2 ps (TNS -234.7 ps) | r04, 5437593 |
| placed setup WNS at SS, shift | 0 or better | +805.2 ps | r04, 5437593 |
| global route overflow after placement | 0 | 0 | r04, 5437593 |
| routed setup and hold at SS and FF, both modes | no negative slack | not run | |
| clk_core insertion delay | 350 ps at most | 695 ps at SS, 406 ps at FF (estimated from placement) | r05, 5a8eab3 |
| macro clock lead over the registers at FF | 45 ps at least | -296 ps | r05, 5a8eab3 |
| setup WNS at SS, func, after global route | no negative slack | -102.3 ps (TNS -1,004.8 ps), hold -5.5 ps | r05, 5a8eab3 |
| scan chains | 16 in clk_core, 1 in hclk | 16 of 1,116 or 1,117 flops and 1 of 70, shift simulation passes | r05, 4cc209b |
| RTL line and branch coverage over all runs | 90% each | 100% / 100% (one written exclusion) | r06, 61db3ae (CI) |
| static IR drop at 1.25 times power-virus power | 3% at most | not run | |
| DRC and LVS | clean | not run | |

## What is closed and what is open

Closed: the specification, the interface and the review table; the protocol
models (both pass with the specified rules, and every weaker rule from the
reviews gives a counterexample); the RTL of every unit at full size,
including the marking of queued lookups at a disable; the
testbench, whose eleven runs pass on the RTL with the four bench goals met;
mutants above their bars and full line and branch coverage, both in CI; the
four-state reset check and the scan shift simulation; the placed func WNS at SS within the stage target
(-38.2 ps against -56 ps); constraints for both modes, which the early
sign-off passes on the placed database; the flow to detailed placement on
the planned floorplan; and the own floorplan, constraint, SLVT and bump
checks, each shown failing on a bad input in `tests/cases/`.

Open:
- Three mutants survive in r06. Two change nothing that a legal input can
  show (a retire of a descriptor still in the pending register, and a
  rewrite of a slot with its own data); the third completes an
  invalidation one cycle early in an order that no run reaches yet.
- The RTL does not write into its bank a fill that is neither stale nor a
  fault when it arrives while an invalidation is busy and the fill command
  register is full, although the interface says that such a fill is
  written. The translation is answered but not cached, so the next lookup
  misses again. No case holds the design to the interface here yet;
  either the RTL or the interface has to change.
- On the placed database, sign-off's rtl check could not match the next
  state of 1,360 registers to the RTL (most of them bits of the trackers'
  descriptor indexes and the AHB counters).
- The first clock tree misses the insertion delay limit and gives the macros
  no lead, and func setup misses by 102 ps after global route
  (runs/r05_first_tree.rst). The scan chains follow placement and not the
  tree, which cost 14,294 hold buffers.
- Detailed routing, GDS, power, IR and the whole sign-off run have not been
  done.
- RTL freeze has not been declared.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command: the bench through `signoff run --only lock,design,bench`, the flow to global placement with its own checks, and the early sign-off on the placed database |
| `make place` | synthesis, floorplan, power grid, taps, scan replacement, global and detailed placement |
| `make route` | scan stitching, clock tree with repair at SS and FF, global and detailed routing |
| `make gds` | the final database, netlists, abstract LEF and GDS |
| `make model` | the protocol models (Murphi, through rumur) and the throughput model, outside CI |
| `make signoff` | every stage to GDS, the whole sign-off, then the own checks: scan shift, insertion delay, four-state reset check and SLVT share (not run to the end yet) |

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
