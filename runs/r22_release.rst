r22: release 1.1 from an empty build folder (stopped before sign-off)
=====================================================================

Commit 56b3543, ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder at 8 threads, started at 06:28 on a machine of the project's kind.
The build folder was a new one under ``/var/cache``. The run was stopped at the
end of its first session, 5 minutes into the sign-off command, after every
flow stage to ``gds``. It was not continued: the machine was replaced before
the next session and the build folder went with it, and two defects of the
frozen RTL (F1 and F2 in the review table) were fixed first. Sign-off,
``--release``, the views and the own checks never ran on r22's database, so
release 1.1 is not signed off. Run r23 rebuilt the fixed RTL from an empty
build folder with the same flow.

Every stage up to ``global_route`` repeated run r14 (setup +20.16 ps and
hold +3.92 ps estimated at global routing, overflow 0).

Stages (``make check-memory``, GNU time, peak resident memory of the
stage's largest process):

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Peak (MB)
   * - synth
     - 227
     - 539
   * - floorplan
     - 17
     - 649
   * - power
     - 155
     - 2,055
   * - tap
     - 8
     - 491
   * - scan
     - 7
     - 622
   * - global_place
     - 362
     - 1,263
   * - repair
     - 54
     - 903
   * - place
     - 32
     - 1,153
   * - cts
     - 65
     - 1,624
   * - stitch
     - 37
     - 1,336
   * - clock_repair
     - 236
     - 2,181
   * - global_route
     - 537
     - 3,749
   * - detail_route
     - 6,565
     - 26,424
   * - eco_place
     - 308
     - 4,551
   * - eco
     - 6,701
     - 26,948
   * - eco_vt
     - 266
     - 4,227
   * - eco_drc
     - 8
     - 1,020
   * - eco_report
     - 291
     - 1,953
   * - final
     - 13
     - 999
   * - gds
     - 14
     - 1,000

The first route ended with no violation after five passes, the ECO's route
of every net after seven (``r21_router_memory.rst``). The ECO repaired a
database that read setup -90.6 ps (TNS -230.1 ps) and hold -9.2 ps with
SS and FF loaded in one session, and after its route read setup -0.38 ps and
hold +2.78 ps. ``eco_vt`` then swapped two cells to a faster flavour
(setup +7.93 ps, hold +2.78 ps in the same reading, no wire lost), and
``eco_drc`` passed the database on, with no marker listed. The stages
before ``eco`` ran beside CI from an empty clone and r21's last trial for
their first 40 minutes.

``eco_report`` read the finished route one corner and one mode per session:

::

    eco_report: ss func setup WNS 7.9 ps TNS 0.0 ps, hold WNS 28.1 ps TNS 0.0 ps
    eco_report: ss shift setup WNS 964.9 ps TNS 0.0 ps, hold WNS 27.8 ps TNS 0.0 ps
    eco_report: ff func setup WNS 191.5 ps TNS 0.0 ps, hold WNS 2.8 ps TNS 0.0 ps
    eco_report: ff shift setup WNS 1036.2 ps TNS 0.0 ps, hold WNS 5.3 ps TNS 0.0 ps

The sign-off command had passed its first nine groups (lock, size,
structure, design, placement, grid, bench, crossings, coverage) when it was
stopped; that is no verdict.
