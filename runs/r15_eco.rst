r15: the ECO stage on r14's routed database
===========================================

Commits 44157de to c71cfe9, on run r14's routed database (every stage up to
detailed routing is r14's, "up to date" by content), 8 threads, nothing else
large beside the routes.

Repair
------

``make eco`` extracts r14's routed database in a session of its own and reads
the SPEF at SS and FF (OpenSTA in OpenROAD):

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 routed (ECO's extraction)
     - after the ECO's repair (extracted wires, estimates for new nets)
   * - Setup WNS at SS
     - -89.0 ps (TNS -686.0 ps), worst ``scan_out[14]``
     - +15.1 ps (the 15 ps margin met)
   * - Hold WNS (SS and FF)
     - -10.0 ps (TNS -112.3 ps)
     - +8.0 ps (the 8 ps margin met)

What the repair did:

- 74 repeaters on the 17 scan-out port nets, one every 50 um on the line
  from each port buffer to its port (the new step in ``flow/eco.tcl``; the
  nets ran 61 to 431 um). Legalization moved them by 21 um at most.
- ``repair_design`` (slew margin 25%, capacitance margin 10%): 75 slew
  violations, 89 buffers on 72 nets, 3 cells resized.
- ``repair_timing -setup`` (margin 15 ps): 180 endpoints, 75 cells resized
  (42 of them to a faster threshold voltage), 2 pin swaps; from -89.0 ps to
  +15.1 ps.
- ``repair_timing -hold`` (margin 8 ps): 276 endpoints, 313 hold buffers;
  from -10.0 ps to +8.0 ps.
- 538 cells new, resized or moved; 109,636 others locked during legalization;
  782 decaps under changed cells dropped, 172,684 restored in place, 3,931
  one-site fillers in the freed sites.

Routing only the changed nets (stopped)
---------------------------------------

The first route took the wires off the 3,420 nets of changed cells and of
their row neighbours, and kept the wires of the other 108,682, without
guides:

::

    [INFO DRT-0267] cpu time = 00:38:15, elapsed time = 00:04:48, memory = 3247.76 (MB), peak = 3270.02 (MB)
    [INFO DRT-0199]   Number of violations = 21611.
    [INFO DRT-0267] cpu time = 03:45:34, elapsed time = 00:29:25, memory = 42949.14 (MB), peak = 44827.25 (MB)
    [INFO DRT-0199]   Number of violations = 992.
    [INFO DRT-0267] cpu time = 03:38:59, elapsed time = 00:28:28, memory = 43649.46 (MB), peak = 46337.97 (MB)
    [ERROR DRT-1231] Pin issue_vpn\[75\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin inv_first\[15\]$_DFF_P_/SI does not have access point

It stopped in the third pass, after 63 minutes. Both pins are scan inputs of
registers whose nets had not changed and had kept their wires (``net27154``
from a hold buffer, ``_005267_`` with eight pins). A pass that rips up such a
net in a region with violations looks for the pin's access points inside the
region, and the kept via need not be one of the access points that this
session found. Each pass took as long as in a whole route, since the workers
cover the whole die, and the memory reached the same 45 GB. A retry with
those nets' wires taken off would cost another whole route and could stop
on the next such pin, so the stage now routes every net, from a whole global
route of the changed database (c71cfe9).

Insertion delay probe
---------------------

Not a flow change: a probe of where r10's insertion delay goes, on r10's
final database. At SS with extracted wires, the latest register
(``directory.entry_pasid[553]``, 390.5 ps) takes 30.9 ps to the root's
output beside the port, 80.3 ps of wire from there to the tree's first
level (the root net runs 125 um east to ``clkbuf_1_1_0`` and 52 um north
and south to the macro branches, six loads), 143.5 ps through four levels
of the tree and a repair buffer with their wires, 46.3 ps of wire from the
last level to a cluster buffer, 60.6 ps through two cluster buffers and
29.1 ps through the clock gate copy. Of the 17,984 registers, 4,015 arrive after 350 ps.

With placement estimates (r10: 366.1 ps), four ways to split the root net
(one session each, nothing else changed):

.. list-table::
   :header-rows: 1

   * - Trial
     - Latest register (estimate)
     - Registers after 350 ps
   * - none (r10)
     - 366.1 ps
     - 891
   * - one buffer at 88 um for the east first-level buffer and the port tree
     - 375.4 ps
     - 1,427
   * - one buffer at 45 um driving all six loads
     - 357.2 ps
     - 95
   * - one buffer at 62 um driving all six loads
     - 352.6 ps
     - 50
   * - two buffers, at 40 um (west level and macros) and 80 um (east level
       and port tree)
     - 339.9 ps
     - 0

The best, 26 ps under r10 on the estimate, would leave about 364 ps routed,
since the routed figure ran 24 ps over the estimate in r10; the last level's
wires would need a deeper tree as well. Neither is in the flow, since both
change the tree and need a route from the clock tree stage on.

Routing every net
-----------------

The stage again, with c71cfe9: the same repair (the same figures, 8 threads),
then a whole global route and a route of every net in a session of its own:

::

    [INFO DRT-0199]   Number of violations = 33131.
    [INFO DRT-0267] cpu time = 03:58:15, elapsed time = 00:31:11, memory = 43946.49 (MB), peak = 44850.81 (MB)
    [INFO DRT-0199]   Number of violations = 5089.
    [INFO DRT-0199]   Number of violations = 3527.
    [INFO DRT-0199]   Number of violations = 76.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 15:10:58, elapsed time = 02:01:58, memory = 42111.51 (MB), peak = 47614.57 (MB)

0 router violations after 2 h 02 min, peak 47.6 GB. On the route's own
extraction (OpenSTA in OpenROAD, SS and FF):

.. list-table::
   :header-rows: 1

   * - Figure
     - before the route (repair, extracted wires and estimates)
     - after the route
   * - Setup WNS at SS
     - +15.1 ps
     - -20.9 ps (TNS -80.3 ps)
   * - Hold WNS
     - +8.0 ps
     - -1.1 ps (TNS -1.1 ps, one endpoint)

Routing every net again moves every wire, so the 15 ps margin did not
cover it (r12 lost 52 ps the same way). The threshold-voltage stage
(``make eco_vt``) and sign-off have not run on this database in this
session; the ECO stages stay out of the chain until sign-off's LVS passes
on it.
