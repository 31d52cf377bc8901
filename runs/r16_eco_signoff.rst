r16: sign-off on the ECO database, 22 nets open
===============================================

Commit 6b86b31, which puts the ECO stages in the chain (``route: eco_vt``,
``final`` opens ``eco_vt``). The build folder held run r15's database: every
stage up to ``eco`` reported "up to date" by content. ``make eco_vt`` ran first
(134 s), then ``make signoff SIGNOFF_FLAGS=--record`` (56 min 55 s, 13.9 GB
peak resident).

``eco_vt`` on r15's database, OpenROAD's extraction (``eco/redgum_iotlb.spef``):

::

    eco_vt: before
    worst slack max -20.92
    tns max -74.21
    worst slack min -1.12
    eco_vt: 6 cells swapped to a faster flavour
    eco_vt: after
    worst slack max 6.48
    tns max 0.00
    worst slack min -1.12

Sign-off
--------

::

    SIGNOFF FAIL redgum_iotlb (not signed off): 23 passed; failed: routing, lvs, parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail opens: 22 of 112102 signal nets open: net18026 (place18025/A on M1 at 28.971 141.885 um does not reach _091434_/A), _033934_ (_091433_/Y on M1 at 28.647 142.425 um does not reach _091434_/B), ...
    fail SS: 22 of 111904 loaded nets have no or partial parasitics (unrouted or open?): _000044_, _033913_, _033920_, _033921_, _033934_ and 17 more
    fail pending/setup/func/SS: nothing fails under the pending row redgum_iotlb:slack:setup/func/SS: remove the row
    fail hold/func/FF: -0.001121 ns (at least 0), invalidation.in_vpn[19]$_DFF_P_/QN to lookup[2].tlb_bank.set_state[115].way0$_DFF_P_/SI; 1 of 40651 endpoints miss
    fail pending/slew/*: nothing fails under the pending row redgum_iotlb:electrical:slew/*: remove the row

Setup at SS passed (+7.2 ps in func) and no pin was over the slew limit at any
corner, so the ECO closed both where r10's route had left them. DRC, IR drop
(1.21% at the virus load, 1.51% at 1.25 times by the own check), the bench,
mutants, coverage, equivalence and gate-level simulation passed. The own views
check failed on the same 22 nets ("22 drivers with loads have no
parasitics"), so the insertion check behind it did not run.

Cause
-----

The 22 open nets are exactly the nets on the six cells that ``eco_vt`` swapped.
A probe on the databases showed each of them with its wire in ``eco`` and with
no wire in ``eco_vt``: the resizer's swaps went through the global router's
incremental mode (started so that the resizer can follow cell changes), and
that mode drops the detailed wires of every net that touches a changed cell.
A plain master swap in the database, tried on the same two cells, kept every
wire.

Fix (commit 3529834)
--------------------

- ``flow/eco_vt_pick.tcl`` runs the resizer's threshold-voltage swaps for setup
  as before, writes its choice to ``eco_vt/swaps.txt`` and saves nothing.
- ``flow/eco_vt.tcl`` opens the ECO database again in a session of its own,
  swaps the chosen masters directly in the database with no router attached,
  and fails if any net has lost its wire. The check was run once on a bad
  input, the resizer's swaps through the incremental global router, and failed
  as it must: ``eco_vt: 22 nets lost their wires: _000044_ _033913_ ...``.
- The one hold miss (-1.12 ps at FF, a scan input fed from a port register of
  the invalidation unit) is repaired in the same session without a wire
  change. For each endpoint under a 2 ps hold margin at FF, the stage tries the
  other flavours of the capturing register (the one with the smallest hold
  time) and then slower flavours of the clock gate in front of the launching
  register, and keeps a swap only if the endpoint gains, the worst hold does
  not fall and the worst setup stays at or above its level after the setup
  swaps. Here the capturing register went from SDFHx1 RVT to LVT (hold time
  5.67 to 4.50 ps, -1.12 to +0.09 ps) and the gate copy in front of four
  ``in_vpn`` port registers from ICGx2 SLVT to LVT (+0.09 to +2.05 ps). The
  four registers' setup slack stays above 341 ps and their own hold above
  19 ps on the probe.

After the fix, ``make eco_vt`` on the same database (OpenROAD's extraction):
setup at SS +6.48 ps, TNS 0; hold +2.05 ps, TNS 0; 8 cells swapped; every
net keeps its wire. The pending rows for setup, hold and slew were dropped
(d6303e2), and sign-off ran again as r17.
