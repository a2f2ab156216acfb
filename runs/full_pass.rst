First full pass of both levels
==============================

Both levels were built again from the frozen RTL (f38ac5a,
``rtl_freeze``) in one session on a new machine, every stage by ``make``
from committed files, each level at a fixed thread count.

Slice
-----

``make slice-final THREADS=8`` on 3d03e80 (the slice's flow files are the
same at every later commit of this pass) ran synthesis to GDS in about 1 h 50 min; the detailed route
took 70 minutes and 22.8 GB and ended at 2 violations after the full
iteration count. The flow's own final report gives setup +1.43 ps at SS.
This is a different layout from the earlier base (6 threads): the
thread count changes placement and tree.

Views. ``make slice-views SLICE_VIEW_STAGE=4_cts`` wrote early views from
the clock-tree database on placement parasitics, and the top was placed
on them while the slice routed. ``make slice-views`` then wrote the
routed slice's views, one session a corner, from the SDC without a
driving cell on the clock. The abstract LEF of the two is identical from
its MACRO statement on (``diff``), so the top's placed database holds the
same master. The top's tree, global route and later stages read the
routed slice's Liberty views.

Whole sign-off
~~~~~~~~~~~~~~

``signoff run signoff/srs_slice.toml --record --out
build/signoff_full/srs_slice -j 6`` on the base layout took 95 minutes.
It wrote the slice's row of figures to ``runs/signoff.csv`` (generated
by ``signoff``). Verdict: SIGNOFF FAIL, with 22 checks passed. Three of
the five failures were only pending rows of the earlier ECO layout that
nothing fails under any more (slack, power, ir); they are removed. The
two real misses are listed in ``signoff/pending``:

- routing: 2 M4 spacing markers at the lowest read pin of the upper bank
  of each sub-band stack (``u_store/g_bank[0]`` and ``[1]`` at y = 85.128
  um), the cause found in ``slice_eco``
- clocks: 132.85 ps of slew at TT (limit 60) on one clock pin,
  ``u_correlator/sum1_im[10]``, 120.7 um from the leaf buffer that the
  tree gave it

.. list-table:: slice, every mode and corner (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup TT
     - hold TT
     - setup FF
     - hold FF
   * - func
     - +1.4
     - +15.1
     - +252.7
     - +14.2
     - +310.5
     - +4.4
   * - scan_shift
     - +5,514
     - +15.1
     - +5,642
     - +14.2
     - +5,700
     - +4.4
   * - scan_capture
     - +1.4
     - +15.1
     - +252.7
     - +14.2
     - +310.5
     - +4.4

.. list-table:: slice, other figures
   :header-rows: 1

   * - check
     - figure
   * - clocks
     - insertion 301.5 ps mean at SS, skew 107 ps, port skew 38.1 ps (at
       most 50.9), clock slew 132.85 ps on one pin (open)
   * - electrical
     - 0 pins over; worst slew 315.6 ps of 320 at SS
   * - size, placement
     - 56,838 logic cells (at most 84,000), 4,936 registers; 66,833 placed
       cells, 53.47% of the core
   * - routing
     - 363,282 um of wire, nothing above M6, 0 opens, 0 shorts, 2 M4
       spacing markers (the router's own count is 2 as well)
   * - drc
     - 258 rules, 0 violations
   * - lvs
     - 0 opens, 0 shorts, 230 ports labelled (metal traced; the kit has no
       device extraction)
   * - antenna
     - not applicable: the kit has no antenna rules
   * - power, full_load at TT
     - 25.39 mW, of which 16.09 mW in the SRAMs (estimate: abstract
       Liberty views) and 2.06 mW in the clock tree
   * - ir at full load
     - VDD 0.273%, VSS 0.271% (at most 0.4%), on the SRAMs' estimated
       power
   * - equiv, rtl, gatesim
     - pass; gatesim passes on the synthesised and the final netlist
   * - coverage
     - lines 99.26%, branches 97.00%
   * - mutants
     - 90% of all (bar 85%), 90% of control (bar 70%)

Own checks on the base layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``make check-phys-slice``: utilization 53.47% (target 53%), SLVT 2.68%,
  gated flops 90.24% behind 93 gates, nothing above M6; insertion 389.3
  ps at SS and 260.5 ps at FF to the latest sink; skew 89.6 ps at FF
  passes and 111.9 ps at SS FAILS (bar 101.7 ps), set by the register
  far from its leaf
- ``make check-scan-flush LEVEL=slice``: 4 chains of 1,225 to 1,227
  flops, 0 mismatches
- ``make check-flat-timing FLAT_SLICE_ONLY=1``: setup and hold pass in
  every mode at SS and FF; func hold +13.0 ps at SS and +4.4 ps at FF,
  setup +1.4 ps at SS

ECO
~~~

``make slice-eco THREADS=6`` runs ``flow/scripts/slice_eco.tcl`` on the
base layout for both misses: the upper banks rise one M4 track with
their supply vias, and a flop over 40 um from its clock leaf moves to the
nearest leaf of the same tree. Its own figures before routing::

   eco before: setup WNS 1.4 ps, hold WNS 4.4 ps
   eco: u_correlator/sum1_im\[10\]$_SDFFE_PP0P_ clock moved from
        clknet_leaf_34_clk_core_regs (120.7 um) to clknet_leaf_24_clk_core_regs (8.4 um)
   eco repaired: setup WNS 1.4 ps, hold WNS 10.2 ps
   eco: 7 new or resized cells
   eco: 691 nets rerouted

Its detailed route did not finish in the session. It stopped twice with
DRT-1231 on a scan input that no new cell touched
(``u_rotator/phase[3]``, ``u_correlator/u_lag0/ir_low[6]``), removed that
net's wire and began again each time, at 22 to 23 GB; the violation count
ran 1,700, 563, then 2,263, 1,126, then 2,826 over the three starts after
about 100 minutes. No eco layout exists, so the base layout stands for
the slice and both its misses stay open.

Top
---

Placement
~~~~~~~~~

``make chest-place THREADS=6`` on the early slice views (91 s of
synthesis, then floorplan and placement in 18 minutes) gave, with
``make chest-timing`` (placement parasitics, SS, ``func``): setup WNS
-255.0 ps, TNS -14.68 ns. The twelve worst endpoints were all in the tap
merge: ``expect_first`` selects one slice's ``word_valid_2``, whose
registers stood by each slice (slices 0 and 1 at y = 663 to 673 um, the
receive control at x = 278, y = 268 um), and the push then reached the
entry register's clock gate: four long-wire buffers out, the select
logic, four back.

The tap merge's second return stage, its receive and pull-sequence
registers and their 14 clock gates (444 registers) are now packed firm in
a 22 um box in the corridor before global placement and freed before
legalization (``top_place.tcl``, ``top_notch_clear.tcl``). The placer's
own region support stopped with GPL-0304 on a region of that size, and
freeing the firm macros with the cells stopped detailed placement; both
are handled in the scripts. Placed again: setup WNS -96.7 ps, TNS -2.75
ns, the tap merge off the worst list. What is left is the scan input of
``u_slice_ctrl/slice_cfg_data[17]`` (-96.7), the correlation sum's
``pair_low`` (-92.0) and the CORDIC's ``stage_y`` (-53.4). The fabric
clock is met, +155.0 ps worst on ``ahb_hrdata[22]``.

Clock tree
~~~~~~~~~~

The tree stage first stopped in ``top_cts_setup.tcl``, since
``DETAIL_PLACEMENT_ARGS`` is not in that stage's environment. With that
fixed, the repair after the tree read -455 ps on slice 0's last
gate-enable register, which the setup moves to the slice's clock pin
while the placement's buffers stayed on the old, short wire. The setup now
runs ``repair_design`` after the move. ``make chest-cts CHEST_STAGE=do-
THREADS=8`` then took 20 minutes::

   repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -max_buffer_percent 40
   [INFO RSZ-0046] Found 5792 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 18514 hold buffers.
   tns max -4528.81
   wns max -223.11
   worst slack min 10.00

Worst endpoints at SS on the tree database (placement parasitics,
propagated clocks):

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
     - cause
   * - ``u_corr_sum`` clock gates ``_13162_``, ``_13126_`` (ENA)
     - -224.9, -220.5
     - a slice's ``cor_valid`` drives the pair registers' gate enable
       unregistered across 450 um; the last wire into ENA is unbuffered
       (788 ps slew), which the repair at global route handles
   * - ``u_slice_ctrl/busy_1[0..7]``
     - -157.0 to -150.9
     - each slice's ``sts_busy`` crosses to the sequencer in the corridor
       in one cycle
   * - ``u_slice_ctrl/tag_error_1``, ``overrun``
     - -119 to -82
     - the same for the other status outputs

The top then has 63,280 cells of its own (taps and the slices aside),
of which 18,514 are hold buffers; with eight slices of 66,833 that makes
597,944 placed cells.

The slice gates hang on branches that arrive 470.3 to 625.1 ps against a
target of 472.8 ps, so the slices' clock pins lead the registers' mean
(768.7 ps at SS) by 42 to 215 ps against 245: slice 3 by 215, slice 7 by
42. The matrix SRAMs hang on a leaf 98 and 118 um away.

Global route
~~~~~~~~~~~~

``make chest-grt CHEST_STAGE=do- THREADS=8`` on the routed slice's views
did not finish in this session. The router ran its 30 extra iterations,
dropped the non-default rule of two clock roots and ran 30 more, then of
four and started again; each iteration took 1 to 2 minutes. A copy of the
tree database routed with ``ALLOW_CONGESTION=1`` was one round behind it.

A single pass of the router without its extra iterations
(``global_route -congestion_iterations 0``) on each placement counts the
overflow before rip-up:

.. list-table::
   :header-rows: 1

   * - placement
     - total overflow
     - M2
     - M4
     - wire (um)
   * - first, receive stage by the slices
     - 34,738
     - 34,058
     - 677
     - 690,657
   * - receive stage packed in the corridor
     - 47,694
     - 43,847
     - 2,187
     - 737,695

In both, nearly all of the overflow in the router's report (12,073 of
12,078 and 11,624 of 13,401 in its first 10,000 entries) is horizontal,
on cells of no capacity: a first route runs across a slice, where the
slice's abstract blocks M1 to M6 whole and leaves only M7, which runs
vertically. Each extra iteration then moves some of those wires into the
10 um channels. The slice itself routes only 203.5 um of signal wire on
M6, next to its M6 supply straps (0.288 um every 5.4 um). A slice routed
on M2 to M5, with an abstract that blocks M6 only at its straps, would
leave the top about four fifths of the M6 tracks over every slice for
horizontal wires; that is the change to try first at global route.

The packed stage brings every slice's 32 data bits into the corridor,
where the mux tree had partly stood by the slices before, so the row 1
channel and the corridor's mouth carry more: 37% more overflow in the
first pass, most of it over slices 3 and 5 next to the corridor. A
placement that packs only the valid and control bits of the return stage
is the other trial.

Both global routes were stopped, and a single pass at smaller layer
adjustments, 15 extra iterations each on the tree database, told the
setting apart: at 0.15 the router began a second round; at 0.10 it ended
the round at an overflow of 70 (33 on M2, 27 on M4, 9 on M6) in 13
minutes. ``flow/scripts/top_grt_setup.tcl`` now sets 0.10 on M2 to M7
and ``GLOBAL_ROUTE_ARGS`` lets the stage go on with the congestion left.
``make chest-grt CHEST_STAGE=do- THREADS=8`` then took 4.7 minutes of
pin access and 18 minutes for 30 iterations, and ended at::

   M2             1861211        320993           17.25%             2 /  0 / 262
   M4             1683976        259187           15.39%             2 /  0 / 29
   M6             1316280        104369            7.93%             2 /  0 / 24
   Total         10180365       1357687           13.34%             6 /  2 / 326

more than the single pass's 70 after fewer iterations, since pin access
and the stage's own settings came first. Of the 325 in the router's
report, 251 lie on cells of no capacity; all but one lie between x = 100
and 300 um and y = 200 and 300 um, over the south of slice 3, the east of
the row 1 channel and the corridor's mouth, where the packed receive
stage sits. The stage's repair_design took
another 18 minutes, and its incremental route and timing repair were
still running when the session ended, so the top has no global-route
timing.

Not run on the top in this session: detailed route, fill, GDS merge,
every sign-off check that reads the routed database, the scan flush and
flat timing on a final netlist.

Power and IR drop (own checks)
------------------------------

``make check-power-ratios``, ``make check-sram-idle`` and ``make
check-ir-125`` ran on the slice's routed base netlist with its SPEF and
on the top's tree database (``4_cts``, wires estimated from placement),
at TT, with activity from the bench on those netlists. Power and drop
rest on the fakerams' abstract views and are estimates::

   power_ratios: level full_load_mw partial_mw idle_mw leakage_full_mw partial_pct idle_pct
   power_ratios: top 4.963 4.815 4.738 0.126 97.0 95.5
   power_ratios: slices 78.542 39.819 17.045 0.970 50.7 21.7
   power_ratios: total 83.505 44.634 21.783 1.096 53.5 26.1
   power_ratios: FAIL idle at 26.1% of full load, bar 15%
   sram_idle: PASS, no SRAM enable asserted in the idle window   (slice and top runs, 50 SRAMs each)
   power_ir: top VDD 1.120% (7.84 mV) at 112.0 mW ... the SRAM part is an estimate
   power_ir: slice VDD 0.383% (2.68 mV) at 12.9 mW ...
   power_ir: total VDD 1.503% of 0.7 V, within 3.0% (estimate)
   power_ir: total VSS 1.483% of 0.7 V, within 3.0% (estimate)
   power_ir: PASS, every rail within 3.0% at 1.25 x full load

Partial load passes at 53.5% (bar 60%). Idle fails at 26.1% (bar 15%),
for the cause in ``power_ratios``: an enabled slice with no occasion
keeps its tree running. IR drop at 1.25 times full load passes: the
3 x 3 um pocket of the earlier run, where slices 2 and 3's gates and
taps stood together at the corridor's west end, is gone now that the
tree setup moves each slice's last enable and reset registers to its
clock pin. The top's figure is still from a grid without its routed
signal layers and with placement parasitics.

Pending keys
------------

Rows for the project's own checks now carry the key ``own:``: with a
level's name, ``signoff`` stops with SIGNOFF ERROR because the item names
no check of that configuration, which the CI run of this pass showed for
``srs_chest:idle_power``.

Top physical checks on the tree database
----------------------------------------

``make check-phys-chest`` on ``4_cts.odb`` (placement parasitics; the
check fails its own parasitics item for want of a final SPEF):

- pass: SLVT 2.01% (1,270 of 63,280 cells), gated flops 92.62% (8,412 of
  9,082 behind 237 gates), eight unrotated slices, nine channels of
  9.984 to 9.990 um, no wire or pin above its layer limit
- FAIL at SS: clk_core skew 327.7 ps (bar 101.7) and insertion 1,149.8
  ps (bar 500), clk_fabric skew 275.3 ps (bar 250) and insertion 751.3 ps; each slice's registers
  74.9 to 284.9 ps after the top registers facing it (bar 50), and 1,087
  to 1,313 ps of insertion to a slice's latest flop (bar 500)
- FAIL at FF: clk_core skew 239.8 ps, insertion 842.8 ps, clk_fabric
  insertion 554.5 ps (its skew, 240.6 ps, passes); slice offsets +51.3
  to +203.1 ps

The check's clock arrivals at the slice pins (slice 0: 923.6 ps at SS)
are later than the tree stage's own report (671.9 ps); the cause of the
difference was not looked into in this pass.

Second session of the pass
--------------------------

Same machine, build folder kept. Commits 385ee70 to 3daec5c and the
record commit after them.

Slice abstract over M6
~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/slice_views.tcl`` now writes the abstract with M1 to M5
blocked whole and, on M6, only the slice's own shapes: its abstract
without bloating gave 182 M6 rectangles, 12.8% of the slice's area
(supply straps and the base layout's 203 um of signal wire). The supply
straps stay the VDD and VSS pins. The top's grid script blocks each
slice outline on M1, M2, M5 and M6 while ``pdngen`` runs and removes the
32 blockages after it (``top_pdn_post.tcl``): without them ``pdngen``
ran the top's M6 straps across the slices between the slice's own.

Slice ECO, second attempt
~~~~~~~~~~~~~~~~~~~~~~~~~

``make slice-eco THREADS=6`` with every signal wire destroyed after the
edits (67,249 nets) and a new global route on M2 to M5 (24.6% usage, no
overflow): the detailed route went 20,238, 3,430, ..., 6, 0 violations
and ended clean; the ECO adds no M6 wire, so the abstract's M6 shapes
stay a superset of the layout's. The flow's final report then read setup
-4.09 ps (TNS -4.45 ps) at SS: routing every net again moved the slack
by 5.5 ps. ``make slice-eco-timing`` (``slice_eco_timing.tcl``) swapped
the 88 LVT cells on the paths under +5 ps to their SLVT twins in place
(same footprint and pins, wires untouched): +6.0 ps in its own STA on
the ECO's SPEF. ``repair_timing`` had stopped there with RSZ-0074, since
it rebuilds a changed net from a global route, and a first version of
the swap found one cell only, since STA's names lack the database's
escaped brackets.

Sign-off of the eco layout: ``signoff run signoff/srs_slice.toml -D
layout=eco --record --out build/signoff_full/srs_slice_eco -j 6`` (72
minutes; figures written to ``runs/signoff.csv``). Verdict SIGNOFF FAIL
with 25 checks passed, and the only two failures were pending rows under
which nothing fails any more: ``routing`` (the two M4 spacing markers are
gone: 0 router violations, 0 DRC violations) and ``clocks`` (the clock
pin's slew is met). Both rows are removed; the run was not repeated
after that, so no SIGNOFF PASS line stands for the slice yet. Figures:

- setup WNS: func and scan_capture +6.0 ps SS, +320.9 ps FF, +257.3 ps
  TT; scan_shift +5,516.7 ps SS, +5,710.6 ps FF
- hold WNS, every mode: +10.1 ps SS, +4.0 ps FF, +10.3 ps TT
- routing 0 router violations; drc 0 violations; lvs pass (metal traced,
  fakerams as LEF pins); antenna N/A (no rules in the kit)
- power 25.39 mW at TT on the full-load run (16.09 mW of it the fakerams'
  estimate); IR drop 0.266% (1.86 mV, limit 0.4%, estimate)
- coverage, mutants (90% and 90%), gatesim, equiv, rtl, crossings,
  electrical, slack, corners, sdc, placement (53.47%), size (56,838 logic
  cells) pass

Own checks on the eco layout (``make check-phys-slice``): utilization
53.47%, SLVT 2.81% (1,878 of 66,840), gated flops 90.24%, nothing above
M6; clk_core skew 91.2 ps at SS (bar 101.7, 111.9 on the base layout)
and 52.9 ps at FF, insertion 368.4 and 223.8 ps: all pass, and the
``own:srs_slice_clock_skew`` row is removed. The scan flush and the
slice's flat timing were not run again on the eco layout.

``signoff/srs_slice.toml`` now judges the eco layout by default. The
slice's views were written again from it (``make slice-views
SLICE_VIEW_VARIANT=eco``); the top's second placement, tree and global
route read the base layout's views, whose M6 shapes contain the eco's.

Top RTL after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

Two changes with their report lines are in ``rtl_freeze``: the
correlation transport's valid bits and the status pipes load every cycle.
All 12 bench runs pass (``make sim``, 33 s).

Top placement and tree
~~~~~~~~~~~~~~~~~~~~~~

``make chest-place THREADS=8`` (synthesis, floorplan, placement; again
with ``CHEST_STAGE=do-`` after the grid change), then ``make chest-cts
CHEST_STAGE=do- THREADS=8`` (24 minutes). After the tree (SS, placement
parasitics): setup WNS -133.0 ps, TNS -0.75 ns (-223.1 and -4.53 before
the RTL change), hold +10.0 ps after 20,704 hold buffers. Worst
endpoints (``report_checks`` on ``4_cts``):

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
     - cause
   * - ``u_tap_merge/_4276_/ENA``
     - -135.4
     - slice 0's ``tap_valid`` (584 ps clock-to-output at the slice pin)
       reaches the gate of ``word_data_1`` for slice 0 through three
       long-wire buffers (238 ps on one); the first return stage stands
       by the corridor, not by the slice
   * - ``scan_out[31]``
     - -111.8
     - slice 7's ``scan_out[3]`` (629 ps at the slice pin) straight to
       the port against a 30% output budget
   * - ``u_tap_merge/_4273_/ENA``, ``u_reg_mirror/_3441_/ENA``
     - -75.4, -68.8
     - clock-gate enables after long wires

The next placement should pin each slice's first return stage of the tap
merge by that slice's tap pins, and ``scan_out`` needs a register at the
top or a budget that the slice's clock-to-output can meet.

Top global route
~~~~~~~~~~~~~~~~

``make chest-grt-probe`` (``top_grt_probe.tcl``) routes a saved stage
once without writing it back:

.. list-table::
   :header-rows: 1

   * - database, setting
     - overflow
   * - 3_place of the first grid (straps over the slices), 0.25, before rip-up
     - 1,837 (47,694 with the old abstract)
   * - same, after 30 iterations
     - 93, all on M7
   * - 4_cts, 0.25, before rip-up
     - 2,324 (M7 628, M3 508, M2 385)
   * - 4_cts, 0.25 with M7 at 0, after 15 iterations
     - 773 (M7 592)

The stock stage at 0.25 ran four rounds of 30 iterations in 70 minutes
(each round after the router relaxed the clock nets' non-default rule on
a few nets; 700 to 1,574 overflow at each report) and was stopped. With
M7 at full capacity and the clock nets' rule taken off before routing
(``top_grt_setup.tcl``), one round gave 694, 459, 571, 597, 795 and 782
after 5 to 30 iterations, and then the stock stage stopped twice after
its route: GRT-0116 in its incremental route after power recovery, and,
with that allowed, EST-0005 in its parasitic estimate. The stage is now
the project's own ``top_grt.tcl`` (route once, estimate, report, write),
with 10 iterations. ``make chest-grt THREADS=8``::

   M6             2701068        146729            5.43%             4 /  0 / 87
   M7             6353124         49272            0.78%             0 /  8 / 529
   Total         15615201       1305108            8.36%             8 / 10 / 679
   worst slack max -135.0
   tns max -2899.7
   worst slack min -73.1

at global-route parasitics, with no repair in the stage: the worst slew
is 758.9 ps against 320 on ``u_slice_ctrl/tag_error_1[0]`` D. The
overflow lies around the ends of the row 1 and row 2 channels at the
corridor (x 160 to 300 um, y 200 to 260 and 440 to 560), mostly single
wires on M7.

Top detailed route
~~~~~~~~~~~~~~~~~~

``make chest-route CHEST_STAGE=do- THREADS=8`` stopped after 10.5
minutes (15.3 GB) with DRT-0255 on 12 nets, all on pins of the west
matrix SRAM (``u_coef_broadcast/u_matrix_high``, mirrored MY, pins at
x = 497.53 to 497.55 um): ``rd_out[0]``, ``[43]``, ``[100]``, ``[154]``,
``[221]``, ``wd_in[4]``, ``[47]``, ``[114]`` and others. The router's
access points for them lie at x = 498.75 um, beyond the core grid's M5
VDD strap at x = 498.31 to 498.43 um in the 20 um readout channel, and
the maze route finds no path. The cause was not found in the session:
the top has no routed database, no GDS and no sign-off run on a final
database, and the flat timing, scan flush and power of the hierarchy
were not run on a final netlist.

Third session of the pass
-------------------------

Same machine, build folder kept. Commits fedd453 onwards.

Slice sign-off
~~~~~~~~~~~~~~

``signoff run signoff/srs_slice.toml --record --out
build/signoff_full/srs_slice_eco3 -j 6`` on f853b59 (the eco layout of
3daec5c, unchanged since): **SIGNOFF PASS srs_slice: 27 passed; not
applicable: frozen, antenna, rebuilt, levels, goals, faults, record**
(4,314 s). Its 17 figures in ``runs/signoff.csv`` equal the previous
run's to the last digit (setup +5.984 ps and hold +3.98 ps worst over
modes and corners, 25.39 mW, 62,378 synthesized cells). Notes that the
run printed and that stand as limits of the sign-off, not as misses:
the deck ran on 60 of the die's 299 windows (17,941 markers in 14 rules
that stock blocks break too are not judged); the ``rtl`` check rests
759 of 15,534 compare points on 20,000 random cycles; LVS traces metal
only (the kit has no LVS deck) and takes the fakerams as LEF pins; the
fakerams' timing views are typical only, so paths through them are
estimates; five mutants survive and are listed in the run's notes.

Own checks on the eco layout, not run there before:

- ``make check-scan-flush LEVEL=slice``: 4 chains, 4,906 flops (1,225
  to 1,227 a chain), 201 to 203 bits checked a chain, 0 mismatches,
  SCAN FLUSH PASS (93 s of simulation)
- ``make check-flat-timing FLAT_SLICE_ONLY=1``: every mode at SS and
  FF passes; func and scan_capture setup +6.0 ps SS, +320.9 ps FF, hold
  +10.0 ps SS, +4.0 ps FF; scan_shift setup +5,513.3 ps SS, +5,704.0 ps
  FF, hold +39.6 ps SS, +13.5 ps FF (0 loaded drivers without
  parasitics, about 40 s and 0.95 GB a session)

Top detailed route
~~~~~~~~~~~~~~~~~~

The second session's route had stopped in its first round on DRT-0255
(no path) at twelve pins of the mirrored west matrix SRAM. Three runs of
``make chest-route`` on the saved global route (5_1_grt of 3daec5c)
found the cause:

.. list-table::
   :header-rows: 1

   * - run
     - SRAM positions
     - result
   * - M5 straps cleared from the SRAMs' pin-side halos
       (``top_sram_strip.tcl``), 8 threads
     - as placed
     - DRT-0255 on the same twelve pins after 9 minutes: the two straps
       0.57 and 0.76 um off the pins were not the cause
   * - west SRAM 10 nm east, 8 threads
     - west pins 20 nm from the nearest M5 track on their open side, none
       across them
     - the west pins routed through rounds 0 and 1 (20,093 and 4,519
       violations); after round 1 three nets of the east SRAM
       (``sram_rdata_low[28]``, ``[31]``, ``[174]``) came out unconnected
       (DRT-0206, 56 minutes); the east SRAM's pins have an M5 track 2 nm
       off their open side
   * - both moved: west 10 nm east, east 30 nm west, 12 threads (fedd453 to
       b9df758, ``-droute_end_iter 3``)
     - both SRAMs' pins 20 nm from the nearest M5 track on their open side
     - rounds 0 to 3: 20,129, 6,590, 5,692 and 3,849 violations, 51
       minutes, 18.7 GB; routed database written, 0 antenna violations
       (the kit has no antenna rules)

At the unmoved west position an M5 and an M3 track crossed the 24 nm pin
column. ``top_geometry.tcl`` (``chest::sram_slots``) now places both
SRAMs at the moved positions from the floorplan on, and
``top_sram_access.tcl`` runs before the detailed route: it moves an SRAM
of an older floorplan to its slot (the routed database is the 5_1_grt of
3daec5c so moved), clears the straps, and stops the stage if an M3 or
M5 track crosses an SRAM pin or an M5 track stands under 20 nm off a
pin's open side. On the unmoved database it failed as it should (1,046
tracks across the west SRAM's pins, and the east SRAM's M5 track at x =
517,548 nm, 2 nm off ``rd_out[0]``); on the moved one it passed.

Where the 3,849 violations of round 3 lie (``5_route_drc.rpt``, 2,643
markers by location): 2,357 in the 20 um readout channel between the
two matrix SRAMs (x 495 to 520 um, y 245 to 340 um), where 1,046 pins
face each other across 16 um of rows; 232 at the corridor end of the row
2 channel (x 250 to 300 um, y 450 to 500 um); the rest scattered. By
layer, mostly M4 and M5 (eolKeepOut 953 on M5 and 595 on M4, Rect Only
500 and Metal Spacing 408 on M4, Short 373 on M4). The readout channel
is a floorplan matter: a wider channel, or the SRAMs' pins facing away
from each other, is the next floorplan's change, and more rounds of the
router are the next route's.

Top GDS and sign-off
~~~~~~~~~~~~~~~~~~~~

``make chest-final CHEST_STAGE=do- THREADS=12`` on the routed database
(fill, final report, GDS merge with the slice's eco GDS: 9 minutes). The
flow's final report read setup -147.7 ps, TNS -3.60 ns, with every
corner loaded in one session. ``make chest-bumps`` wrote the same 336
VDD and 168 VSS feed points as before.

``signoff run signoff/srs_chest.toml -D slice_variant=eco --record --out
build/signoff_full/srs_chest -j 12`` (the whole sign-off, every mode at
SS, TT and FF; 83 minutes; its 25 figures in ``runs/signoff.csv``):
**SIGNOFF FAIL srs_chest (not signed off): 19 passed; failed: rtl,
structure, crossings, macros, drc, lvs, electrical; open: routing, slack,
clocks**. Full-load power 213.6 mW at TT (each slice counted at its own
25.39 mW; estimate, fakerams from their views).

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - lock, size, placement, design, equiv, grid, bench, parasitics,
       corners, coverage, power, gatesim, exceptions, constrained, sdc,
       ir, mutants, levels, goals
     - pass
     - gatesim 24 of 24 on the final netlist; static IR drop at the
       bumps at full load 1.076% VDD (7.53 mV) and 1.340% VSS (9.38 mV),
       limit 2% (estimate: fakeram power from its views); setup at TT
       +45.6 ps and at FF +102.3 ps in func and scan_capture, scan_shift
       setup +6,251.5 ps SS
   * - slack
     - open
     - setup -147.7 ps SS in func and scan_capture (59 endpoints, -3.30
       ns), ``scan_out[31]`` -36.5 ps; hold -94.6 ps SS, -95.0 TT, -93.5
       FF into the slices (``u_tap_merge/slice_tap_pull[7]`` to slice
       7)
   * - clocks
     - open
     - port-register skew 203.8 ps SS (limit 50.9); clock-pin slew 282.7
       ps TT (limit 60) on 239 pins
   * - routing
     - open
     - 4 of 36 items; the router's 3,849 violations
   * - electrical
     - fail
     - 87 pins over the 320 ps slew limit at SS (697 ps worst)
   * - lvs
     - fail
     - 92 shorts where the router left them; 6 of 7 items pass
   * - macros
     - fail
     - the slice's LEF differs on M6 from the one the layout was made
       with (base abstract in the database, eco views in the folder)
   * - rtl
     - fail
     - 184 of 9,169 registers not shown equal to the RTL (183 unmatched
       or undecided in ``u_align_ctrl`` and ``u_cordic``, one differing:
       ``u_cordic.start_z[1]``). In the synthesized netlist the RTL's
       ``start_z`` (``{normal_x[25], 15'd0}``) is one flop, for the
       loaded sign bit, named ``start_z[1]``, which the check paired with
       the RTL's constant bit 1; ``gram_at`` keeps bits 15 to 19 only.
       Synthesis's naming, as far as read; not proved
   * - drc
     - fail
     - on 818 of 4,088 windows: 928 markers in 9 judged rules (M5.S.2
       292, M4.S.1 256, V4.S.1-2-3 194, M4.AUX.3 113, V5.S.1-2-3 44 and
       four smaller), all in the readout channel and at the row 2
       channel's corridor end, where the router left violations;
       452,691 markers in 19 rules that stock blocks break too are not
       judged
   * - structure
     - fail
     - ``ahb_hresp`` constant and 10 AHB inputs unread, as the interface
       specifies, with no ``[[allow]]`` entry
   * - crossings
     - fail
     - no ``[[crossing]]`` entry existed for the top (743 crossings in
       func, 2,311 in scan_capture)

After the run, ``signoff/srs_chest.toml`` got the entries that the
specification supports ("Register file and crossings" and the interface's
"AHB-Lite slave"): the two channels' request and acknowledge as
synchronizers, their held words (and the register file's held matrix
word and address) as qualified by the request, each reset into its
synchronizer in func and, in scan_capture, the bypassed resets as
``other``; ``ahb_hresp`` as a constant output and ``ahb_haddr[1:0]``,
``ahb_htrans[0]``, ``ahb_hburst`` and ``ahb_hprot`` as unread inputs.
``signoff run signoff/srs_chest.toml -D slice_variant=eco --only
crossings,structure --out build/signoff_only/chest_cross -j 2``:
structure 7 of 7 and crossings 11 of 11 pass (the scan_capture reset
entry is taken on its reason, not verified). The whole run was not
repeated with them.

Own checks on the routed top:

- ``make check-phys-chest``: utilization, SLVT 3.05% (1,991 of 65,229),
  gated flops 92.62%, layers, channels (9.984 to 9.990 um) pass; clocks
  fail: clk_core skew 351.4 ps SS and 266.1 ps FF (bar 101.7), insertion
  1,109.4 ps SS; each slice's registers 63.7 to 329.1 ps at SS after the
  top registers facing them (bar 50)
- ``make check-scan-flush LEVEL=chest``: 38 chains, 48,326 flops (929 to
  1,630 a chain) through the slices' eco netlist, 0 mismatches, SCAN
  FLUSH PASS (1,428 s of simulation)
- ``make check-flat-timing`` (top's final netlist and SPEF, the slice's
  eco netlist and SPEF in each copy, about 7 minutes and 7.7 GB a
  session): fails, func setup -186.9 ps SS, hold -200.2 ps SS and -190.1
  ps FF, scan_capture setup -77.7 ps SS and hold -44.4 ps SS, -68.8 ps
  FF, scan_shift hold -21.5 ps SS and -68.8 ps FF; each session also reported 2,985 loaded drivers without
  parasitics, which is not analysed yet
- power ratios, SRAM enables in idle and IR drop at 1.25 times full load
  were not run on the routed top
