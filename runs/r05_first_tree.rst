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

Most of them are on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   3398    125   1119     29    565     74    404      7     53      2      3
    eolKeepOut           0  11826      0   1827      0    989      0    141      0     15      0      0

The run was stopped in the second pass, so there is no routed database.
At that memory only one detailed route fits on the machine at a time. The
violation count and the time point to pin access and crowding on the lower
layers, which the next run has to read from the router's report before it
changes the layer adjustments.

Own checks on bad inputs
------------------------

Each new own check was run once on a bad input by hand; none of these runs
is in CI yet, since CI stops at global placement.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - scan shift
     - SI of the middle flop of chain 5 left open
     - ``FAIL chain 5: ... scan_out[5] is stuck at 1``
   * - scan shift
     - one flop taken out of chain 5
     - ``FAIL chain 5: ... scan_out[5] follows scan_in[5] after 1115 cycles``
   * - scan shift
     - scan_out[3] and scan_out[4] exchanged
     - ``FAIL chain 3: ... scan_out[3] follows scan_in[4] after 1117 cycles``
   * - four-state reset check
     - a completion valid ORed with a register that has no reset
     - ``xcheck: FAIL``, 163 unknown samples, exit 1
   * - four-state reset check
     - host_inv_ready left undriven
     - ``xcheck: FAIL``, 363 unknown samples, exit 1
   * - insertion delay
     - the r05 tree itself
     - ``insertion: FAIL at ss, over 350.0 ps``

Next
----

* Build the macro branch before the register tree, or hang the macros on an
  early tap after it, to reach the planned lead.
* Upsize the clock gates before the tree and drop the level balancing that
  brings the delay buffers.
* Reorder the chains after the tree by leaf clock net, which should remove
  most of the scan hold buffers.
* Not run yet: final database, GDS, power, IR and the whole sign-off.
