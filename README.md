# redgum_iotlb

redgum_iotlb is the device TLB with PASID invalidation that sits between one
DMA cluster (west) and the host interface block (east) of an inference
accelerator. It translates the DMA engines' 48-bit virtual addresses under a
20-bit PASID into 52-bit physical addresses through four two-way TLB banks,
tracks every translation that a DMA engine still holds, and completes the
host's invalidations in arrival order once nothing they cover is in use. It is
implemented flat in ASAP7 at 900 MHz, with 12 SRAM macros.

The design is not signed off. Its status is given below.

## Targets and measured results

(filled in from runs/)

## What is closed and what is open

(filled in from runs/)

## Building

| command | what it does |
|---|---|
| `make ci` | the test command: the bench through `signoff run --only lock,design,bench`, the flow to global placement with its own checks, and the early sign-off on the placed database |
| `make place` | synthesis, floorplan, power grid, taps, scan replacement, global and detailed placement |
| `make model` | the protocol models (Murphi, through rumur) and the throughput model, outside CI |
| `make signoff` | every stage to GDS and the whole sign-off (not complete yet) |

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
