Top clock trunk and regions
===========================

The first full pass built the top's ``clk_core`` tree with the stock
builder and hung the slice gates on it afterwards. Its routed top had
203.8 ps of port-register skew against a limit of 50.9 ps, 351.4 ps of
skew and 1,109 ps of insertion in our own check, and slice registers 64
to 329 ps after the top registers facing them. We replaced it by a
scripted distribution (``doc/floorplan.rst``, "Clock distribution"):
``flow/scripts/top_clock_trunk.tcl`` before the builder and
``flow/scripts/top_clock_balance.tcl`` after it. This record covers the
tree trials that shaped it. Each is ``make chest-cts-trial THREADS=4`` on
the same placed database (``make chest-place``, placed with the slice's
early views from its placement), so the figures are from placement
parasitics at SS and FF and are estimates. Trials 1 to 5 ran with the
slice lead from those early views, which has no tree in it, so their
slice figures are meaningless and only the regions are compared. From
trial 6 the lead came from the slice's base layout at 6_final (port
registers 295.1 ps after the pin at SS, 183.8 ps at FF, 224.2 ps at TT).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - region or group means at SS
     - what it showed
   * - 1
     - trunk of 38 taps, 26 region roots, builder on every clock net
     - 845 to 970 ps before padding
     - the builder re-buffered the trunk and put 10 to 12 delay buffers on
       the short branches to match the deep ones
   * - 2
     - builder given only the region roots (``-clk_nets``)
     - 221 to 733 ps, one region at 1,050 ps
     - the clock gates' nets got no tree of their own (one gate drove 338
       registers unbuffered)
   * - 3
     - the top's clock gates added as builder roots
     - target set at 940.6 ps by one gate, 7,245 pads
     - the builder had cloned that gate near its registers 200 um from
       its region, so the copy's clock came from the far tap
   * - 4
     - gates grouped by the nearest tap of their registers, moved and
       copied by the script (195 moved, 37 copies); target at the arrival
       that 98% of the registers reach
     - 504 to 524 ps, 2,037 pads
     - the fabric clock's gates were counted with clk_core
   * - 5
     - clk_core only
     - 463.0 to 488.4 ps, 1,304 pads
     - regions balanced; slices not yet judged
   * - 6, 7
     - slice gates on the nearest tap; the slice pins taken out of the
       groups, which had padded them to the registers' target
     - 604.5 to 622.9 ps, 3,181 pads
     - the far taps arrive at 269 to 277 ps, so a slice pin cannot come
       before about 310 ps, and with the 295.1 ps lead the registers must
       arrive at 624 ps; balanced at SS alone, two groups stood 107 ps
       apart at FF (hold -93.0 ps on a shift path), because the pads
       scale with the corner and the trunk's wire does not
   * - 8
     - branch head drivers, so every trunk net carries one wire; pads
       chosen for both corners
     - 657.8 to 704.5 ps at SS, 344.1 to 382.4 ps at FF, 3,909 pads
     - slice pins 352.8 to 375.1 ps at SS (7 to 28 ps before their
       targets) and 194.2 to 222.6 ps at FF (21 to 32 ps after theirs)

Trial 8, the slice pins against the top registers facing each slice::

   g_slice[0] on clk_trunk_north_4 (14.4 um), pin at 365.6 ps SS against 373.1 (facing 668.2, lead 295.1), 222.6 ps FF against 191.1 (facing 374.9, lead 183.8)
   g_slice[4] on clk_trunk_row1_1 (44.8 um), pin at 341.8 ps SS against 370.2 (facing 665.3, lead 295.1), 213.6 ps FF against 189.3 (facing 373.1, lead 183.8)
   g_slice[7] on clk_trunk_south_gap_head (23.8 um), pin at 352.8 ps SS against 373.9 (facing 669.0, lead 295.1), 216.1 ps FF against 190.2 (facing 374.0, lead 183.8)

What this leaves open:

- The trunk is slow. Its far taps arrive at about 270 ps at SS with the
  clock wire estimated on M5, so the registers end at about 680 ps,
  against the 500 ps that our own check allows (``checks/phys_clock.tcl``,
  derived there from the 5% derates). The slices' own latency of 295 ps
  sets the rest. A faster trunk (wider drivers on upper metal, fewer
  loads per stage, the entry nearer the centre of the far taps) is the
  next step, and it also cuts the pads.
- 3,909 ``BUFx2`` pads is too many, for the same reason.
- The skew left between groups is 47 ps at SS and 38 ps at FF, and the
  local trees add their own, so the port-register skew is not yet judged.
- Hold before repair was -107.8 ps and setup -248.3 ps in trial 8, not
  analysed further.

None of the trials was routed. The clock stage itself (``make chest-cts``)
and the global route on this distribution are in the next section.

Trials 9 to 11
--------------

The clock stage and global route of trial 8's distribution (``closure``)
left 16,755 hold buffers and hold at -60.8 ps after repair. A class count
of the hold misses on that tree database showed most of them on top
register-to-register paths (correlation sum 1,893 and ingress 1,479
endpoints at FF, the SRAM write data 510), where both ends hang on the
same region root but on different gates, each gate with its own dozen
pads: the 5% derate of those pads falls on every such path, and the
reconvergence credit stops at the region root. Trials 9 to 11 ran as
``make chest-cts-trial THREADS=5`` on one placed database (the same as
the clock stage's), with the lead from the slice's eco layout (293.6 ps
SS, 182.6 ps FF). The changes landed in 5721609.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - what it gave
     - what it showed
   * - 9
     - pads that every group of a region needs go once in front of the
       region root (``balance::pad_regions``)
     - clk_core pads 4,415 to 764 (410 at region roots), fabric 257;
       hold misses before repair 6,069 to 2,025, worst -141.8 ps
     - the worst hold was the matrix SRAMs' inputs, whose clock pins
       hung on a leaf 87 and 135 um away; that wire took 147 ps at FF
   * - 10
     - a ``BUFx12f`` at each SRAM clock pin
     - hold misses 2,010, worst -110.5 ps (an input into an ingress edge
       register), setup -212.2 ps
     - the far slice pins (385.8 ps SS unpadded for slice 6) set the
       registers' target at 679.4 ps SS, 419.5 ps FF
   * - 11
     - express feed: each slice gate fed from the trunk root by its own
       ``BUFx16f`` chain along the trunk path, a repeater wherever the next
       hop passes 120 um
     - unpadded slice pins 106.0 to 318.2 ps SS (were 103.1 to 385.8);
       target 611.8 ps SS, 384.3 ps FF; group means 625.5 to 668.9 ps
       SS, 330.3 to 360.3 ps FF; 293 region pads, 635 clk_core pads;
       hold misses 1,866, worst -103.9 ps (fabric), setup -209.7 ps
     - slice pins 4 to 21 ps before their targets at SS and 19 to 31 ps
       after them at FF, so the slices' port registers stand within 31 ps
       of the top registers facing them at both corners

Trial 11, slice pins against their targets::

   g_slice[0] on clk_trunk_column_up_3 (79.2 um, 4 repeaters), pin at 331.7 ps SS against 338.7 (facing 632.3, lead 293.6), 197.4 ps FF against 173.9 (facing 356.5, lead 182.6)
   g_slice[3] on clk_trunk_row2_head (29.0 um, 0 repeaters), pin at 359.7 ps SS against 368.7 (facing 662.3, lead 293.6), 179.5 ps FF against 157.4 (facing 340.0, lead 182.6)
   g_slice[7] on clk_trunk_under_hub_2 (79.6 um, 5 repeaters), pin at 316.7 ps SS against 337.9 (facing 631.5, lead 293.6), 200.9 ps FF against 173.4 (facing 356.0, lead 182.6)

The clock stage with all three changes (``make chest-cts THREADS=8``, 15
minutes) inserted 9,345 hold buffers (16,755 before) and ended with setup
-150.4 ps and hold met after repair; the global route on it is in
``closure``. Still open: the registers' insertion of about 650 ps at SS
(our own check's bar is 500 ps) comes from the 294 ps slice lead on top
of the far slice pins; the fabric clock's leaf wire of 83 ps is left to
repair.
