r14: scan-out buffer beside the chain's last flop, routed
========================================================

Commit b70f5a6, on r10's placement and clock tree (the stages up to ``cts``
are r10's, unchanged), 8 threads. The stitch stage now buffers only the
scan-out port's branch, beside the chain's last flop (dbac060), so that the
flop's functional loads no longer run to the die edge and back; this was the
cause of the two worst setup paths at SS in r10 and r12.

The run reached global routing and was stopped 20% into the first pass of
detailed routing at the end of one session. The next session routed it from
the same global routing stage (commit 5b24c0b, whose stage inputs up to
detailed routing are b70f5a6's).

Estimated figures after repair, from the stage logs (``stitch`` 32 s,
``clock_repair`` and ``global_route`` 367 s):

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r14
   * - Setup WNS at SS after repair at clock repair (estimated)
     - -154.7 ps
     - +5.59 ps
   * - Setup WNS at SS after repair at global routing (estimated)
     - -0.66 ps
     - +20.16 ps
   * - Hold WNS after repair at global routing (estimated)
     - +4.90 ps
     - +3.92 ps
   * - Global routing overflow
     - 0
     - 0

Detailed routing
----------------

1 h 43 min 35 s in the router (the stage, with its global route and decaps,
6,557 s), 8 threads, peak resident memory 48.07 GB by ``/usr/bin/time``
(the router's own peak 46.9 GB):

::

    [INFO DRT-0199]   Number of violations = 32145.
    [INFO DRT-0267] cpu time = 03:30:05, elapsed time = 00:27:26, memory = 43097.41 (MB), peak = 43926.40 (MB)
    [INFO DRT-0199]   Number of violations = 5356.
    [INFO DRT-0199]   Number of violations = 3583.
    [INFO DRT-0199]   Number of violations = 79.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 13:09:14, elapsed time = 01:43:35, memory = 42235.79 (MB), peak = 46944.38 (MB)

The router's memory, sampled each minute: 3.3 GB before the first pass,
24.0 GB 1 min 44 s into it, 35.9 GB at 5 min 34 s, 44.0 GB at 20 min, and
between 45.4 and 47.7 GB from then to the end. It rises in the first minutes
of the first pass and then stays, so it follows the workers that are open at
once, not the wires routed: the ECO's route of 3,420 nets in run r15 reached
the same level. The global routing grid is 321 by 482 cells of 0.57 um
(154,722 cells), and each worker covers 7 by 7 of them, so a pass opens some
3,200 workers. The decaps are not the cause: the ECO's route reached the same
memory with them all in place and few nets to route. The thread count is
pinned at 8 (``flow/setup.tcl``). A coarser routing grid, which would open
fewer and larger workers, has not been tried.

Timing on the routed database
-----------------------------

The ECO stage's extraction of this database (OpenROAD, SS and FF) reads setup
at SS -89.0 ps (TNS -686.0 ps) and hold -10.0 ps (TNS -112.3 ps); 181
endpoints were under the ECO's 15 ps setup margin, and the worst endpoint is
the port ``scan_out[14]``. The fix moved the scan-out port buffer beside the chain's last flop, which for
chain 14 stands 427 um from its port, and the buffer then drives the whole
wire. Every chain's last flop is 61 to 431 um from its port. The stitch
stage itself is unchanged; the ECO stage (run r15) puts repeaters on these
nets.
