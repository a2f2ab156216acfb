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
