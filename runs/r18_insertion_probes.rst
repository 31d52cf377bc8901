r18: insertion delay probes at the clock tree stage
===================================================

Not a flow change. Commit c40a885's clock tree stage (``make cts``), run
again from r10's placed database (stages up to ``place`` unchanged) with
one change each (eighteen trials), in folders of their own; the own insertion check then read
each tree with placement estimates at SS (``scripts/check_insertion.tcl``
without SPEF). Each tree took about 52 s. Nothing was routed.

Baseline: the stage as committed gives 366.1 ps for the latest register on
the estimate, as in r10; the same tree reached 390.5 ps routed in r10 and
380.4 ps after r15's ECO route (r17), so the routed figure ran 14 to 24 ps
over the estimate.

.. list-table::
   :header-rows: 1

   * - Trial
     - Latest register, SS, estimate
   * - none (the stage as committed)
     - 366.1 ps
   * - root net split by two BUFx12f, at 40 um (west first level and the
       three macro branches) and 80 um (east first level and the port tree)
     - 339.5 ps (``inv_last[188]``)
   * - the split, with sink clusters of at most 10 sinks and 25 um
     - 380.3 ps
   * - the split, with sink clusters of at most 30 sinks and 80 um
     - 384.0 ps
   * - the split, with a buffer every 40 um on the tree's wires
       (``-distance_between_buffers 40``)
     - 342.4 ps
   * - the split, with ``-sink_clustering_levels`` 1 or 3, or
       ``-balance_levels``
     - 339.5 ps (the tree is unchanged)
   * - the split, with BUFx16f and BUFx24 added to the tree's buffers
     - 389.5 ps
   * - the split, and on fourth-level nets (or third and fourth) whose
       loads stand 40, 50 or 60 um or more from their driver, the far half
       of the loads behind a buffer half way to them, nets whose loads are
       all far left alone (three trials)
     - 339.5 ps (5 to 10 nets split; the latest register's net is one whose
       loads are all far)
   * - the split, and on each fourth-level net whose loads stand 40 um or
       more from their driver, the far half of the loads behind a buffer
       half way to them (three quarters of the way where every load is far)
     - 336.3 ps (15 nets split; the same with 70 um, 7 nets)
   * - as above for the first to fourth levels
     - 378.4 ps (29 nets split)
   * - the split, and each fourth-level buffer moved half way (three
       quarters of the way) to the centroid of its loads
     - 338.5 ps (350.0 ps)
   * - the split, and each third- and fourth-level buffer moved half way to
       the centroid of its loads
     - 340.8 ps

With the split, the latest path at SS on the estimate runs: 31.2 ps to the
root's output, 38.5 ps through the near split buffer, 110.8 ps through four
tree levels, 93.4 ps into and through the cluster buffer behind the fourth
level (``clkbuf_4_4__f_clk_core`` stands at (130, 106) um and drives seven
cluster buffers 75 to 120 um south of it, 48 fF in all), 27.7 ps through the
second cluster buffer and 35.8 ps through the clock gate copy.

The best trial is 29.8 ps under the stage as committed on the estimate,
which would leave about 351 to 361 ps routed against 350 ps. The tree
builder places the fourth level's buffers at the points of its tree, not
near the clusters that they drive, and that wire is now the largest single
delay. Moving those buffers toward their loads only moves the wire in front
of them (338.5 ps at best), so what is left is the tree's depth: eight
buffers and a gate copy stand between the port and every gated register. Nothing of
this is in the flow, since each trial needs the block routed again from the
clock tree stage on (about four hours with the ECO's route).
