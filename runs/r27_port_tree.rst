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

After r27b's stop, a3336ff mended the stage's count, and
``make signoff SIGNOFF_FLAGS=--record`` in the same build folder at 900990b
(stage inputs of a3336ff) ran ``eco_hold`` again on r27a's database, then
``eco_report``, ``final``, ``gds``, sign-off (r27c), the views and the own
checks. r27c's sign-off failed only because nothing failed under the two
pending hold rows any more; 0f35989 removed them, and
``make signoff SIGNOFF_FLAGS=--record`` at 0f35989 found every stage up to
date (so a run from an empty build folder at 0f35989 has the same stage
inputs throughout) and ran sign-off (r27d) and the own checks again on the
same database.

.. image:: r27/routed.png
   :width: 300

Verdict of r27d: SIGNOFF PASS, 28 checks passed, with every own check
passing on the same routed database. The die is at the frozen outline, the
clock pin slew at TT is 43.2 ps, the insertion delay at SS 338.9 ps (own
check), port skew at SS 51.0 ps and hold at FF +2.9 ps.

::

    PASS  slack        39 of 39 items passed, 282 s
    PASS  clocks       16 of 16 items passed, 1350 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS redgum_iotlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole list is in ``r27/signoff_r27d.txt``; its ``--record`` wrote
``runs/signoff.csv``, committed at 2197fed. ``signoff run
signoff/redgum_iotlb.toml --release --out build/signoff_release`` at
2197fed on the same database then ended SIGNOFF PASS, 29 checks passed,
the record 21 of 21 (``r27/release_r27.txt``, 1,544 s).

Verdict of r27a (before the hold stage): SIGNOFF FAIL, 27 checks passed,
failed: slack (hold at FF and TT alone).

::

    FAIL  slack        35 of 39 items passed
            fail hold/func/TT: -0.006788 ns (at least 0), dma3_ret_slot[6] to response[3].tracker.retire_slot_q[6]$_DFF_P_/D; 9 of 40654 endpoints miss, by 0.02121 ns in all
            fail hold/func/FF: -0.012806 ns (at least 0), dma3_ret_slot[6] to response[3].tracker.retire_slot_q[6]$_DFF_P_/D; 72 of 40654 endpoints miss, by 0.2971 ns in all
            (the same in shift mode)
    SIGNOFF FAIL redgum_iotlb (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

That list is in ``r27/signoff_r27a.txt``. Its ``--record`` write of
``runs/signoff.csv`` was not kept.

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
after the chains with no route, where the check fails as it must).

In r27c the stage ran again at a3336ff's inputs on the same database and
found the same 167 endpoints; its route of the 1,403 nets went from 2,370
violations to 116, 96, 4, 4 and 2, stood at 2 to its 17th pass and
reached 0 at its 18th (3,165 s for the stage, peak 30,444 MB), and its count of nets
without wires read the same after the route as before the chains. The
flow's reading of the finished route (``eco_report``, one corner and one
mode a session) and sign-off's then agree:

.. list-table:: Hold and setup after the hold stage
   :header-rows: 1

   * - Reading
     - Hold SS / FF (func)
     - Hold SS / FF (shift)
     - Setup SS (func)
   * - ``eco_report``, r27c
     - +22.7 / +2.9 ps
     - +41.4 / +6.7 ps
     - +4.9 ps
   * - Sign-off, r27d
     - +22.7 / +2.9 ps (TT +11.8 ps)
     - +22.7 / +2.9 ps (TT +11.8 ps)
     - +4.9 ps

Sign-off reads the same hold in both modes. The flow's shift sessions read
otherwise, since the flow takes the port budgets' reference register of
each mode on its own (in the views' SDC, ``invalidation.up_q[8]`` in shift
against ``miss_table.compare[27].entry_group[21]`` in the functional
mode). The worst hold endpoints are
now DMA PASID inputs into ``directory.search_pasid`` at FF
(``dma2_req_pasid[10]``) and TT (``dma3_req_pasid[14]``), and
``host_fill_data[17]`` into ``miss_table.fill_in_ppn[1]`` at SS, none of
was among the stage's 167 endpoints (each read 5 ps or more before it).
Setup at SS went from +5.9 to +4.9 ps on the same path as in r27a,
``lookup[2].tlb_bank.access_context[5]`` into its tag macro's write data;
which of the nets routed again moved it was not traced.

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
   * - eco_drc
     - 9
     - 1,035
   * - eco_hold (r27c)
     - 3,165
     - 30,444
   * - eco_report (r27c)
     - 382
     - 1,990
   * - final (r27c)
     - 22
     - 1,018
   * - gds (r27c)
     - 25
     - 1,019
   * - sign-off (r27a)
     - 1,618
     - 15,748
   * - sign-off (r27c)
     - 1,837
     - 13,067
   * - sign-off (r27d)
     - 1,378
     - 15,344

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
     - r27d
     - r27a
     - r25
   * - Die
     - 183.168 x 274.752 um (50,326 um2)
     - 183.168 x 274.752 um (50,326 um2)
     - 183.168 x 274.752 um (50,326 um2)
   * - Setup WNS func SS / TT / FF
     - +4.9 / +168.4 / +191.2 ps
     - +5.9 / +168.4 / +191.2 ps
     - +6.4 / +169.0 / +191.6 ps
   * - Setup WNS shift SS / TT / FF
     - +771.6 / +882.0 / +943.6 ps
     - +771.6 / +882.0 / +943.6 ps
     - +770.5 / +881.3 / +943.1 ps
   * - Hold WNS SS / TT / FF
     - +22.7 / +11.8 / +2.9 ps, TNS 0
     - +4.5 / -6.8 / -12.8 ps (FF: 72 endpoints, -297.1 ps in all)
     - +19.8 / +1.1 / -17.8 ps
   * - Signal slew, worst
     - 283.0 ps at SS, none over 320 ps
     - 282.9 ps at SS, none over 320 ps
     - 372.7 ps at SS, 48 pins over 320 ps
   * - Clock pin slew at TT
     - 43.2 ps
     - 43.2 ps
     - 41.9 ps
   * - Port skew SS / TT / FF
     - 51.0 / 45.6 / 43.2 ps (limit 55.6 ps)
     - 51.2 / 45.8 / 43.4 ps
     - 64.3 / 51.7 / 45.4 ps
   * - Port clock arrival mean SS / TT / FF
     - 264.2 / 212.1 / 185.8 ps
     - 263.1 / 210.9 / 184.6 ps
     - 261.9 / 210.7 / 185.1 ps
   * - IR drop at the virus load, VDD / VSS
     - 1.15% / 1.22%
     - 1.15% / 1.22%
     - 1.15% / 1.22%
   * - Power at TT, virus window
     - 140.35 mW
     - 140.26 mW
     - 140.22 mW
   * - Router violations, open nets, DRC, LVS
     - 0, 0 of 113,877, pass, pass
     - 0, 0 of 113,644, pass, pass
     - 0, 0 of 112,137, pass, pass

Own checks and power, r27d
--------------------------

``make signoff`` at 0f35989 ran these on r27's final database, after
sign-off r27d (the views, built in r27c at the same stage inputs, were up
to date), and exited 0. The excerpt, with the power lines, is
``r27/own_checks_r27d.txt``:

::

    scan shift: chain lengths 1119 1120 1120 1120 1119 1122 1118 1122 1117 1120 1120 1120 1119 1120 1122 1118 70
    scan shift: PASS, 17 chains
    insertion: 18004 register clock pins, 16 clock pins on 12 macros
    insertion: ss, registers up to 338.9 ps (latest invalidation.in_pages\[1\]$_DFF_P_/CLK), macros at most 183.8 ps
    insertion: ss, macro lead over the registers feeding it at least 52.6 ps (lookup\[3\].tlb_bank.data_memory.macro)
    insertion: ss, earliest clk_core register 219.2 ps (invalidation.entry_valid\[3\]$_SDFF_PN0_/CLK), 35.5 ps after the latest macro
    insertion: ss, worst hold slack into the macros' inputs 110.1 ps, worst setup slack from their outputs 40.1 ps
    insertion: PASS at ss
    insertion: 18004 register clock pins, 16 clock pins on 12 macros
    insertion: ff, registers up to 245.5 ps (latest invalidation.in_pages\[1\]$_DFF_P_/CLK), macros at most 130.2 ps
    insertion: ff, macro lead over the registers feeding it at least 30.4 ps (lookup\[3\].tlb_bank.data_memory.macro)
    insertion: ff, earliest clk_core register 148.6 ps (response\[1\].tracker.scan_count_q$_SDFF_PN0_/CLK), 18.4 ps after the latest macro
    insertion: ff, worst hold slack into the macros' inputs 37.1 ps, worst setup slack from their outputs 357.2 ps
    insertion: note, macro lead under the planned 45.0 ps at ff
    insertion: PASS at ff
    xcheck: 4004 samples of 14 control outputs, 0 unknown
    xcheck: 4 responses and 1 completions, expected 4 and 1
    xcheck: PASS
    slvt: 119932 cells, RVT 89701, LVT 17641, SLVT 12590
    slvt: PASS, SLVT share 10.5% against a limit of 25%
    ir: VDD PASS, 8.0 mV at (39.2, 178.9) um at the measured load, 1.43% of 0.7 V at 1.25 times load (at most 3.0%)
    ir: VSS PASS, 8.5 mV at (39.2, 96.0) um at the measured load, 1.52% of 0.7 V at 1.25 times load (at most 3.0%)
    memory: 34 stages, highest peak 30.18 GiB in eco (limit 36 GiB)
    memory: PASS

Power at TT (sign-off's power check of the two workloads): whole virus run
118.56 mW, sustained workload 111.71 mW, with 78.4 mW of macros in each.

The views (r27c, ``make views``): 15 views read back; the timing read-back
of the netlist, SDC and SPEF gives setup WNS +4.9 / +168.4 / +191.2 ps and
hold WNS +23.1 / +11.8 / +2.9 ps at SS / TT / FF in the functional mode
(sign-off: hold +22.7 ps at SS); OpenROAD's IR maps read 2.31% on VDD and
2.47% on VSS at 1.25 times the virus load; slowest clock-to-output in the
Liberty models 390.9 / 257.0 / 190.6 ps. Excerpt in ``r27/views_r27c.txt``.

Own checks on r27a
------------------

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
