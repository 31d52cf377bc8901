r11: entry buffer at the clock port (trial to global routing)
============================================================

Commit 5f8971f, on r10's placement (the stages up to detailed placement are
r10's, unchanged), 8 threads. The trial was stopped after global routing,
since a detailed route and its ECO take more than the session had left, and
the commit was reverted (063189e), so that the ECO run r12 signs off r10's
routed database with the flow that built it. This is the third attempt at
the insertion delay (r09: root buffer at the tree's centre; r10: root buffer
moved beside the port, double-width clock nets).

Cause
-----

On r10 the root buffer stands beside the port and drives every branch of the
tree over one shared wire. At SS on the extracted database
(``report_checks -format full_clock_expanded``, latest register
``directory.entry_pasid[553]``):

::

     6   62.6   51.6   21.0   30.9 ^ clkbuf_0_clk_core/Y (BUFx12f_ASAP7_75t_SL)
               242.3   80.3  111.1 ^ clkbuf_1_1_0_clk_core/A (BUFx12f_ASAP7_75t_SL)
     ...
     7   47.2   41.5   20.9  221.1 ^ clkbuf_4_14__f_clk_core/Y (BUFx12f_ASAP7_75t_SL)
               166.6   54.5  275.7 ^ clkbuf_leaf2_44_clk_core/A (BUFx12f_ASAP7_75t_SL)

The root's net carries 62.6 fF and takes 80.3 ps of wire delay, and the net
from the last level of the H-tree into the leaf buffers 54.5 ps.

Change
------

- An entry buffer (``clk_core_entry``) stands beside the port, and the root
  stays where the tree builder put it, at the centre of its sinks, so the
  entry buffer drives one wire to one input.
- The macros get an entry buffer of their own beside the port, so the root
  carries no macro branch.
- Gates of nine to twelve registers are ICGx5 in place of ICGx4.
- Smaller sink clusters were tried on the same placement and made the tree
  later: size 15 and diameter 35 um gave 379.7 ps, size 10 and diameter
  25 um gave 398.1 ps (placed estimates at SS).

Result
------

Placed estimates (``scripts/check_insertion.tcl`` without parasitics), on the
global-routed databases of r10 and r11:

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - Insertion delay at SS
     - 366.1 ps
     - 352.4 ps
   * - Insertion delay at FF
     - 276.6 ps
     - 255.6 ps
   * - Macro lead at SS / FF
     - 69.9 / 44.6 ps
     - 77.5 / 43.1 ps
   * - Setup WNS after repair at global routing (SS, estimated)
     - -0.66 ps
     - +8.93 ps
   * - Hold WNS after repair at global routing (FF, estimated)
     - +4.90 ps
     - +5.02 ps
   * - Global routing overflow
     - 0
     - 0

On r10 the extracted insertion delay was 24 ps above the placed estimate, so
r11 would have reached about 376 ps at SS, still over 350 ps. Of the 352.4 ps,
most registers (15,041 of 17,984) are gated, and the latest ones sit behind
eight buffer stages and a gate copy; the net from the last H-tree level into
the leaf buffers is still the largest single delay (65 ps on the latest path).
The change is not kept: it does not close the limit, and it would have needed
a detailed route and an ECO of its own.
