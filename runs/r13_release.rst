r13: release 1.0
================

Commit 860a358. ``make signoff SIGNOFF_FLAGS=--record`` ran from the project
root, then ``signoff run signoff/redgum_iotlb.toml --release`` on the same
build. The build folder was not empty: every stage up to ``detail_route``
was r10's and reported "up to date", since its inputs have the same content
(the stages hash their inputs, not their dates); ``final`` and ``gds`` ran
again from r10's routed database. The ECO stages are out of the chain (run
r12), so the final database is r10's. A rebuild from an empty folder takes
the whole flow again (about three hours, two of them in detailed routing)
and was not run.

.. image:: r10/routed.png
   :width: 320

Sign-off
--------

``make signoff`` (``r13/signoff.txt`` holds the verdict and its item lines):

::

    SIGNOFF OPEN redgum_iotlb (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failure is a pending row: setup at SS (-20.9 ps, 43 endpoints, TNS
-429.5 ps), hold at FF in both modes (-6.8 ps, 50 endpoints, TNS -99 ps) and
signal slew (48 pins at SS, worst 0.348 ns; 42 at TT and 50 at FF). The lock
comparison passed. ``runs/signoff.csv`` was written again and holds the same
19 figures as r10's.

The release run (``r13/release.txt``), where nothing may be open:

::

    SIGNOFF FAIL redgum_iotlb (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The same three rows fail it (setup at SS, hold at FF, slew), now as
failures. The lock comparison and the record (21 of 21 items against
``runs/signoff.csv``) passed.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift on the final netlist
     - pass, 17 chains (16 of 1,117 to 1,120 flops, 1 of 70)
   * - Four-state reset
     - pass, 4,004 samples of 14 control outputs, none unknown
   * - SLVT share, routed
     - pass, 11.4% (13,453 of 117,756 cells, decaps and fillers left out)
   * - IR at 1.25 times the virus load, VDD / VSS
     - pass, 1.45% / 1.51% (limit 3%)
   * - Insertion delay, SS / FF
     - fails at SS: 390.5 ps against 350 ps; 300.4 ps at FF
   * - Hold into the macros' inputs at FF, setup from their outputs at SS
     - pass, +34.8 ps and +37.4 ps; the macro lead is 43.7 ps at FF
       (planned 45 ps) and 68.8 ps at SS
   * - Hand-off views read back
     - pass; SS, TT and FF timing from the views: setup -20.9, +141.6 and
       +164.3 ps, hold +15.3, +3.9 and -6.8 ps
   * - Power at TT, virus window / whole virus run / sustained workload
     - 140.56 / 118.89 / 111.96 mW

The insertion check was also run once with a bad input
(``CHECK_EXTRA_SDC=tests/cases/macro_hold_short.sdc``, a hold uncertainty of
150 ps) on this database at FF, and failed as it must: the hold into the
macros' inputs read -107.2 ps.

Figures
-------

Sign-off's figures of this run equal r10's, table by table (the record in
``r10_closure.rst`` and the README's targets table). Hold at SS is 16.1 ps in
sign-off and 15.3 ps in the views' own read-back, which uses the views' SPEF
and OpenSTA alone.
