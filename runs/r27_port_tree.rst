r27: port tree pads, slew margin and a hold stage on the routed database, from an empty build folder
=====================================================================================================

Run r27 rebuilt every stage from an empty build folder with
``make signoff SIGNOFF_FLAGS=--record``, starting at ae76cc4: the clock tree
stage pads the port tree's early leaves, and the detailed router runs at a
pinned 14 threads. While the first route ran, two commits changed only the
ECO stages' inputs (``flow/eco.tcl``, ``flow/eco_extract.tcl``,
``flow/eco_config.tcl``): 2f605aa repairs slew to 45% under the limit, and
40ec487 takes off or adds port tree pads from an estimate of the ECO's own
route. The ECO stages began after 40ec487, and every stage before them has
the same inputs at ae76cc4 and 40ec487. Sign-off at 40ec487 (r27a below)
failed on hold alone; 5fe2954 then added the stage ``eco_hold`` after
``eco_drc``, and ``make signoff SIGNOFF_FLAGS=--record`` in the same build
folder ran that stage (r27b, in its form of b3fda88, after two stops of the
stage that 45cf784 and b3fda88 mended). Every stage up to ``eco_drc`` has the
same inputs at 40ec487 and at each of those commits.

.. image:: r27/routed.png
   :width: 300

Verdict of r27a: SIGNOFF FAIL, 27 checks passed, failed: slack (hold at FF
and TT alone). Port skew, the scan enable slew and the netlist loop of run
r25 are closed on this database, with the die at the frozen outline, the
clock pin slew at TT and the insertion delay at SS (own check) still met.

::

    FAIL  slack        35 of 39 items passed
            fail hold/func/TT: -0.006788 ns (at least 0), dma3_ret_slot[6] to response[3].tracker.retire_slot_q[6]$_DFF_P_/D; 9 of 40654 endpoints miss, by 0.02121 ns in all
            fail hold/func/FF: -0.012806 ns (at least 0), dma3_ret_slot[6] to response[3].tracker.retire_slot_q[6]$_DFF_P_/D; 72 of 40654 endpoints miss, by 0.2971 ns in all
            (the same in shift mode)
    SIGNOFF FAIL redgum_iotlb (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole list is in ``r27/signoff_r27a.txt``. Its ``--record`` wrote
``runs/signoff.csv``, and that write was not kept: the file still holds run
r25's figures.

Port skew
---------

Run r25's port skew at SS, 64.3 ps against 55.6 ps, came from one leaf
buffer of the port registers' tree (``clkbuf_leaf_3_port_clock``) hung off
the tree's third level beside siblings one level lower: its registers were
75 ps before the mean of the 847 port registers on the routed database (an
estimate without derates, which reads larger than sign-off's figure), and
the long branch to ``invalidation.in_gate`` 49 ps after it.

The clock tree stage now estimates the port registers' arrivals at SS from
the placement, with clock wires on M5, and puts a ``BUFx4`` ahead of each
leaf whose registers arrive on average more than 20 ps before the mean, in
up to four rounds (28 pads on r27). That estimate's spread is about 1.5
times the routed one, so it pads too much: on r27's global route, estimated
as the ECO routes (clock tree inner nets on M6 and M7), padded leaves came up
to 48.7 ps after the mean and the latest port register set the insertion
delay (342.6 ps). The ECO's extraction session therefore routes the first
route's database globally as the ECO will and lists, for each leaf more
than 20 ps from the mean, pads to take off (late) or add (early), in steps
of the pads' mean delay (28.9 ps on r27): 6 pads off and 3 on. On the ECO's
placement the same estimate read -45.7 to +45.9 ps about the mean and an
insertion of 333.8 ps.

.. list-table:: Port skew of ``clk_core`` at SS, sign-off's figure
   :header-rows: 1

   * - Run
     - SS / TT / FF
   * - r25
     - 64.3 / 51.7 / 45.4 ps
   * - r27a
     - 51.2 / 45.8 / 43.4 ps

The latest port register at SS is now ``invalidation.in_pages[1]`` on the
long branch to ``invalidation.in_gate`` (314.3 ps against a mean of
263.1 ps), which no pad serves; that margin is thin (4.4 ps).

Scan enable slew
----------------

In r25 the ECO repaired slew to 25% under the 320 ps limit on the first
route's wires, and its route of every net took one scan enable net of 48
loads from 210.5 to 372.7 ps at SS. On r25's two routes, of the 2,359 nets
with more than 12 pins and over 100 ps at SS, 32 came out of the ECO's route
over 1.2 times their first-route slew, and that one net 1.77 times. The ECO
now repairs slew to 45% under the limit (room for 1.82 times): on r27 that
buffered 1,108 nets (1,941 buffers, 337 cells resized, 1.1% more cell
area), and sign-off's worst signal slew is 282.9 ps at SS.

Hold
----

The ECO repairs hold on the first route's wires in the functional mode and
then routes every net again, which moves the clock arrivals; its added pads'
nets, unrouted when it repaired, came out slower. Sign-off of r27a read
hold at FF -12.8 ps (72 of 40,654 endpoints) and at TT -6.8 ps (9), the
same in both modes, all on DMA port inputs into port registers (the worst
``dma3_ret_slot[6]`` into ``response[3].tracker.retire_slot_q[6]``, behind
the pad that the ECO added ahead of ``clkbuf_leaf_34_port_clock``).
Everything else passed (27 checks).

``eco_hold`` reads the endpoints under 5 ps in each mode at SS and FF, one
corner and one mode a session with the parasitics read before the mode as
sign-off reads them, and puts a chain of ``BUFx2`` in front of each in place
of decaps and fillers beside its register, as long as setup at SS keeps
15 ps (the endpoints had 284.8 ps or more); only the changed nets are
routed again. On r27a's database it found 167 endpoints (157 at FF in the
functional mode, 37 at FF in shift, 2 and 10 at SS) and placed 233 buffers
(up to 4 in a chain) with 1,829 one-site fillers; none was held short by
setup.

Its first form routed only the endpoints' nets and the new nets, every other
net keeping its wires without a guide. That route went from 220 violations
to 18 in five passes and stayed between 18 and 43 to its 21st pass, and the
stage was stopped there: a buffer in a filler's place can block the pin
access of the cells beside it, whose nets the router could not move. At
b3fda88 the nets of the 412 cells beside the new buffers are routed again
too (1,403 nets), as ``flow/eco.tcl`` does for its own changes, and a second
route takes off the nets at any violation left. In run r27b that route went
from 2,370 violations to 116, 96, 4 and 2 in its first passes, stood at 2
from its sixth pass to its 22nd, and reached 0 at its 23rd, so the second
route was not needed (2,477 s for the stage, peak 29,715 MB). The stage then
stopped on its own check of signal nets without wires: it had counted them
after the new chains' nets existed (233) and found 0 after the route. From
a3336ff the count is taken before the chains (0 on r27a's database; 233
after the chains with no route, where the check fails as it must). The
stage has not run again, and no database with it has been signed off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Peak (MB)
   * - synth
     - 200
     - 550
   * - floorplan
     - 11
     - 649
   * - power
     - 99
     - 2,055
   * - global_place
     - 248
     - 1,266
   * - repair
     - 38
     - 987
   * - cts
     - 127
     - 1,686
   * - stitch
     - 36
     - 1,337
   * - clock_repair
     - 207
     - 2,178
   * - global_route
     - 488
     - 3,762
   * - detail_route
     - 3,446
     - 29,802
   * - eco_place
     - 397
     - 4,695
   * - eco
     - 3,575
     - 30,901
   * - eco_vt
     - 255
     - 4,312
   * - eco_report
     - 291
     - 1,986
   * - sign-off (r27a)
     - 1,618
     - 15,748

Global routing ended with no overflow, at setup +20.14 ps and hold +3.79 ps
estimated. The first route took six passes (22,518, 4,822, 4,404, 126, 2
and 0 violations) in 3,446 s at 14 threads against 6,368 s at 8 in r25,
with a peak of 29,802 MB against 26,270 MB. The ECO found setup -5.1 ps and
hold -4.6 ps on the first route, added 74 scan-out repeaters, 1,941 slew
buffers and 236 hold buffers, resized 337 cells for slew and 24 for setup,
and its route of every net took six passes (22,507, 4,833, 4,632, 108, 5
and 0). After that route the threshold-voltage stage made 17 setup swaps
(setup at SS from -21.4 to +5.9 ps in the flow's reading) and a few hold
swaps.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - r27a
     - r25
   * - Die
     - 183.168 x 274.752 um (50,326 um2)
     - 183.168 x 274.752 um (50,326 um2)
   * - Setup WNS func SS / TT / FF
     - +5.9 / +168.4 / +191.2 ps
     - +6.4 / +169.0 / +191.6 ps
   * - Setup WNS shift SS / TT / FF
     - +771.6 / +882.0 / +943.6 ps
     - +770.5 / +881.3 / +943.1 ps
   * - Hold WNS SS / TT / FF
     - +4.5 / -6.8 / -12.8 ps (FF: 72 endpoints, -297.1 ps in all)
     - +19.8 / +1.1 / -17.8 ps
   * - Signal slew, worst
     - 282.9 ps at SS, none over 320 ps
     - 372.7 ps at SS, 48 pins over 320 ps
   * - Clock pin slew at TT
     - 43.2 ps
     - 41.9 ps
   * - Port skew SS / TT / FF
     - 51.2 / 45.8 / 43.4 ps (limit 55.6 ps)
     - 64.3 / 51.7 / 45.4 ps
   * - Port clock arrival mean SS / TT / FF
     - 263.1 / 210.9 / 184.6 ps
     - 261.9 / 210.7 / 185.1 ps
   * - IR drop at the virus load, VDD / VSS
     - 1.15% / 1.22%
     - 1.15% / 1.22%
   * - Power at TT, virus window
     - 140.26 mW
     - 140.22 mW
   * - Router violations, open nets, DRC, LVS
     - 0, 0 of 113,644, pass, pass
     - 0, 0 of 112,137, pass, pass

Own checks and power
--------------------

The make was stopped after sign-off, once the hold stage had been written,
so the own checks below were run by hand on r27a's final database as
``make signoff`` runs them (the scan shift check ran in the make itself):

::

    insertion: 18004 register clock pins, 16 clock pins on 12 macros
    insertion: ss, registers up to 337.9 ps (latest invalidation.in_pages\[1\]$_DFF_P_/CLK), macros at most 183.7 ps
    insertion: ss, macro lead over the registers feeding it at least 51.6 ps (lookup\[3\].tlb_bank.data_memory.macro)
    insertion: ss, earliest clk_core register 218.1 ps (invalidation.entry_valid\[3\]$_SDFF_PN0_/CLK), 34.4 ps after the latest macro
    insertion: ss, worst hold slack into the macros' inputs 108.3 ps, worst setup slack from their outputs 40.2 ps
    insertion: PASS at ss
    insertion: 18004 register clock pins, 16 clock pins on 12 macros
    insertion: ff, registers up to 244.4 ps (latest invalidation.in_pages\[1\]$_DFF_P_/CLK), macros at most 130.0 ps
    insertion: ff, macro lead over the registers feeding it at least 29.5 ps (lookup\[3\].tlb_bank.data_memory.macro)
    insertion: ff, earliest clk_core register 147.2 ps (response\[1\].tracker.scan_count_q$_SDFF_PN0_/CLK), 17.2 ps after the latest macro
    insertion: ff, worst hold slack into the macros' inputs 36.1 ps, worst setup slack from their outputs 357.2 ps
    insertion: note, macro lead under the planned 45.0 ps at ff
    insertion: PASS at ff
    ir: VDD PASS, 8.0 mV at (39.2, 178.9) um at the measured load, 1.43% of 0.7 V at 1.25 times load (at most 3.0%)
    ir: VSS PASS, 8.5 mV at (39.2, 96.0) um at the measured load, 1.52% of 0.7 V at 1.25 times load (at most 3.0%)
    scan shift: PASS, 17 chains (chain lengths 1,117 to 1,122 and 70)
    slvt: 119699 cells, RVT 89468, LVT 17641, SLVT 12590
    slvt: PASS, SLVT share 10.5% against a limit of 25%
    memory: 21 stages, highest peak 30.18 GiB in eco (limit 36 GiB)

The views, the power of the whole virus run and of the sustained workload,
and the four-state reset check were not run on r27a.
