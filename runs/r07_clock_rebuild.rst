r07: clock tree rebuilt
=======================

Commit f895b19 (flow), on the RTL of 5437593. The first tree (r05) missed
the insertion limit by almost a factor of two and gave the macros no lead.
The tree builder had treated the 1,734 clock gates as macro sinks, grouped
them four at a time over up to 168 um, built a sub-tree below each gate and
then delayed the free registers to match. Each variant below was built on
the placed database of the same run and measured with the insertion check,
with parasitics estimated from placement.

.. list-table::
   :header-rows: 1

   * - Variant
     - Registers at SS (ps)
     - Registers at FF (ps)
     - Macros at SS (ps)
     - Tree buffers
   * - r05 tree
     - 177 to 695
     - 97 to 406
     - 665
     - 293 delay buffers and the rest
   * - A: macros off, gates sized, macro clustering at 40 um
     - 177 to 623
     - not read
     - 493
     - 6,597 and 127 delay buffers
   * - B: as A, trees only at the root and at gates with 32 or more loads
     - 177 to 599
     - not read
     - 492
     - 2,034
   * - C: as A, without insertion delays at the gates
     - 177 to 552
     - not read
     - 484
     - 6,642
   * - D: B and C, a buffer at the port, a buffer at each macro
     - 365 to 670
     - 208 to 446
     - 299
     - not counted
   * - E: gates copied to 16 loads, SLVT tree, BUFx12f clock driver
     - 297 to 471
     - 225 to 355
     - 217
     - 627
   * - r07: gates copied to 12 loads within 20 um, macro branch from the port
     - 204 to 330
     - 141 to 255
     - 180
     - 738

Variants A to C still put sub-trees below the gates, whose registers are
spread over the die, and a long last wire left one register 66 ps behind its
buffer at 202 ps of slew. Copying each gate by location, until a copy clocks
at most 12 registers within 20 um, removes those sub-trees: a gated register
is then one gate delay behind a free one. The copies added 1,702 gates. The
clock ports got a BUFx12f driving cell, since they come from the parent's
tree; with the former BUFx2 the port alone cost 71 to 114 ps.

The macros hang on a branch of their own: a root beside the port, one buffer
half way to each row of macros, and a buffer at each macro's clock pin. The
lead is measured for each macro over the registers that launch into its
inputs::

    insertion: ss, registers up to 330.3 ps (latest invalidation.in_vpn\[29\]$_DFF_P_/CLK), macros at most 179.8 ps
    insertion: ss, macro lead over the registers feeding it at least 27.8 ps (lookup\[3\].tlb_bank.tag_memory.macro)
    insertion: ff, registers up to 255.4 ps (latest lookup\[3\].tlb_bank.set_state\[39\].recent$_DFF_P_/CLK), macros at most 132.4 ps
    insertion: ff, macro lead over the registers feeding it at least 12.3 ps (lookup\[3\].tlb_bank.tag_memory.macro)
    insertion: FAIL at ff, macro lead under 45.0 ps

Insertion delay now meets 350 ps at both corners, but the lead misses 45 ps
at FF. The branch's two 100 um wires take 63 and 48 ps at FF, while the
registers of bank 3 sit on early leaves. Hold repair covers the macros'
inputs instead, as the review budgeted.

Repair after the tree
---------------------

The chains are now stitched after the tree, leaf by leaf with the latest
clocked flop first. The copied gates loaded their enable nets again, which
left one AND3x1 driving 30 loads at 1,069 ps of slew (setup -549.7 ps), so the
repair stage buffers them before it repairs timing.

.. list-table::
   :header-rows: 1

   * - After the tree
     - r05
     - r07
   * - setup WNS at SS before repair (ps)
     - -329.5
     - -549.7
   * - buffers from repair_design
     - none run
     - 333
   * - setup WNS / TNS after repair (ps)
     - -67.1 / -923.3
     - -0.02 / -0.02
   * - hold WNS after repair (ps)
     - -0.07
     - +3.99
   * - hold buffers
     - 14,294
     - 2,346

The scan shift simulation passes on the new chains (17 chains, 68 s). The
run was stopped at global routing to take two synthesis fixes for the rtl
check and one RTL change, and continues as r08.
