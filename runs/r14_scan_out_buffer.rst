r14: scan-out buffer beside the chain's last flop (stopped in detailed routing)
==============================================================================

Commit b70f5a6, on r10's placement and clock tree (the stages up to ``cts``
are r10's, unchanged), 8 threads. The stitch stage now buffers only the
scan-out port's branch, beside the chain's last flop (dbac060), so that the
flop's functional loads no longer run to the die edge and back; this was the
cause of the two worst setup paths at SS in r10 and r12.

The run reached global routing and was stopped 20% into the first pass of
detailed routing, at the end of the session, so nothing of it is routed.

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

The next run routes this database, then runs the ECO stage with its guides
from a whole global route.
