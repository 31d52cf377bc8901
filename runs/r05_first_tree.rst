r05: first clock tree, scan chains and global route
===================================================

Commits 5a8eab3 and 4cc209b, from the r04 placement (the same RTL as
5437593): scan stitching, clock tree with repair at SS and FF, global route
with repair, then detailed routing, 8 threads.

Scan chains
-----------

The stitch stage built sixteen chains of 1,116 or 1,117 flops in clk_core
and one of 70 in hclk. No chain crosses a domain, and no chain reaches a
synchronizer, since the synchronizer flops are never swapped to scan flops.
The scan shift simulation passes on the stitched netlist in about a minute.

Clock tree
----------

The tree builder made a tree for clk_core and a sub-tree below each of the
1,734 clock gates, then balanced the gated against the free branches with
293 delay buffers. The insertion delay check fails::

    insertion: ss, registers 177.2 to 694.9 ps (latest hit_context\[16\]$_DFF_P_/CLK), macros at most 665.3 ps, lead -488.1 ps
    insertion: FAIL at ss, over 350.0 ps
    insertion: ff, registers 97.2 to 405.8 ps (latest hit_context\[16\]$_DFF_P_/CLK), macros at most 393.0 ps, lead -295.9 ps
    insertion: FAIL at ff, macro lead under 45.0 ps

The latest register's clock path shows the causes. The clock port with its
driving cell costs 71 to 83 ps, the root carries up to seven delay buffers
of about 20 ps each between its levels, and an ICGx1 drives its sub-tree
with 135 ps of slew and 83 ps of delay, which three more buffer levels
follow. The macros got no early branch: the latest of them is clocked at
665 ps at SS, later than most registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - func setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - added cells
   * - placement (r04)
     - -38.2
     - -234.7
     - +20.6 (ideal)
     -
   * - clock tree, before repair
     - -329.5
     - not read
     - -176.0
     - 293 delay buffers
   * - clock tree, after repair
     - -67.1
     - -923.3
     - -0.07
     - 117 buffers, 14,294 hold buffers
   * - global route, after repair
     - -102.3
     - -1,004.8
     - -5.5
     - 40 buffers, 1,093 hold buffers

The setup misses before repair end at clock gate enables, whose gates are
clocked ahead of their registers by the depth of the sub-tree below them.
Most hold misses were on scan inputs, where the chain order follows
placement and not the clock tree, so neighbours in a chain sit on different
gated branches. Global routing finished with no overflow (M3 at 53.5%, the
busiest layer).

Detailed routing
----------------

The fill stage first stopped on rows of LVT cells (``DPL-0050 No fillers
found for LVTN``), so each threshold voltage now has its own fillers. The
detailed router's first pass took 61 minutes on 8 threads and left 39,797
violations, at a peak of 41 GB::

    [INFO DRT-0199]   Number of violations = 39797.
    [INFO DRT-0267] cpu time = 07:47:12, elapsed time = 01:00:53, memory = 39172.23 (MB), peak = 41205.54 (MB)

The run was stopped in the second pass, so there is no routed database.
At that memory only one detailed route fits on the machine at a time. The
violation count and the time point to pin access and crowding on the lower
layers, which the next run has to read from the router's report before it
changes the layer adjustments.

Next
----

* Build the macro branch before the register tree, or hang the macros on an
  early tap after it, to reach the planned lead.
* Upsize the clock gates before the tree and drop the level balancing that
  brings the delay buffers.
* Reorder the chains after the tree by leaf clock net, which should remove
  most of the scan hold buffers.
* Not run yet: final database, GDS, power, IR and the whole sign-off.
