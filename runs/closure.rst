Closure, first pass
===================

The work of this pass started from an empty build folder, so both levels
were rebuilt from the committed scripts. It changed the slice's floorplan
where its ECO had lifted two SRAMs, changed the top's RTL for four
reported misses, and replaced the top's clock tree and hub floorplan. The
top was judged through placement, its clock stage and global route, and
not routed.

Slice rebuilt
-------------

``make slice-final THREADS=8`` on d5e7b11, whose floorplan puts each upper
sub-band bank one M4 track (48 nm) above the lower one. The detailed route
took 50 minutes (22.2 GB peak) and ended at 0 violations, where the first
full pass's base route ended at 2 at the abutted banks::

   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

``make slice-eco THREADS=8`` then found no bank to lift, moved 2 registers
to a nearer clock leaf, resized or added 10 cells for slew and hold, and
routed every signal net again on M2 to M5 (20,387, 3,438, 2,793, 116, 4
and 0 violations). Its timing round swapped 67 cells to SLVT::

   eco timing before: setup WNS -5.9 ps, TNS -8.3 ps, hold WNS 6.6 ps
   eco timing round 1: 67 cells to SLVT, setup WNS 8.9 ps, TNS 0.0 ps, hold WNS 6.6 ps

The ECO's timing round now reads a copy of the ECO's own route
(``6_eco_route``), so it can run again on the same input.

The views of the eco layout give the slice's latency from its clock pin
to its 184 port registers, which the top's clock distribution uses as the
lead (``srs_slice_CORNER.clock``):

.. list-table::
   :header-rows: 1

   * - corner
     - port registers, mean (min to max)
     - all 4,912 registers, mean (max)
   * - SS
     - 293.6 ps (279.9 to 320.0)
     - 296.7 ps (333.0)
   * - TT
     - 222.7 ps (212.2 to 247.4)
     - 225.5 ps (256.9)
   * - FF
     - 182.6 ps (173.8 to 206.6)
     - 185.2 ps (216.3)

``signoff run signoff/srs_slice.toml --record --out
build/signoff_full/srs_slice -j 6`` at 61ba887 (layout from the
scripts of d5e7b11; the bench group read the testbench as it stood
before 4429cd9), 77 minutes, ended ``SIGNOFF PASS srs_slice: 28 passed``, with
frozen, antenna, rebuilt, levels, faults and record not applicable. The
new outline goal (``die_area_um2``, 29,743.2 against 29,744) is among the
28.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS, func and scan_capture
     - +8.9 ps
     - +256.3 ps
     - +306.1 ps
   * - hold WNS, every mode
     - +24.3 ps
     - +17.2 ps
     - +6.6 ps
   * - setup WNS, scan_shift
     - +5,548.7 ps
     - +5,646.0 ps
     - +5,695.8 ps

Router 0 and DRC 0 judged violations, LVS 7 of 7 (metal traced; the kit
has no LVS deck), IR drop 0.239% (estimate), power 25.39 mW at full load
(estimate), port-register skew 31.7 ps, clock-pin slew 54.5 ps,
utilization 53.41%, coverage 99.26% of lines and 97.00% of branches,
mutants 90% (all and control). Our own check on the same layout
(``make check-phys-slice``) passes: SLVT 2.13%, gated flops 90.24%, skew
69.6 ps and insertion 351.0 ps at SS.

Top RTL
-------

Four RTL changes, each in 77c3d66 with its reason, all 12 bench runs
passing on the committed testbench:

- A ready slice with no occasion in flight sleeps at its top gate and
  wakes with its start sample (``doc/spec.rst``, "Sleeping slices"). In
  the idle run no slice receives a clock edge in the idle window, against
  424 of 67,047 core edges before it. Power was not measured.
- A stopping slice gets R = 8 clock edges with its reset asserted. It got
  7, found by the clock probe around the bench.
- The 32 chains through the slices leave through stage registers
  (``scan_out[31]`` missed by -36.5 ps straight from slice 7).
- Registers of the alignment control and the CORDIC that held constants
  or copies of each other are wires or one shared register, and the top
  is synthesized without state machine recoding. The RTL comparison on
  the synthesized top, run on its own with a copy of the configuration
  pointing at that netlist, went from 184 (routed top of the first pass)
  and 155 (after the synthesis change alone) registers not shown equal to
  0 differing, with 9,185 proved and 14 settled by random runs. An
  inductive equivalence of the old and new RTL of both modules passed,
  and four deliberately broken versions failed it.

Sign-off's design, bench and coverage groups passed on the top's RTL with
the sleep and scan changes (before the constant registers), and its
mutants group passed with four survivors listed, one of them on a stopping
count of the sequencer (``srs_slice_ctrl.v``, the count after a disable in
the settle state), which the clock probe's reset count covers but the
sign-off bench does not run.

Top placement and global route
------------------------------

``make chest-place THREADS=5`` on the new RTL and floorplan (both matrix
SRAMs R0 with a 15.1 um readout channel, ``clk_core`` on the notch's west
edge, the tap merge's first return stage packed by each slice's tap pins),
with the slice's views of its base layout: a design area of 250,352 um2
with the slices and SRAMs, 63% of the core.

A global route probe of the placed top before rip-up
(``make chest-grt-probe PROBE_STAGE=3_place PROBE_ADJ=0.25 PROBE_ADJ_M7=0
PROBE_ITER=0``) gave 859, against 2,324 on the first pass's tree database.
The same probe on a placement made with the slice's early views (written
from its placed database) gave 48,346, mostly M2 over slices 3 and 5; we
did not find why, and the top is no longer placed on early views.

.. list-table::
   :header-rows: 1

   * - stage
     - M2
     - M4
     - M6
     - M7
     - total
   * - probe, placed, before rip-up
     - 243
     - 251
     - 209
     - 156
     - 859
   * - global route stage after the clock stage, 10 iterations
     - 70
     - 99
     - 391
     - 1,612
     - 2,333

The global route stage (``make chest-grt THREADS=5``) ended at 2,333,
against 679 in the first pass, and 1,612 of it is vertical overflow on M7
over slices 1, 3 and 5, the column of slices beside the notch margin. The
north-south traffic between the row 2 channel, the north margin and the
corridor (the tap words of slices 0 to 3 on their way from their first
stage to the receive cluster, the samples and the correlation pairs)
spills out of the 10 um margin onto M7 over those slices. Removing the
slice's M6 obstructions from its abstract in the probe changed nothing,
so the cause is demand, not the abstract. A bus plan for M6 and M7 over
the slices is the next step.

Top clock stage
---------------

``make chest-cts CHEST_STAGE=do- THREADS=6`` at d701c19 with the trunk
and balance scripts (``runs/top_clock_trunk.rst``), then
``make chest-grt THREADS=6``. The balance put the registers' target at
679.4 ps at SS and 419.5 ps at FF, set by slice 6's earliest pin plus its
lead, with 4,415 pads on clk_core and 257 on clk_fabric:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - clk_core mean register arrival
     - 664.9 ps
     - 408.6 ps
   * - clk_core group means after balance
     - 691.0 to 738.2 ps
     - 358.7 to 397.5 ps
   * - clk_fabric group means after balance
     - 547.4 to 574.5 ps
     - 
   * - global route, setup WNS / TNS, hold WNS
     - -223.1 ps / -7,176 ps, -87.5 ps
     - 

Repair after the tree inserted 16,755 hold buffers (18,514 in the first
pass) for 7,923 endpoints with hold violations, and left setup at
-143.2 ps and hold at -60.8 ps in the hook's report. The worst setup
paths end in the correlation sum's pair stage (``u_corr_sum/pair_low``,
-198 ps in a timing session on the first run's database), inside the
hub, and were not analysed further. The global route ended at an
overflow of 2,170 (M7 1,573, M6 306), as in the first run of the stage
at eb19ea7 (2,333).

The first run of the stage, at eb19ea7 without the fabric clock's
balance, gave the same clk_core figures within 3 ps; our own clock check
on its global route database (``make check-phys-chest``, placement
estimates since no SPEF exists) read:

- every slice's registers within 50 ps of the top registers facing it,
  -16.2 to +11.5 ps at SS and -12.4 to +46.1 ps at FF (64 to 329 ps in
  the first pass)
- clk_core skew 137.5 ps at SS and 145.6 ps at FF (bar 101.7), insertion
  867.2 ps at SS (bar 500), and each slice's latest flop 776 to 849 ps
  after the root at SS (bar 500)
- clk_fabric skew 353.0 ps at SS (bar 250), which the fabric balance of
  d701c19 addresses

The same check on the d701c19 database is in the section below.

Our own clock check on the d701c19 database (``make check-phys-chest``,
on ``5_1_grt`` with placement estimates; the parasitics item fails for
want of a SPEF):

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - FF
     - bar
   * - clk_core skew
     - 121.3 ps
     - 144.6 ps
     - 101.7 ps
   * - clk_core insertion, latest register
     - 848.3 ps
     - 557.1 ps
     - 500 ps
   * - clk_fabric skew
     - 181.1 ps (pass)
     - 207.2 ps (pass)
     - 250 ps
   * - slice registers against the top registers facing them
     - -13.1 to +21.6 ps (pass)
     - -12.4 to +46.4 ps (pass)
     - 50 ps
   * - slice's latest flop after the root
     - 776.7 to 847.2 ps
     - 471.0 to 605.2 ps
     - 500 ps

The slices now stand where the lead puts them, the fabric clock passes,
and the clk_core skew and every insertion figure still fail. The trunk's
speed sets both: its far taps arrive at about 270 ps at SS, the slice's
port registers need 294 ps after its pin, and the pads then raise every
group to that. The same check on the database's utilization, SLVT share
(3.19%), gated flops (92.31%), layers and channels passes.

What this pass leaves open at the top, in order:

- a faster trunk (upper metal, fewer loads a stage), which cuts the
  insertion, the pads and the skew that the pads' corner scaling leaves
- a bus plan for the north-south traffic beside the notch margin, where
  M7 over slices 1, 3 and 5 overflows
- the correlation sum's pair stage and first stage by the slices, as the
  tap merge's now is
- hold (16,755 buffers) after the skew falls, then the detailed route,
  the ECO on the routed top and the whole sign-off
- the idle, partial and full-load power on netlists with the sleep

Top, second clock stage and detailed route
------------------------------------------

The tree trials 9 to 11 (``runs/top_clock_trunk.rst``) gave the region
pads, the SRAM clock drivers and the express feed to the slice gates, all
in 5721609. On the same placed database as above:

``make chest-cts CHEST_STAGE=do- THREADS=8`` (15 minutes): target
611.8 ps at SS and 384.3 ps at FF (slice 7's earliest pin plus its lead),
293 pads at region roots and 635 on clk_core in all, 257 on clk_fabric;
group means 625.5 to 668.9 ps at SS and 330.3 to 360.3 ps at FF; every
slice pin 4 to 21 ps before its target at SS and 19 to 31 ps after it at
FF. Repair after the tree inserted 9,345 hold buffers (16,755 at
d701c19) and left setup at -150.4 ps (TNS -319.3 ps) with hold met in the
hook's report. A first run without the express feed gave 9,862 hold
buffers and setup -142.3 ps.

``make chest-grt THREADS=14`` (5 minutes): overflow 411 (M7 401, M6 8,
M4 2; 2,170 at d701c19), setup -114.7 ps (TNS -2,374.2 ps), hold
-19.6 ps, all on global-route parasitics. Of the 382 GCells that the
congestion report marks, 377 lie on the rows of the slice's own M6 straps
(1.449 to 2.121 um above each slice's origin and every 5.4 um from
there), where the global router counts no M7 capacity over the slices; at
one marker (x 217.17, y 313 um) the database holds no M7 shape but the
top's M7 straps at 208.0, 208.97, 218.8 and 219.77 um, and the router
reports a 0% M7 resource reduction. We read these as an artefact of the
global router's capacity model over the slices' supply pins, not proven
in the tool's source, and about 5 markers as real overflow. DR-2 asks for
no overflow before the detailed route; it is not met, and the detailed
route was started on this reading.

Detailed route, three runs of ``make chest-route THREADS=14`` on this
global route, each running to zero or the router's 64th round:

.. list-table::
   :header-rows: 1

   * - run
     - violations after rounds 0, 1, 2, 3
     - end
     - what was left, and its cause
   * - 1, matrix SRAMs at y 249.650 um
     - 20,539, 6,718, 5,815, 3,870
     - 2,730 after round 23, when the run was stopped (2 h 50 min)
     - round 20's report: 3,128 markers, 3,100 of them on ``sram_rdata``
       nets at the two SRAM pin columns (x 468 to 472 and 516 to 520 um):
       M5 end-of-line keep-out 1,277, V5 cut spacing 206, M4 rectangle
       only 132. Every SRAM pin stood 2 nm off its M4 track
       (``doc/floorplan.rst``, "Hub and matrix SRAMs"); f8066ae puts the
       SRAMs on the M4 pitch, and the pre-route step moves them 2 nm down
       on this database
   * - 2, SRAMs on the M4 grid
     - 17,143, 2,955, 2,186, 232
     - 6 after round 64 (52 minutes)
     - all 6 at the pin edge of the second row's slices (y 471.0 to
       471.35 um): M5 spacing and shorts to VSS beside pin columns and two
       M6 shorts between neighbouring pin nets, where a VSS M6 stripe of
       the core grid began 99 nm off the edge and the M5 straps started
       on it (2.0 um above the first row, 3.6 um above the third, with
       nothing left there); a88d353 clears a 1.5 um strip in front of
       each slice's pin edge
   * - 3, with the slice pin strips (a88d353)
     - 17,015, 2,835, 2,192, 93
     - 0 after round 15 (42.5 minutes)
     - 

Between runs 2 and 3 we tried to reroute only the 7 signal nets of run
2's markers on its routed database (their wires destroyed, the router run
again): it stopped in its first round with DRT-1231 on a flop's data pin
(``u_ahb_regs/mirror_values[164]``), as the slice's ECO did on untouched
scan inputs, so the fix went into the grid and the route ran again from
the global route.

ECO and final report: ``make chest-eco THREADS=14`` at 254b136 on run 3's
route. Extracted, the routed top read setup -145.2 ps (TNS -1,646.5 ps)
and hold -37.9 ps. Six rounds swapped 620 LVT cells on failing setup
paths to SLVT (23 candidates left alone for their hold slack): setup
-87.2 ps, TNS -272.8 ps; hold is unchanged, since a swap cannot add
delay. The worst setup path left is an input, ``scan_in[32]`` to
``u_coef_broadcast/slice_adj_data[33]``. The final report and GDS ran
again at b7d61ff, which renames 1,037 clock nets that shared their
driver's name (sign-off's netlist reader had stopped on the first,
``clk_feed_g_slice0_u_slice_1``).

A hold report on the same ECO applied to run 2's route (361 endpoints,
-37.9 ps, TNS -3,750 ps) put 193 of the endpoints inside
``u_corr_sum``. The worst is a scan shift path from
``beat_buffer[31]`` to ``beat_buffer[33]``: the launch register's gate
(``_13104_``, region ``column_up_1``, 11 common pads) delivers its clock at
434.0 ps, the capture register's gate copy (``_13104__tap_16_25``, region
``north_0``, 19 common pads and one of its own) at 603.7 ps, both at SS
on early delays. The balance should hold such groups within about 20 ps
of one target; why this pair is 170 ps apart was not found.

Our own clock check on the routed top (``make check-phys-chest``, on
6_final with its SPEF):

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - FF
     - bar
   * - clk_core skew
     - 81.3 ps (pass)
     - 80.0 ps (pass)
     - 101.7 ps
   * - clk_core insertion, latest register
     - 693.9 ps
     - 450.4 ps (pass)
     - 500 ps
   * - clk_fabric skew
     - 120.4 ps (pass)
     - 95.0 ps (pass)
     - 250 ps
   * - clk_fabric insertion
     - 623.4 ps
     - 403.0 ps (pass)
     - 500 ps
   * - slice registers against the top registers facing them
     - -0.6 to +39.1 ps (pass)
     - +1.3 to +32.9 ps (pass)
     - 50 ps
   * - slice's latest flop after the root
     - 671.5 to 726.1 ps
     - 432.7 to 489.9 ps (pass)
     - 500 ps

Utilization, SLVT share (3.94%), gated flops (92.31%), layers and
channels pass. Against the first pass's routed top (skew 351.4 ps,
insertion 1,109 ps, slices 64 to 329 ps late) the skew and the slices now
pass at both corners; insertion passes at FF and fails at SS by 194 ps,
which the slice's 294 ps lead on top of the far slice pins sets.

Sign-off found a defect of the clock stage: its repair cloned a fabric
clock gate (``clone_1_u_ahb_regs/_3428_``) and left the copy's CLK pin on
no net, so the registers on ``clonenet_1_clk_gated_51`` have no clock in
this layout. 8632405 turns gate cloning off in that repair and stops the
stage on any CLK pin without a net (it stops on this pass's 4_cts
database, naming the clone); the clock stage was not run again.

Top sign-off
------------

``signoff run signoff/srs_chest.toml -D slice_variant=eco --record --out
build/signoff_full/srs_chest -j 14`` on the layout above (route a88d353,
ECO 254b136, final report b7d61ff), 72 minutes: SIGNOFF FAIL, 14 checks
pass; failed gatesim, equiv, structure, crossings, power, ir and
constrained; open rtl, macros, routing, drc, lvs, slack, clocks and
electrical; not applicable frozen, antenna, rebuilt, faults and record.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - -56.4 / +48.8 / +105.2
     - -6.0 / -8.2 / -23.9
   * - scan_capture
     - -56.4 / +48.8 / +105.2
     - -6.0 / -8.2 / -23.9
   * - scan_shift
     - +6,261.7 / +6,365.0 / +6,423.6
     - -6.0 / -8.2 / -23.9

- setup misses on 3 of 20,124 endpoints, from ``tap_tready`` to
  ``u_reg_mirror/_3400_/ENA``; hold on 28, 12 and 107 endpoints, the worst
  at FF inside ``u_ingress`` between the clock regions ``north_2`` and
  ``column_up_3``, which stand 87 ps apart at FF (in a timing session on
  the same database)
- clocks: port-register skew passes at every corner, clk_core 33.8, 41.5
  and 46.5 ps at SS, TT and FF (limit 50.9; 203.8 ps in the first pass),
  clk_fabric 64.1, 52.9 and 47.5 ps (limit 125); clock-pin slew 261.5 ps
  at TT on ``u_reg_mirror/clear_mask[14]``, 106 of 9,092 pins over 60 ps
- structure, equiv, crossings, constrained, gatesim, power and ir: the
  clock stage's copy of a fabric clock gate, ``clone_1_u_ahb_regs/_3428_``,
  has its CLK pin on no net, so ``u_ahb_regs.phase_word[0..3]`` and
  ``phase_write`` have no clock; every gate-level run fails at its first
  register read (``NUM_POS`` read back as 0x101 for 0x40), and power and
  IR have no activity
- rtl: ports, 165 outputs, resets and 1,702 macro inputs proved equal;
  the 5 registers above differ, and 193 of 9,199 registers' next states
  are undecided (``u_cordic`` stages), not analysed
- routing: 38,909 markers, 5,424 of them corner spacing on M2 to M7; drc:
  46,057 judged markers on 818 windows (V1.M2.EN.2 42,978, M3.S.6 2,666,
  M2.S.6 401, M4.S.2 6, V1.S.3 6); the DEF of this 6_final holds no router
  patch against 88,254 in 5_route, because the ECO wrote its database from
  the session that had extracted parasitics (fixed in a71df1e)
- lvs: 0 shorts, 0 of 56,526 nets open, 6 database shapes on M2 missing
  from the GDS
- electrical: 126 pins over the 320 ps slew limit at SS (45 TT, 34 FF),
  the worst on the gate copy's ENA (842 ps) and on the SE pins of the
  trunk script's clock-gate copies (576 ps)
- macros: the slice LEF differs on M6 obstructions from the one that the
  top was placed with; grid, placement, design, bench, coverage, mutants,
  parasitics, corners, exceptions, sdc, levels and goals pass

Own checks on the same layout: ``make check-phys-chest`` as in the table
above; ``make check-flat-timing FLAT_JOBS=3``: func setup -40.5 ps SS and
+106.3 ps FF, hold -24.3 ps SS and -49.3 ps FF; scan_shift hold +17.9 ps
SS and -15.5 ps FF; scan_capture setup -56.8 ps SS, hold -6.0 ps SS and
-23.9 ps FF; 3,025 loaded drivers have no parasitics, as before.

A rerun of the clock stage (``make chest-cts CHEST_STAGE=do-``) with the
repair's gate cloning off, a 35 ps hold margin and ``repair_design``
before the repair made the gate copy again, and ``top_clock_pins.tcl``
stopped the stage on it after 1,779 s of repair and 18,989 hold buffers;
none of the three settings was kept. The copy is not in the placed
database and is already in the tree trial's database of 5721609, which
the trial writes ahead of the repair, so it comes from the tree builder
(which clones clock gates by itself, as ``top_clock_trunk.tcl`` records)
or from the trunk and balance scripts, not yet narrowed down.

Patched final database: the same route's ECO again with the extraction in
a session of its own (a71df1e; on a copy of 5_route, 620 swaps, setup
-87.2 ps as before), its final report and GDS, and ``signoff run
signoff/srs_chest.toml -D slice_variant=eco --only routing,drc,lvs --out
build/signoff_patch/srs_chest -j 10``: routing passes every item (0
markers, 38,909 before), DRC passes (no judged marker on the 818 of
4,088 windows that the deck ran on; 451,549 markers lie in 19 rules that
stock blocks break too and are not judged), LVS passes every item (the 6
M2 shapes missing from the GDS are gone as well); 64 minutes. The
``srs_chest:routing``, ``srs_chest:drc`` and ``srs_chest:lvs`` rows are
removed. The netlist and cells are those of the
run above, so its other figures stand for this database.

Top, third clock stage and route
--------------------------------

The gate copy with no clock comes from the tree builder's clock-gate
cloning. It copies a gate whose registers lie far apart and connects the
copy's inputs to the nets that the original's inputs are on at that
moment. As read in the tool's source, a copy made after the tree of its
original's clock net has collected its sinks is left out of that tree when
the tree is written. Our gated nets are roots of their own for the
builder, so the fabric gate ``u_ahb_regs/_3428_`` was copied after the
fabric tree had taken its sinks. That reading was not traced in a run.
``top_cts.tcl`` now hangs each copy with its CLK on no net on the nearest
leaf of its original's tree, through a driver of its own beyond 40 um
(f2aca62). The same change moves every register over 40 um from its clock
driver to a leaf of the same tree within 40 um, or gives its group of far
registers a driver at the group's centre, and runs ``repair_design``
ahead of the repair for the gate copies' enable nets.

The top was placed again first (``make chest-place CHEST_STAGE=do-``), so
that it reads the slice's eco views, which the macros check compares with.
Then, on that database:

- ``make chest-cts CHEST_STAGE=do- THREADS=8``: one gate copy attached
  118.5 um from its leaf through its own driver, 57 registers moved to a
  near leaf, 311 on 44 drivers of their own, every CLK pin on a net; 160
  slew buffers; after repair setup -118.4 ps, hold +10.0 ps (placement
  estimates), 10,500 hold buffers (9,345 in the stage of 5721609).
- ``make chest-grt THREADS=14`` (9d21812): the new first session repairs
  slew and pads hold on a first global route (overflow 361; hold -17.8 ps
  on 18 endpoints; 47 slew buffers, 236 hold buffers on 218 endpoints).
  ``repair_timing -hold`` on these parasitics made no move in 15 minutes
  and was stopped, and reading path ends with ``find_timing_paths`` after
  an edit crashed the session, so the pads are placed by our own script
  (``top_hold_pads.tcl``). The route that the detailed router follows read
  hold at -19.5 ps again on other endpoints; 116 more pads went in front of
  105 endpoints on that route with an incremental reroute, after which the
  estimate read +4.0 ps. Overflow 385 (365 on M7, the capacity reading of
  the slices' strap rows as before), setup -110.5 ps.
- ``make chest-route THREADS=14``: 17,044, 2,515, 1,857, 126, 41, 16 ...
  7 violations, then 3 from round 21 to the router's last round, 57
  minutes. The three are M2 spacing markers against the notch's routing
  obstruction at x = 281.33 um, on two nets of repair buffers that stand
  0.11 to 0.17 um from the notch's west edge (``place15385`` to
  ``place15386``, ``u_corr_sum/place15992`` to ``place15993``).
  ``top_notch_clear.tcl`` moves cells just past the notch edges, so such
  buffers abut the obstruction. A gap of a few tracks there is the fix to
  try; not done in this pass.
- ``make chest-eco THREADS=14``: 571 cells to SLVT, setup -74.7 to
  -68.5 ps in the ECO's own session (``scan_in[32]`` to the first flop of
  chain 32, 1 endpoint), hold -86.8 ps on 529 endpoints in that session.
  The ECO's session reads the four nets of the gate copy without
  parasitics, since its name holds a ``/`` that the SPEF reader takes as
  a hierarchy divider. Sign-off's timing on the final database reads hold
  at -35.1 ps at FF (below); the gap to the ECO session's figure was not
  analysed. The final report renamed 1,663 nets apart from instance
  names.

Sign-off of that layout: ``signoff run signoff/srs_chest.toml -D
slice_variant=eco --record --out build/signoff_full/srs_chest -j 12``, 82
minutes: SIGNOFF FAIL, 16 checks pass; open macros, slack, clocks and
electrical; failed routing, and failed structure, equiv, rtl, crossings,
constrained, gatesim, power and ir on their pending rows alone (every
other item of those eight passes, and the check reports that nothing
fails under the row). Those eight rows are removed, and ``signoff run
signoff/srs_chest.toml -D slice_variant=eco --only
structure,equiv,crossings,constrained,gatesim,power,ir,rtl --out
build/signoff_rows/srs_chest -j 6`` on the same layout without them
passes all eight (SIGNOFF PARTIAL, 8 passed, 40 minutes).

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - -26.3 / +74.7 / +128.0
     - +1.3 / -11.3 / -35.1
   * - scan_capture
     - -26.3 / +74.7 / +128.0
     - +1.3 / -11.3 / -35.1
   * - scan_shift
     - +6,274.5 / +6,381.8 / +6,442.0
     - +1.3 / -11.3 / -35.1

- setup misses on 4 of 20,129 endpoints at SS: ``tap_tready`` to the
  clock-gate enable ``u_reg_mirror/_3400_/ENA`` (-26.3 ps),
  ``scan_in[32]`` to the first flop of chain 32, about 700 um from its
  pin (-13.5 ps), and two ``u_cordic`` paths (-11.6 and -4.4 ps); hold on
  12 endpoints at TT and 124 at FF, the worst again inside ``u_ingress``
  between the clock regions ``north_2`` and ``column_up_3``, which arrive
  108 ps apart at FF on this path
- clocks: port-register skew passes at every corner (clk_core 30.1, 40.9
  and 48.5 ps at SS, TT and FF against 50.9; clk_fabric 59.3, 45.1 and
  42.3 ps against 125); clock-pin slew 74.2 ps at TT on 6 of 9,097 pins
  (261.5 ps on 106 before)
- electrical: 53 pins over 320 ps at SS, 8 at TT, 5 at FF (126, 45 and
  34 before), worst ``u_coef_broadcast/_2816_/Y`` 434.8 ps at SS
- routing: the router's 3 M2 markers at the notch edge; 0 opens, 0 shorts
- drc passes (258 rules), lvs passes (0 shorts, 0 of 58,447 nets open)
- power 216 mW at TT on the full-load run, 100% of pins annotated; IR
  drop 0.929% on VDD and 1.070% on VSS (limit 2%); both estimates, since
  the fakerams' power is their Liberty's
- rtl: every register paired and shown equal (14 compare points rest on
  20,000 random cycles); the 193 undecided registers of the last run are
  gone with the gate copy's clock
- macros: the slice LEF still differs on M6. The top's database carries
  the slice master from its synthesis database (written at 05:19 on 24
  December, before the slice views were written again from the eco
  layout at 05:48), so placing the top again did not renew it; the top
  needs a rebuild from synthesis.

Own checks on the same layout:

- ``make check-phys-chest``: utilization, SLVT share (3.57%), gated flops
  (92.31%), layers and channels pass; clk_core skew 129.7 ps SS and
  111.2 ps FF (bar 101.7) and insertion 732.8 ps SS (476.9 ps FF) fail,
  worse than on the last layout (81.3 / 80.0 ps, 693.9 ps). The far
  registers' own drivers were placed before the clock balance, which
  pads by group means and does not see them.
- ``make check-flat-timing FLAT_JOBS=2`` with the stitched SPEF of
  9527cc5: 0 loaded drivers without parasitics in every session (3,025
  before); func setup -22.7 ps SS, +120.4 ps FF, hold +1.3 ps SS,
  -35.1 ps FF; scan_shift hold +8.7 ps SS, -9.2 ps FF; scan_capture setup
  -26.3 ps SS, hold -35.1 ps FF; every slice within 50 ps of the top
  registers facing it, the latest slice register at 680.0 to 711.0 ps at
  SS (bar 500).
- ``make check-power-ratios`` was started on the final netlists and
  stopped during its bench builds to leave time for the records; the
  ratios are not measured.

Top, fourth build from synthesis
--------------------------------

The top was built again from synthesis, so that its database carries the
slice master of the eco views (the macros check), with these changes, each
from a figure of the 9d21812 layout:

- 9a41cd6, RTL: the occasion count in ``srs_reg_mirror`` takes the last
  tap's acceptance from a register. ``tap_tready`` reached the count's
  clock-gate enable in the hub within its cycle (-26.3 ps at SS). The
  count now moves in the same cycle as the core's idle flag
  (``doc/spec.rst``, "Register file and crossings"). ``signoff run
  signoff/srs_chest.toml -D slice_views=rtl --only
  lock,design,bench,coverage,mutants --out build/signoff_rtl/srs_chest -j
  4`` on this RTL: see below.
- 5781a61, floorplan: the notch's placement blockage and the cut rows stop
  0.54 um (two rows) short of its west and south edges, against the three
  M2 spacing markers at the obstruction.
- 193781f, scan: each top chain walks its west half south to north and its
  east half back, so that it starts and ends by its pins on the south edge
  (chain 32 began about 700 um from ``scan_in[32]``, -13.5 ps at SS in
  scan_capture).
- 011e722, global-route repair: ``repair_design`` margins 30% (10% left
  53 pins over the slew limit at SS after the route).
- e105bb1, ECO: the nets that share a name with an instance (clock
  drivers' and hold pads' outputs) are renamed before extraction and
  before the timing round, as the final report renames them. The timer
  had read a SPEF node ``name:8`` of such a net as a pin of the instance,
  so the ECO's session saw those nets without parasitics. Rerun of both
  ECO sessions on a copy of the 9d21812 route: setup -24.3 ps before the
  swaps and hold -35.4 ps, against sign-off's -26.3 and -35.1 ps (the
  old session read -74.7 and -86.8 ps); 387 swaps then gave -17.6 ps.
  Drivers of pins over the slew limit swap to SLVT as well: 44 of 45
  there, 18 pins over the limit after.

Global route against the routed tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make chest-clock-probe`` (6c0319c, ``top_clock_probe.tcl``) wrote the
clock arrival of every register and placed clock driver of the 9d21812
layout twice: on its global route's parasitics (``PROBE_STAGE=5_1_grt``,
routed globally again in the session) and on the routed database's SPEF
(``PROBE_STAGE=6_final PROBE_SPEF=...``), both in a copy of the results.
Routed minus global route, at the outputs of trunk and region drivers:

.. list-table::
   :header-rows: 1

   * - driver
     - SS (ps)
     - FF (ps)
   * - ``clk_trunk_column_up_2`` / ``_3``
     - +30.9 / +35.1
     - +22.1 / +24.8
   * - ``clk_region_column_up_3``
     - +31.5
     - +21.3
   * - ``clk_trunk_foot_2``
     - +20.2
     - +12.7
   * - ``clk_region_north_2``
     - -9.2
     - -9.1
   * - ``clk_trunk_south_gap_3``
     - -20.0
     - -18.7
   * - ``clk_region_south_0``
     - -19.9
     - -14.0

Over the 10,371 probed pins the routed arrival is 15.2 ps earlier at SS
and 14.1 ps earlier at FF on average, but single trunk stages differ by
-20 to +35 ps between the two. On the worst hold path
(``u_ingress/hold_iq[24]`` in region ``north_2`` to ``gate_iq[24]`` in
``column_up_3``) the two clock pins were 18.1 ps apart at FF on the
global route and 49.5 ps apart routed, which is the hold that the pads
placed at global route did not cover. The balance and the pads rest on
an estimate whose error per trunk stage is as large as the hold margin,
so a hold step on the routed database, with an incremental route of the
nets it adds, is what would close it; the top has none yet.

Fourth build, through its sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From an empty top results folder in effect: ``make chest-place
THREADS=8`` (synthesis, floorplan and placement; the RTL change starts
synthesis again), then on each saved stage ``make chest-cts CHEST_STAGE=do-
THREADS=8``, ``make chest-grt THREADS=8``, ``make chest-route THREADS=12``
and ``make chest-eco THREADS=8``:

- placement: 1,403 rows cut back at the notch's gap, 185 cells moved out
  of the notch's blockage, chains 32 to 36 of 1,626 or 1,627 flops and
  chain 37 of 928; design area 250,345 um2 (63% in the stock report,
  macros included)
- clock stage: the gate copy hung 171.1 um from its leaf through its own
  driver, 15 registers moved to a near leaf and 302 on 44 drivers of their
  own; clk_core 510 pads on the groups in three rounds and 5 to 23 common
  pads before each region root, clk_fabric 318; 9,479 hold buffers (10,500
  on 9d21812); setup -19.5 ps after repair (placement estimate; -118.4 ps
  on 9d21812)
- global route: the repair session's route had an overflow of 255 (247 on
  M7); setup -102.1 ps and hold -23.5 ps on 36 endpoints before repair;
  225 slew buffers on 207 nets and 80 cells resized at the 30% margins;
  311 hold pads on 276 endpoints. The route that the router follows: overflow
  279 (272 on M7, the slices' strap rows as before), setup -53.2 ps
  (-110.5 ps on 9d21812), hold -8.4 ps, then 123 pads on 100 endpoints,
  +7.1 ps (estimates). DR-2 (no overflow before the detailed route) is
  still not met.
- detailed route: 16,581, 2,390, 1,595, 54, 15, 5, 4, 4 and 0 violations
  in rounds 0 to 8, 40 minutes at 12 threads. None is left at the notch.
- ECO: 1,764 nets renamed before extraction; setup -39.1 ps (TNS -379.3)
  before and -21.5 ps (TNS -22.7) after 476 swaps to SLVT in 6 rounds, the
  seventh finding no candidate; hold -25.6 ps, unchanged; 10 drivers of
  pins over the slew limit, 8 of them swapped, 4 pins over after (session
  figures).

``signoff run signoff/srs_chest.toml -D slice_variant=eco --record --out
build/signoff_full/srs_chest -j 10`` on that layout, with the macros and
routing rows removed from ``signoff/pending`` beforehand, 83 minutes:
SIGNOFF FAIL, 25 checks pass; open slack, clocks and electrical; failed
levels, because the slice's sign-off report predates the change to
``rtl/top/srs_reg_mirror.v``, which the slice's bench reads (the slice is
signed off again, below).

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - -21.5 / +95.2 / +143.9
     - -18.4 / -19.9 / -21.9
   * - scan_capture
     - -21.5 / +95.2 / +143.9
     - -18.4 / -19.9 / -21.9
   * - scan_shift
     - +6,358.4 / +6,457.1 / +6,515.5
     - -18.4 / -19.9 / -21.9

- setup misses on 2 of 20,129 endpoints at SS, both ``u_cordic``
  (``g_stage[1].x0[3]`` to ``stage_y[51]``); ``tap_tready`` and
  ``scan_in[32]`` no longer miss
- hold misses on 28 endpoints at SS, 34 at TT and 201 at FF. At SS and TT
  the worst are scan inputs of the fabric chain in ``u_ahb_regs``
  (``matrix_data[69]`` to ``matrix_data[52]/SI``), which met hold on
  9d21812 at SS (+1.3 ps) and now follow the new chain order; at FF the
  worst is again ``u_ingress/hold_iq`` to ``gate_iq`` (bit 21) between two
  clock regions
- clocks: port-register skew passes at every corner (clk_core 17.6, 25.3
  and 39.1 ps at SS, TT and FF against 50.9; clk_fabric 54.4, 50.0 and
  49.3 ps against 125); clock-pin slew 60.08 ps at TT on 1 of 9,098 pins
  (``u_corr_sum/beat_buffer[91]``; 6 at 74.2 ps before)
- electrical: 4 pins over 320 ps at SS, 2 at TT, 2 at FF (53, 8 and 5
  before), worst ``place17700/A`` 355.9 ps at SS; capacitance passes
- routing passes (0 violations, 0 opens, 0 shorts), DRC passes (258 rules,
  818 of 4,088 windows; 447,666 markers in the 19 rules that stock blocks
  break, not judged), LVS passes (0 shorts, 0 of 57,877 nets open)
- macros passes: the database carries the slice master of the eco views
- power 216.2 mW at TT on the full-load run; IR drop 0.917% on VDD and
  1.033% on VSS at full load (both estimates)
- gatesim, equiv, rtl (every register paired), structure, crossings,
  constrained, bench, coverage and mutants pass

Own checks on the same layout:

- ``make check-phys-chest THREADS=2``: utilization, SLVT share (4.13%),
  gated flops (92.30%), layers and channels pass. clk_core skew 142.4 ps
  at SS fails (87.8 ps at FF passes; bar 101.7), insertion 753.8 ps at SS
  fails (459.3 ps at FF passes; bar 500), clk_fabric skew passes (122.1
  and 96.3 ps, bar 250) and its insertion 648.2 ps at SS fails (418.5 ps
  at FF passes). Every slice's registers lie within 50 ps of the top
  registers facing it (-34.8 to +21.6 ps at SS, -19.3 to +19.3 ps at FF);
  the latest slice register is at 669.4 to 727.0 ps at SS (bar 500) and
  427.8 to 490.7 ps at FF.
- ``make check-power-ratios``, ``make check-sram-idle`` and ``make
  check-ir-125``: pass (``runs/power_ratios.rst``, "Final netlists of the
  fourth top build").
- ``make check-flat-timing FLAT_JOBS=1`` with the stitched SPEF: 0 loaded
  drivers without parasitics. func setup -21.5 ps at SS and +146.7 ps at
  FF, hold -18.4 ps at SS and -29.5 ps at FF; scan_shift hold +17.2 ps
  at SS and -3.0 ps at FF; scan_capture setup -21.5 ps at SS, hold
  -18.4 ps at SS and -21.9 ps at FF. Slice 6's registers stand 51.5 ps
  ahead of the top registers facing them at SS (bar 50; the other slices
  -45.9 to +5.0 ps, and -27.4 to +11.1 ps at FF, pass); the latest slice
  register is at 652.8 to 710.5 ps at SS (bar 500) and 419.7 to 482.6 ps
  at FF. The flat figures run a few ps worse than the block's own only
  on FF hold (-29.5 against -21.9 ps), on paths that end in the slices.

Slice signed off again
~~~~~~~~~~~~~~~~~~~~~~

The slice's bench reads the top's RTL, so 9a41cd6 made its sign-off
report stale (the top's levels check names the file). ``signoff run
signoff/srs_slice.toml --record --out build/signoff_full/srs_slice -j 8``
on the unchanged eco layout (started with fc24700 checked out; the later
commits change flow scripts and records only), 58 minutes: ``SIGNOFF
PASS srs_slice: 28 passed``. Setup +8.9 / +256.3 / +306.1 ps and hold
+24.3 / +17.2 / +6.6 ps at SS / TT / FF, as on 61ba887; bench, coverage
and mutants (93.3%, control 90.0%) pass on the new RTL; IR drop 0.218%
on VDD and 0.239% on VSS, power 25.39 mW at TT (estimates). The top's
sign-off above ran before it. ``signoff run signoff/srs_chest.toml -D
slice_variant=eco --only levels --out build/signoff_full/srs_chest_levels``
afterwards: levels passes (SIGNOFF PARTIAL, 1 passed; the same command
with its folder outside ``build/signoff_full`` found no slice run and
failed). So on this layout the top's open checks are slack, clocks and
electrical alone.

Hold round on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``top_eco_hold.tcl`` (fc24700, 7bf424f) pads hold on the route's own
extracted parasitics and routes again only what the pads split. It ran
as a trial stage, ``make chest-eco-hold
CHEST_WORK=/var/cache/thionvel-sce/holdtest THREADS=8``, on a copy of
this layout's ``5_route.odb`` and its ``6_0_eco.spef``:

- hold -25.6 ps on 219 endpoints before (the flow's own mode, SS and FF),
  922 BUFx2 pads on 698 endpoints under 8 ps, none cut short for setup;
  all legalized within 11.8 um with every other cell locked
- the 1,591 nets that the pads split or add lost their wires; the global
  route routed those alone (13,475 um, no overflow), and the detailed
  router kept every other wire: 1,759, 170, 139, 6, 1, 1 and 0
  violations in rounds 0 to 6, 32 minutes
- extracted again and timed (``top_eco_timing.tcl`` with
  ``ECO_INPUT=5_4_eco_hold``): hold -4.9 ps and setup -39.1 ps before the
  swaps; 479 cells to SLVT, setup -21.4 ps (TNS -22.3); 8 slew drivers
  and 3 drivers of register clock pins over 58 ps at SS to SLVT; hold
  -4.9 ps after (session figures, not sign-off's)

A first run of the same session, at 4 threads, routed to 0 violations in
65 minutes and then stopped on a Tcl parse error without writing its
database, because ``top_eco_hold.tcl`` was edited on disk while the
session ran (the reader takes the file one command at a time). The run
above is the second, with no file changed while it ran.

77e1635 puts the hold round into ``make chest-eco`` ahead of the timing
round. The layout signed off above was made without it, and no layout
with it has a final report or a sign-off yet. The pads' 8 ps target left
-4.9 ps, so about 13 ps of routed hold came back after the pads' route;
a target that covers it is the next step.

Hold round with repeaters and clock pads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off of e105bb1 left three classes that the ECO's SLVT swaps could
not reach, each read from its report:

- electrical: ``place17700/A`` at 355.9 ps at SS and still 347.3 ps at
  FF, so the slew is the wire's: ``net17700`` runs 150 um west from a
  BUFx10 along the channel at y = 238 um, most of it on M2 and M3.
  ``top_slew_pads.tcl`` puts a BUFx6f halfway between driver and loads of
  each net with an input pin over 280 ps, or at the free point of their
  box nearest the middle, outside the slices and SRAMs.
- setup: both misses launch on the clock region under the hub (670 ps at
  SS) and capture on the hub's (565 ps), so 82 ps of the period goes to
  skew after pessimism removal. ``top_skew_pads.tcl`` delays a capture
  register's clock with BUFx2 pads where its launched paths keep 5 ps at
  SS and its data pins the hold target at FF; ports' registers, clock
  gates and the slices are left alone.
- hold: the trial's route took ``u_ingress/gate_iq[210]``, which had
  stood over the 8 ps target, to -4.9 ps at FF (a report on the trial's
  database): launch and capture sit on two clock regions 70 ps apart at
  FF, and the route moves clock wires too. 75c6116 raised the target to
  15 ps.

A session on a copy of the e105bb1 route (repeaters and clock pads only,
not written back) found 63 input pins over 280 ps on 22 nets and placed
13 repeaters, sign-off's four violators among them; 9 nets had no free
point in their box. After the netlist edits that session's design-wide
worst slack read -2,883.6 ps at ``u_cordic/stage_y[51]/D`` while the
pin's own slack read -39.1 ps and no path under -100 ps was found, so the
scripts read slacks pin by pin.

Run at 15 ps
^^^^^^^^^^^^

The hold and later sessions of ``make chest-eco THREADS=8`` (75c6116) on
the e105bb1 route, its extraction of ``5_route`` being current:

- 13 repeaters; 38 registers under 5 ps of setup, 12 clock pads on 10 of
  them, 28 left (``stage_y[51]`` among them: its launched paths stood at
  -7.2 ps); 4,823 hold pads on 4,227 endpoints under 15 ps; 8,940 nets
  split or added
- detailed route: 7,883 and 851 violations, then DRT-1231 on
  ``u_coef_broadcast/slice_adj_data[69]/SE``; with that net's wire removed
  the route ran again: 8,779, 1,705, 1,517 and 877 in rounds 0 to 3, 853
  in rounds 4 to 10, and 851 from round 11 to round 64 (46 minutes). 444 shorts, 205 end-of-line keep-outs, 86
  metal spacings, 63 cut spacings and 53 others; 593 of the 851 name a
  pad's net, most in the channels beside the slices and at the west arm's
  east margin.
- the session wrote its database anyway, since it checked for unrouted
  nets only. The timing session on it read hold +6.0 ps and setup -37.3
  ps before its swaps and -20.0 ps after 300 of them in four rounds (on
  wires that are not legal), and was stopped there.

1cf0878 makes ``eco_route.tcl`` stop a session whose route ends above 0
violations, and sets the target from ``ECO_HOLD_TARGET``, 8 ps where
unset.

Run at 8 ps
^^^^^^^^^^^

The same sessions on 1cf0878 at the default target (8 ps), at 7 threads
beside a run at 12 ps (below), on the e105bb1 route:

- hold session: 13 repeaters; 38 registers under 5 ps of setup, 24
  clock pads on 20 of them (18 left; ``stage_y[51]`` again); 925 hold
  pads on 701 endpoints under 8 ps, none cut short; 1,662 nets split or
  added, legalized within 11.8 um; global route of those nets 16,169 um
  with no overflow
- detailed route: 2,718, 182, 158, 8, 1, 1 and 0 violations in rounds 0
  to 6 (43.6 minutes, 19.1 GB peak)
- timing session on the extracted route: setup -38.8 ps (TNS -206.9)
  and hold -4.8 ps before; 253 cells to SLVT in 11 rounds, setup -19.3
  ps on one endpoint (TNS -19.3); 6 drivers of pins over the slew limit
  to SLVT, 0 pins over after; 3 drivers of register clock pins over 58
  ps at SS to SLVT; hold -4.8 ps after (session figures)

``signoff run signoff/srs_chest.toml -D slice_variant=eco --record --out
build/signoff_full/srs_chest -j 10`` on that layout (started with the
pending rows as on e105bb1), 92 minutes: SIGNOFF FAIL, 26 checks pass;
failed clocks and electrical, each only on its pending row ("nothing
fails under the pending row ...: remove the row"); open slack. With
those two rows removed, ``--only electrical,clocks --out
build/signoff_full/srs_chest_ec -j 4`` passes both (SIGNOFF PARTIAL, 2
passed), so on this layout the top's one open check is slack.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - -19.3 / +94.4 / +142.2
     - +10.4 / +7.4 / -5.9
   * - scan_capture
     - -19.3 / +94.4 / +142.2
     - +10.4 / +7.4 / -5.9
   * - scan_shift
     - +6,358.0 / +6,458.1 / +6,515.3
     - +10.4 / +7.4 / -5.9

- setup misses on 1 of 20,129 endpoints at SS, ``u_cordic/g_stage[1].x0[3]``
  to ``stage_y[51]`` (-21.5 ps and 2 endpoints on e105bb1); its
  ``stage_y[50]`` neighbour took two clock pads and meets
- hold misses on 2 endpoints at FF in every mode, worst
  ``u_ingress/hold_iq[210]`` to ``gate_iq[210]`` (-5.9 ps; 8.6 ps in
  all), the endpoint that the trial's route had taken under 0; SS and TT
  meet (28 and 34 misses on e105bb1, 201 at FF)
- electrical: 0 pins over the slew limit at any corner, worst 315.0 ps at
  SS and 315.3 ps at FF (4, 2 and 2 pins over on e105bb1)
- clocks: clock-pin slew 58.78 ps at TT on ``u_corr_sum/beat_buffer[91]``
  (limit 60; 60.08 on e105bb1); port-register skew clk_core 18.2, 25.4
  and 39.2 ps at SS, TT and FF (bar 50.9), clk_fabric 54.7, 50.2 and 49.4
  ps (bar 125)
- routing (0 violations, 0 opens, 0 shorts), DRC (258 rules, 0
  violations; 448,505 markers in the rules that stock blocks break, not
  judged), LVS (0 shorts, 0 of 58,839 nets open), macros, levels (the
  slice's run says PASS) and goals pass
- power 216.2 mW at TT on the full-load run; IR drop 0.917% on VDD and
  1.033% on VSS at full load (both estimates, as on e105bb1)
- gatesim, equiv, rtl (9,186 of 9,200 next states, every clock and
  reset), structure, crossings, constrained, bench, coverage and mutants
  (93.3%, control 90.0%) pass

Own checks on the same layout:

- ``make check-phys-chest``: utilization, SLVT share (3.68%), gated flops
  (92.30%), layers and channels pass. clk_core skew 147.7 ps at SS fails
  (87.9 ps at FF passes; bar 101.7), insertion 754.4 ps at SS fails
  (459.4 ps at FF passes; bar 500); clk_fabric skew passes (122.5 and
  96.0 ps) and its insertion 648.2 ps at SS fails. Every slice lies
  within 50 ps of the top registers facing it (-28.9 to +21.6 ps at SS,
  -19.0 to +19.3 ps at FF); the latest slice register is at 683.0 to
  727.0 ps at SS (bar 500).
- ``make check-flat-timing FLAT_JOBS=1``: 0 loaded drivers without
  parasitics. func setup -19.3 ps at SS, +146.0 ps at FF; func hold
  -6.7 ps at SS (``u_corr_sum/near_data[217]``) and -15.1 ps at FF
  (``g_slice[5].u_slice/u_seq/num_hops[2]`` to ``scan_out_stage[21]``,
  then ``u_corr_sum/near_data`` registers; TNS -364.4 ps); scan_shift
  passes (hold +26.6 and +8.4 ps); scan_capture setup -19.3 ps at SS,
  hold +10.4 ps at SS and -5.9 ps at FF. Slice 6's registers stand
  51.7 ps ahead of the top registers facing them at SS (bar 50). The
  flat sessions also print 7 pins inside the slices over the slew limit
  (``g_slice[6].u_slice/hold17511/A`` 658.6 ps at SS, ``g_slice[1].u_slice/
  wire2624/A`` 548.3 ps), which the check does not judge and neither
  level's sign-off sees: the slice's view gives its input pins' capacitance
  without the slice's own wire behind them, and the slice is signed off
  with a BUFx4 driving its ports.
- ``make check-scan-flush LEVEL=chest`` on the final netlist (with the
  slice's eco netlist): 38 chains, 48,342 flops, 928 to 1,627 a chain,
  1,827 shift cycles in 1,475 s of simulation: pass.
- ``make check-power-ratios``, ``make check-sram-idle`` and ``make
  check-ir-125`` on the new final netlist: pass, with the figures of
  e105bb1 to the digits given (idle 9.6%, partial 54.8% of 86.256 mW; the
  top's own cells 7.479 mW at full load; 50 SRAMs with no enable in idle
  at each level; 1.157% on VDD and 1.139% on VSS together at 1.25 times
  full load; estimates).

Run at 12 ps
^^^^^^^^^^^^

Beside the run at 8 ps, the same sessions ran at ``ECO_HOLD_TARGET=12``
on a copy of the route (``/var/cache/thionvel-sce/eco12``, 7 threads,
set first in line for the kernel's out-of-memory killer): 13 repeaters,
19 clock pads on 15 registers, 2,255 hold pads on 1,865 endpoints (2
chains cut short for setup), 4,098 nets split or added. Its detailed
route read 4,418 and 402 violations, met DRT-1231 on the same scan-enable
pin as the run at 15 ps, and in its second attempt, started at the
lowest priority beside the sign-off, the kernel stopped it for memory
(19.3 GB resident) in round 0. It has no result.
