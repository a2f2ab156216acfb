Top floorplan
=============

The top (``srs_chest``) is an L. The uplink FFT sits in the notch at the
northeast, so samples enter on the notch's two inner edges, taps leave on
the west edge and AHB enters on the south edge. Six slices form the west
arm in two columns of three rows, and two slices stand on the south edge
of the south arm under the hub. Every slice is the same hardened layout,
placed R0.

The positions are computed by ``flow/scripts/top_geometry.tcl`` from the
die, the slice master's size and the margins below, so a new slice
outline moves every slice, strip, pin group and bump without other edits.
Objects are found by query: slices by master and the first number of
their instance name, SRAMs by master, ports by name.

Outline
-------

The slice outline grew from the planned 112 x 195 um to 129.60 x
229.50 um once the slice RTL was synthesized (see the slice floorplan
notes). The L is derived from it:

- width: 2.16 um edge, two slices and a 9.99 um channel (271.35 um of
  west arm), 9.99 um channel between the arms, two slices and a channel
  in the south arm, and 2.16 um edge, which gives 552.96 um
- height: 2.16 um edge, three slices and two channels (708.48 um), and
  the north margin of at least 10 um, which gives 720.90 um (2,670 rows)
- notch: from the west arm plus the 10 um margin (x = 281.35 um) to the
  east edge, and from the top of the hub (y = 341.65 um) to the north
  edge, 271.61 x 379.25 um

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
   * - die (bounding box)
     - 552.96 x 720.90
   * - core
     - 1.08 to 551.88, 1.08 to 719.82
   * - notch
     - x 281.35 to 552.96, y 341.65 to 720.90
   * - area of the L
     - 295,600 um2
   * - channels between slices
     - 9.99
   * - north margin
     - 10.26
   * - west arm to notch
     - 10.00
   * - hub
     - x 301.35 to 550.80, y 241.65 to 341.65 (249.45 x 100)
   * - corridor
     - x 271.35 to 301.35, y 241.65 to 341.65 (30 wide)

The bounding box was planned at about 484 x 615 um. It is now 552.96 x
720.90 um, because the three rows and two columns of the west arm scale
with the slice.

Slices
------

Slice s goes to slot s. Rows are counted from the south edge.

.. list-table::
   :header-rows: 1

   * - slice
     - place
     - lower left (um)
     - stream enters on
   * - 0
     - west arm, row 3, column 1
     - 2.16, 481.14
     - notch west edge, north margin
   * - 1
     - west arm, row 3, column 2
     - 141.75, 481.14
     - notch west edge, north margin
   * - 2
     - west arm, row 2, column 1
     - 2.16, 241.65
     - notch west edge, row 2 channel
   * - 3
     - west arm, row 2, column 2
     - 141.75, 241.65
     - notch west edge, row 2 channel
   * - 4
     - west arm, row 1, column 1
     - 2.16, 2.16
     - notch south edge, into the hub
   * - 5
     - west arm, row 1, column 2
     - 141.75, 2.16
     - notch south edge, into the hub
   * - 6
     - south arm, west
     - 281.34, 2.16
     - notch south edge, into the hub
   * - 7
     - south arm, east
     - 420.93, 2.16
     - notch south edge, into the hub

Slices 1, 3 and 5 to 7 stand a whole number of M5 pitches (48 nm) from
the first column, because the slice's pins sit on its own M5 tracks and
the router finds no access to a pin 6 nm off the top's tracks. The
channels are therefore 9.984 um, and the x positions above are rounded
down by up to 18 nm.

Every slice's ports are on its north edge. Row 1 faces the row 1 channel,
row 2 the row 2 channel, row 3 the north margin, and the south arm the
channel under the hub. The far slice is slice 0.

Hub and matrix SRAMs
--------------------

The hub is the strip between the south arm and the notch's south edge. It
is pulled back 30 um from the west arm, and that corridor of top logic is
where the row 1 channel and the notch margin meet the hub. The corridor
separates a slice from the hub, so the 10 um channel limit does not apply
to it.

Both ``fakeram7_256x256`` (33.25 x 84 um) stand R0 at the east end of the
hub, 8 um from its north and south edges, so both have their pins on their
west edges. The fakeram blocks M1 to M4 only, and M5 to M7 pass over it.

Each pin face gets a channel sized from its pin count. A face carries 523
signal pins on M4 along 84 um. A net leaving a pin changes to a vertical
layer before it can turn, and in the worst case every net of a face leaves
its channel to the north or south on M3 or M5, which offer 27.8 and 20.8
tracks a micron (48.6 together). That needs 523 / 48.6 = 10.8 um of
channel at full use. The west SRAM's face looks into the hub's logic, which
is open. The east SRAM's face looks at the west SRAM's back across a
readout channel of 15.1 um, 72% in that worst case. Most of its nets leave
west over the west SRAM on M6, which has 1,312 tracks over the macro's
height less about 5% for the straps, so the channel holds little more than
their climbs to M5 and M6.

In the first full pass the two faces looked at each other across 20 um.
Their 1,046 pins wanted 21.5 um of M3 and M5 at full use, and 89% of the
router's violations after four rounds lay in that channel.

The pins' place against the M3 and M5 tracks decides the router's pin
access. With a track across a pin column the route stopped in its first
round (DRT-0255), and with an M5 track 2 nm off a pin's open side three
nets stayed unconnected (DRT-0206). The east SRAM therefore stands 30 nm
west of the hub's edge grid, with the nearest M5 track 20 nm off its pins,
and the west SRAM a whole number of 0.432 um steps (a multiple of the M3,
M5 and site pitches) west of it, so both see the tracks alike.

Along y the same holds for M4. The pins are 24 nm tall, 144 nm (three M4
pitches) apart, the first centred 60 nm above the macro's origin, and the
M4 tracks lie 12 nm plus a whole number of 48 nm pitches from the die's
origin, so the pins are centred on tracks only if the origin's y is a
whole number of M4 pitches. Centred in the hub at 249.650 um, every pin
stood 2 nm off its track; M4 takes wires on its grid only and in
rectangles only, so the router reached the pins with vias stacked at the
pin column, and the detailed route on the clock-stage database ended its
23rd round with 2,730 violations, 99% of them on the read-data nets at
the two pin columns (M5 end-of-line keep-out 1,277). Both SRAMs now stand
at 249.648 um, as the slice's macros stand on the M4 pitch.
``flow/scripts/top_sram_access.tcl`` checks the three rules before
detailed routing and moves an older database's SRAMs onto their slots.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
   * - ``u_coef_broadcast/u_matrix_high/u_macro``
     - R0
     - 469.136, 249.648
   * - ``u_coef_broadcast/u_matrix_low/u_macro``
     - R0
     - 517.52, 249.648

The hub's logic is placed by connectivity. We tried an inclusive region
over the hub for the CORDIC and the alignment control (12,272 cells), but
global placement diverged with it (GPL-0305 after about 2,300
iterations), so the region was taken out. The correlation sum, the
ingress pipes and the broadcast pipes are meant to stay free in any case,
so that placement can pull their stages towards the slices along the
strips.

Notch keep-out
--------------

The notch belongs to the FFT on every layer. It gets a routing
obstruction on M1 to M9 and a hard placement blockage that reaches
0.54 um (two rows, ten sites) further west and south, and the rows that
reach into that blockage are cut back to its west edge, so no tap, filler
or strap lands there. The power grid generator leaves the obstructed area
bare. The strip keeps cells off the obstruction's edges: with repair
buffers abutting the west edge, the detailed router left three M2 spacing
markers between their pins' wires and the obstruction through all of its
rounds (routed top of 9d21812).

Pins
----

Pins are placed by ``flow/scripts/top_pins.tcl`` on the track grid, two
tracks apart, alternating between the two layers named, and fixed.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - centre (um)
     - layers
   * - ``fft_*`` of streams 0, 1
     - notch west edge (x = 281.35)
     - y = 715.77, mouth of the north margin
     - M4, M6
   * - ``fft_*`` of streams 2, 3
     - notch west edge (x = 281.35)
     - y = 476.15, mouth of the row 2 channel
     - M4, M6
   * - ``fft_*`` of streams 4, 5
     - notch south edge (y = 341.65)
     - x = 293.35, next to the corridor
     - M5, M7
   * - ``fft_*`` of streams 6, 7
     - notch south edge (y = 341.65)
     - over the centre of slices 6 and 7
     - M5, M7
   * - ``tap_*``, chains 16 to 23 (slices 4, 5)
     - west edge
     - y = 236.66, mouth of the row 1 channel
     - M4, M6
   * - chains 0 to 7 (slices 0, 1)
     - west edge
     - centre of the north margin
     - M4, M6
   * - chains 8 to 15 (slices 2, 3)
     - west edge
     - mouth of the row 2 channel
     - M4, M6
   * - ``clk_core``
     - notch west edge (x = 281.35)
     - y = 472.15, 4 um below the centre of the row 2 channel's mouth
     - M6
   * - ``clk_fabric``, ``rst_*``, ``ahb_*``
     - south edge
     - x = 276.35, foot of the channel between the arms
     - M5, M7
   * - ``scan_en``, ``scan_mode``, chains 24 to 37 (slices 6, 7 and the
       top's own)
     - south edge
     - x = 415.94, foot of the channel between the south slices
     - M5, M7

The chains of the west-arm slices enter and leave on the west edge beside
their rows. With every chain at the south foot, the wires from the pins
to slices 0 to 3 crossed the die, and the functional check of those pins
at the slice missed by up to 251 ps at placement.

Crossings between the west arm and the hub
-------------------------------------------

Over a slice the top has only M7, which runs north-south, so a wire can't
turn east or west until it has left the slice. Traffic between the west
arm and the hub runs in top-owned strips. A 10 um strip offers 623
east-west tracks (M2 259, M4 208, M6 156) or 641 north-south tracks (M3
277, M5 208, M7 156), and we keep each cross-section under 60% of them.

The plan that the counts follow:

- the broadcast (``adj_``, ``coef_``, ``cfg_``, 89 bits) enters the west
  arm once, up the notch margin into the row 2 channel, and fans out in
  the column channel down to row 1 and up to row 3, gated per slice at the
  leaves
- correlation pairs of rows 2 and 3 come down the notch margin, those of
  row 1 along the row 1 channel, into the sum's first stage in the
  corridor
- taps of the west arm come down the column channel, and those of the
  south arm run west along the row 1 channel, to the merge's last stage
  at the west end of the row 1 channel
- samples of rows 2 and 3 enter straight into their strips from the
  notch's west edge, those of row 1 come from the hub through the row 1
  channel

Bits per slice: ``fft_`` 47, ``cor_`` 43, ``tap_`` 35, ``sts_`` 3,
``scan_`` 8 plus the shared ``scan_en``, and one reset and one gated
clock.

.. list-table::
   :header-rows: 1

   * - cross-section
     - interfaces
     - wires
     - tracks
     - use
   * - row 1 channel at the corridor (east-west)
     - samples of slices 4, 5 (94), pairs of 4, 5 (86), taps of 6, 7
       (70), status (6), scan (17), resets and clocks (4), merge control
       (about 20)
     - 297
     - 623
     - 48%
   * - notch margin at the corridor (north-south)
     - broadcast (89), pairs of slices 0 to 3 (172), status (12), scan
       (33), resets and clocks (8)
     - 314
     - 641
     - 49%
   * - row 2 channel at the notch margin (east-west)
     - samples of slices 2, 3 (94), broadcast (89), pairs of 2, 3 (86),
       status (6), scan (17), resets and clocks (4)
     - 296
     - 623
     - 48%
   * - north margin at the notch margin (east-west)
     - samples of slices 0, 1 (94), pairs (86), status (6), scan (17),
       resets and clocks (4)
     - 207
     - 623
     - 33%
   * - column channel between rows 1 and 2 (north-south)
     - taps of slices 0 to 3 (140), broadcast to row 1 (89)
     - 229
     - 641
     - 36%
   * - column channel between rows 2 and 3 (north-south)
     - taps of slices 0, 1 (70), broadcast to row 3 (89)
     - 159
     - 641
     - 25%
   * - channel between the arms (north-south)
     - AHB (97), clocks and resets (4)
     - 101
     - 641
     - 16%

An ungated broadcast per slice would put 6 x 89 = 534 wires into the
notch margin (83%), which is why it enters once and is gated at the
leaves. The counts are the plan's. The first global route of the top (see the
clock tree record) ended with an overflow of 48, 40 of it in the row 1
channel over slice 5's pin group, and every other cross-section stayed
clear.

Clock distribution
------------------

``clk_core`` reaches about 9,000 top registers spread over the strips of
the L and the eight slice pins, and every port register must arrive
within 50.9 ps of the mean. We build it in three parts:
``flow/scripts/top_clock_trunk.tcl`` before the tree builder,
the builder itself, and ``flow/scripts/top_clock_balance.tcl`` after it.

Entry point. The clock enters on the notch's west edge at the mouth of
the row 2 channel. From there the far slices at the west end of the north
margin and of the row 1 channel, and the far end of the channel under the
hub, are each about 506 um of strip away (240 um along the notch margin,
then 266 um along the strip), and the hub's west SRAM about 360 um. From
the old entry at the south foot of the channel between the arms the north
margin's far end was 925 um away.

Trunk. Placed ``BUFx16f`` SLVT drivers stand every 90 um along the centre
lines of the strips: the row 2 channel, the notch margin up to the north
margin and west along it, the notch margin down to the corridor, the row 1
channel, the channel under the hub, the foot of the channel between the
arms, the hub's middle, the column channel and the channel between the
south slices. That gives 38 taps, and the farthest lies seven drivers from
the root. The builder is told to leave the trunk alone (its roots are
given by name). When it was given the trunk's nets as well, it re-buffered
them and delayed the short branches with chains of ten or more delay
buffers, which put 900 ps of insertion on the regions.

Regions. Every register and clock gate left on the root net hangs on a
region root (``BUFx12f``) beside its nearest tap. A clock gate's registers
are grouped by their nearest tap first: the gate moves to the centre of
its largest group, and each other group of eight or more registers gets a
copy of the gate on the same enable. The builder grows a local tree under
each region root and each clock gate.

Balance. The registers behind each clock gate, and each region's
registers on no gate, form a group. The target is the later of the
arrival that 98% of the registers reach and each slice's earliest pin
arrival plus its lead (below), at SS and FF together. Pads (``BUFx2``,
about 20 ps each at SS and 9.5 ps at FF) go first in front of each region
root, as many as every group of that region needs; there they are common
to all of the region's registers, and the timing check's reconvergence
credit removes their derate on paths inside the region. Each group then
gets its own remainder in front of its gate or tree root. Padding every
gate on its own, as the first trials did, charged the 5% derate of a
dozen pads to every path between two gates of one region: 6,069 hold
misses before repair in the tree trial, 2,025 with the common pads.
Groups later than the target are reported and left alone.

Slice gates. The slice's registers on its ports arrive at their mean
latency after the slice pin, which the slice's views give for each corner
(``srs_slice_CORNER.clock``, written with the Liberty views). Each slice
gate stands at its slice's clock pin, beside the trunk tap nearest the
pin, but takes its clock from the trunk's root through a feed of its own:
``BUFx16f`` repeaters at the trunk drivers along the path to that tap,
one wherever the next hop would take the stage beyond 120 um. Fed from
the tap, the far slices' clock came through eight trunk stages and four
branch heads, 386 ps at SS before any pad, and with a 294 ps lead that
set every register's target at 679 ps. With the feed the unpadded slice
pins arrive at 106 to 318 ps and the target is 612 ps at SS, 384 ps at FF
(tree trial on the same placed database). Each gate is then padded so
that its pin leads the mean arrival of the top registers facing that
slice by the slice's latency.

The matrix SRAMs' clock pins each get a ``BUFx12f`` at the pin, fed from
the nearest leaf of a tree that feeds clock gates, about one gated branch
ahead of the hub's registers, which gives their inputs hold margin. Hung
on the leaf directly, 87 and 135 um away, the pin's wire alone took
147 ps at FF and the SRAMs' inputs missed hold by 141 ps.

Leaves. After the builder, two steps put every clock pin near its
driver (``flow/scripts/top_cts.tcl``). The builder copies a clock gate
whose registers lie far apart, and the copy of the fabric gate
``u_ahb_regs/_3428_`` came out with its CLK pin on no net, leaving five
AHB registers with no clock; each such copy now hangs on the nearest leaf
of its original's tree, through a driver of its own where that leaf is
over 40 um away. Then each register more than 40 um from its clock driver
moves to a leaf of the same tree (the builder's buffers below one region
root, fabric root or clock gate) within 40 um, or, where there is none,
its group of far registers within 40 um of each other gets a driver at
its centre. On the tree of 5721609, 116 clock pins stood over 40 um from
their driver, the fabric's AHB and register-mirror registers up to
163 um, and sign-off read 106 clock pins over the 60 ps slew limit at TT.
On the tree placed again with the slice's eco views, 57 registers moved
to a near leaf and 311 went onto 44 drivers of their own (``make
chest-cts`` at f2aca62).

Useful skew after the route. The regions do not all arrive together: on
the route of e105bb1 the region under the hub reached its registers at
670 ps at SS and the hub's at 565 ps, so a path launched under the hub
and captured in the hub lost about 82 ps of its period after pessimism
removal. The ECO on the routed top (``flow/scripts/top_skew_pads.tcl``)
delays a capture register's clock by one or two ``BUFx2`` pads at its
pin where the paths that it launches keep 5 ps at SS and its data pins
keep the hold target at FF; on that route 24 pads went onto 20 registers
(``make chest-eco`` at 1cf0878). The one register that it could not help,
``u_cordic/stage_y[51]``, launches paths that had no room to give (-7.2 ps
before the ECO's swaps). The ECO's second round works from the launch
side instead: it takes out a balance pad of the tree stage above a launch
register whose paths miss 5 ps, where every register and gate enable
below the pad keeps 5 ps plus the pad's delay at SS. Two pads went,
``clk_pad_432`` above ``stage_y[51]``'s launch register (27 ps) and
``clk_pad_806`` above ``u_coef_broadcast/coef_data_2`` (afa8e40,
``runs/closure.rst``).

Clock buffers and long wires after the route. The global route's repair
can leave a buffer on a clock branch beside its parent: on the build of
3320afc, ``max_length20819`` (SLVT already) stood 109.7 um from its three
``clk_fabric`` registers, whose clock pins read 103.3 ps at TT against
60 ps. Each ECO hold round now moves a buffer that drives a register
clock pin over 58 ps at SS to the centre of its loads' bounding box,
where that brings its farthest load over 30 um nearer (to the point of
its net's route guides whose distances to its parent and to its loads
are nearest equal, where that centre is blocked). Long wires whose box between driver and
loads is a slice or an SRAM, and the slices' input pins, which have no
slew limit in their views (up to 570.5 ps at SS on that build), get a
repeater at that point of their route after the box-based repeaters
(``flow/scripts/top_eco_route_points.tcl``, 9101727 and 6590c22). On the
ECO of 173d22f the buffer moved to (330.2, 269.6) um and 84 repeaters
went in; sign-off then read the worst register clock pin at 44.3 ps at
TT and the worst slew at 296.0 ps at SS (``runs/release.rst``, "The
top's ECO of 173d22f and its sign-off").

Power grid
----------

Bumps sit on a 50 um pitch over the whole L, VDD and VSS in a
checkerboard, so each rail's bumps are 70.7 um apart and each feeds about
5,000 um2. No bump sits over the notch. The grid
(``flow/scripts/top_pdn.tcl``) is:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - where
   * - M1, M2
     - rails
     - 0.018
     - 0.54
     - rows in the strips and the hub
   * - M5
     - vertical
     - 0.12
     - 5.4
     - strips and hub, stopped at the slices
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - strips and hub, stopped at the slices
   * - M7
     - vertical
     - 0.544
     - 10.8
     - the whole L, landing on the slices' M6 straps
   * - M8
     - horizontal
     - 2.0
     - 10.0
     - the whole L
   * - M9
     - vertical
     - 2.0
     - 10.0
     - the whole L, under the bumps

The M7 straps take 10% of the M7 tracks over a slice and leave the rest
to the top's signals. A VDD and a VSS strap every 10 um on M9 put at least
one strap of each net under every 16 um pad. The vias between M6 and M7
use a cut pitch of 0.078 um and those between M8 and M9 0.114 um, because
the generator's default arrays break the deck's cut spacing there. The
fakerams' M4 bars are reached from the M5 straps.

Two strips are kept free of the grid where pins meet it. In the 2 um row
halo on each matrix SRAM's pin side the M5 straps are cut
(``flow/scripts/top_sram_strip.tcl``). In front of each slice's pin edge
(its north edge, where every signal pin is a 24 nm M5 bar) the M5 straps,
the M6 stripes and their vias are cut over the slice's width for 1.5 um
(``flow/scripts/top_slice_strip.tcl``). The strip lies inside the row
halo, so no rail loses a strap. The M6 stripes fall every 5.4 um from the
core's origin: above the first row of slices the nearest stands 2.0 um
off the pin edge and above the third 3.6 um, but above the second a VSS
stripe began 99 nm off it, with the M5 straps starting on it, and the
detailed route left all of its last 6 violations there. Both strips are
cut after the grid is built and checked again before detailed routing.

IR split
--------

The limit is 3% per rail at 1.25 times full-load power, which is 2.4% at
the full-load power that sign-off analyses. We give the top (bumps down to
the slices' pins and the top's own rails) 2.0% and the slice 0.4%. The
top's share is large because its bumps are sparse: each of the 56 VDD
bumps carries about 250 mW / 0.7 V / 56 = 6.4 mA in the plan.

The M8 and M9 straps were sized by a drop run on the grid alone before
placement (``make chest-grid-drop``, ``flow/scripts/top_grid_drop.tcl``).
It keeps only the macros and taps, draws 29 mW at each slice and 9 mW at
each matrix SRAM (its own 4 mW and the top's logic beside it), feeds each
bump as a 16 um source over the M9 straps, and gives M8 and M9 0.4 ohm a
square.

.. list-table::
   :header-rows: 1

   * - run
     - load
     - VDD drop
     - VSS drop
     - worst
   * - grid alone, 484 x 615 um outline
     - 250 mW
     - 1.19% (8.3 mV)
     - 1.19% (8.3 mV)
     - slice 6
   * - grid alone, 552.96 x 720.90 um outline
     - 250 mW
     - 1.01% (7.1 mV)
     - 0.97% (6.8 mV)
     - east matrix SRAM (VDD), slice 6 (VSS)

The larger outline has more bumps and drops less. This leaves about 1.0%
of the top's share for the rails and the M5 and M6
straps in the strips and the hub. These figures rest on planned power and
the slice outline, not on a placed design, and are estimates. The slices
have grown past their estimate, so the full-load power will be higher
than 250 mW, and the drop scales with it.
