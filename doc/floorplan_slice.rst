Slice floorplan
===============

The slice (``srs_slice``) is hardened once and placed eight times,
unrotated, under the L-shaped top. It routes signals and power on M1 to
M6 and leaves M7 to the top. Its six SRAMs stand at the edges of the
core with their pins facing the logic, and every port sits on the north
edge, which faces a channel, the hub or the north margin wherever the
slice is placed.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - value
   * - die
     - 129.60 x 229.50 um
   * - core
     - 127.44 x 227.34 um (1.08 um margin), 28,972 um2
   * - rows
     - 842 rows of 0.27 um
   * - utilization target
     - 53% at the routed database (standard cells, taps and macros over
       the core)
   * - routing
     - signals M2 to M6, clocks M4 to M6, supply M1, M2, M5 and M6

Outline from the first synthesis
--------------------------------

The outline is fixed from the first synthesis of the slice RTL. We map
with LVT, an empty adder map and ``-noabc`` in the coarse passes, because
that mapping was needed for speed at this size. The slice is built with
one fit lane (``FIT_LANES`` = 1).

.. list-table:: First synthesis
   :header-rows: 1

   * - item
     - value
   * - cells (macros aside)
     - 61,114
   * - flops
     - 4,936
   * - clock gates
     - 77
   * - standard-cell area
     - 7,308 um2
   * - fakeram_256x128
     - 4 x 16.72 x 84.00 = 5,617.9 um2
   * - fakeram_256x64
     - 2 x 16.72 x 42.00 = 1,404.5 um2

The slice was planned at about 28,000 cells in a 112 x 195 um outline.
The RTL came out at 2.2 times that count, mostly in the complex
multipliers of the fit lane, the correlator and the rotator (about 8,000
cells each with this mapping). With two lanes it gave 81,650 cells and
9,732 um2. With the stock adder map and ABC in the coarse passes the
two-lane RTL gave 60,702 cells and 6,918 um2, but that mapping was not
taken, for the timing reason above.

The area at the routed database is estimated from the synthesized area:

- the swap to scan flops adds 4,936 x 0.073 = 360 um2 (SDFHx1 is
  1.350 um wide against 1.080 um for DFFHQNx1)
- taps add about 85 um2 (one TAPCELL every 25 um of row)
- timing repair, the clock tree and hold buffers add about 8%, or 585 um2

That gives 8,338 um2 of cells and 15,360 um2 with the macros, so the
core must be 15,360 / 0.53 = 28,981 um2. We keep the sub-band stacks at
full height on the west and east edges and scale the planned outline
evenly, which gives the core above (28,972 um2) at nearly the planned
aspect ratio. The top's floorplan must take this outline in place of the
planned 112 x 195 um.

Macros
------

Macros are found by their masters and placed by
``flow/scripts/slice_macros.tcl``. Each is flush with the south edge of
the core, with its origin on the M4 track grid (0.048 um), so that its
pins land on tracks.

.. list-table::
   :header-rows: 1

   * - macro
     - master
     - orientation
     - lower left (um)
   * - sub-band bank 0
     - fakeram_256x128
     - MY (pins east)
     - 1.080, 1.104
   * - sub-band bank 2
     - fakeram_256x128
     - MY (pins east)
     - 1.080, 85.104
   * - sub-band bank 1
     - fakeram_256x128
     - R0 (pins west)
     - 111.780, 1.104
   * - sub-band bank 3
     - fakeram_256x128
     - R0 (pins west)
     - 111.780, 85.104
   * - projection store
     - fakeram_256x64
     - MY (pins east)
     - 29.808, 1.104
   * - tap store
     - fakeram_256x64
     - R0 (pins west)
     - 83.052, 1.104

The ECO on the routed slice lifts banks 2 and 3 to y = 85.152 um (see
"ECO on the routed slice").

Quad 0 (banks 0 and 2) stands on the west edge and quad 1 (banks 1 and
3) on the east edge, so a position read of one bank pair draws 128 bits
from each stack and the lanes in the middle see balanced wires. The two
stacks are 168 um tall and leave a strip of 59.3 um along the north edge
for the port registers, the sequencer and the rotator.

The fakeram pins all lie on one edge, on M4, over the full height of the
macro. The narrow macros therefore keep 12 um from the sub-band stacks,
so that the lower banks' pins are not faced by the narrow macros' blank
backs. The channel between the two narrow macros, where their pins face
each other, is 36.5 um wide.

Keep-outs
~~~~~~~~~

Rows are cut 2 um around every macro (``MACRO_ROWS_HALO_X`` and ``_Y``),
and the SRAM grid uses the same halo. No standard cell may stand in it.
The hold buffers that the fakeram inputs need (about five an input) go
just outside it.

Ports
-----

All 228 signal ports sit on the north edge on M5, in one contiguous group
an interface (``slice_pins.tcl``). The edge offers 2,700 M5 tracks at
0.048 um, so the ports take under 9% of them.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - bits
   * - ``fft_``
     - in
     - 47
   * - ``adj_``
     - in
     - 35
   * - ``coef_``
     - in
     - 33
   * - ``cfg_``
     - in
     - 21
   * - ``cor_``
     - out
     - 43
   * - ``tap_``
     - out, ``tap_pull`` in
     - 35
   * - ``sts_``
     - out
     - 3
   * - ``scan_``
     - in, ``scan_out`` out
     - 9
   * - ``clk_core``, ``rst_core_n``
     - in
     - 2

Port budgets
~~~~~~~~~~~~

Every slice port is registered inside the slice, and on the top's side
each slice port meets a top register in the strip that faces the slice's
north edge (a row channel, the hub or the north margin). The cycle is
split between the two sides as follows, at 1,017.2 ps:

- Top side of an input. A top flop's clock-to-output at SS is about
  60 ps. Its leaf register stands in the 10 um strip above the slice, at
  most half the edge (65 um) plus the strip away from the pin, which is
  about 80 um of M4 and M5 with one buffer, or 60 ps. With 50 ps for the
  skew between the top's tree and the slice's tree this is 170 ps.
- Top side of an output. The same wire, the top register's setup (about
  30 ps) and the skew give 140 ps.
- Slice side. A port buffer, the wire to a boundary register near the
  north edge and its setup, or a clock-to-output and the wire to the pin,
  each well under 300 ps.

We give the outside 40% of the period (407 ps) in both directions, more
than twice the top's need, because the top's strips are crowded and its
leaf registers can't always sit above their pins. The slice keeps the
other 60% less the 30 ps of setup uncertainty. Budgets count from the
mean clock arrival at the slice's registers (``at_mean_arrival``).

.. list-table::
   :header-rows: 1

   * - ports
     - max
     - min
   * - inputs: ``rst_core_n``, ``fft_*``, ``adj_*``, ``coef_*``,
       ``cfg_*``, ``tap_pull``
     - 40% of the period (407 ps in func)
     - 20 ps
   * - outputs: ``cor_*``, ``tap_avail``, ``tap_valid``, ``tap_data``,
       ``sts_*``
     - 40% (407 ps)
     - -10 ps
   * - ``scan_en``, ``scan_in``
     - 30% (305 ps in func, 3 ns in shift)
     - 20 ps
   * - ``scan_out``
     - 30%
     - -10 ps

The minimum input delay of 20 ps is a top flop's clock-to-output at FF
with no credit for wire. The output minimum of -10 ps holds the data
10 ps past the edge, which covers the top register's hold at FF. Every
input, the clock included, is driven by ``BUFx4_ASAP7_75t_L``, and every
output loads 10 fF.

Modes
-----

``constraints/srs_slice.sdc`` selects its mode from ``SIGNOFF_MODE``.
The slice has no ``scan_mode`` port, so the modes differ only in the
period and in ``scan_en``.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk_core``
     - ``scan_en``
   * - func
     - 1.0172 ns
     - 0 by case analysis
   * - scan_capture
     - 1.0172 ns
     - 0 by case analysis
   * - scan_shift
     - 10 ns
     - 1 by case analysis
   * - flow (no mode given)
     - 1.0172 ns
     - free, so shift paths are repaired for hold alongside func

Uncertainty is 30 ps for setup and 8 ps for hold. Cells and nets carry
5% early and late derates. The fakerams have a typical view only and
carry 10%.

Scan and clock gates
--------------------

Synthesis infers ``ICGx1_ASAP7_75t_L`` clock gates for every register
group with an enable and ties their SE low. After the floorplan,
``flow/scripts/scan.tcl`` swaps every DFFHQN for the SDFH of the same
drive and flavor, and moves the SE pins of flops and gates to the
``scan_en`` net, so that shift clocks every flop. After global placement
without ports it stitches four chains by a serpentine walk over 10 um
bands, about 1,240 flops each against the limit of 2,000. SDFH has only
QN, so data inverts from one flop to the next along a chain.

Power grid
----------

M1 and M2 rails follow the rows at 0.54 um. M5 straps (0.12 um, pairs on
a 5.4 um pitch) and M6 straps (0.288 um, pairs on 5.4 um) cover the
core and pass over the macros, and the M6 straps are the slice's supply
pins, where the top lands its M7 straps. The fakerams' M4 supply bars are
reached from the M5 straps above them.

The slice's share of the drop is 0.4%, or 2.5 mV at 0.63 V. At the
planned 25 mW a slice (36 mA over 29,000 um2) a rail pair carries about
0.67 uA per um of row, between feeds 5.4 um apart, which drops
0.67 uA x 28 ohm/um x 5.4^2 / 8 = 0.07 mV. The via stack from M2 to M6
at each feed carries about 3.5 uA through roughly 80 ohm, another 0.3 mV.
So the grid is estimated at about 0.06% of the supply, well inside the
slice's share. This is an estimate until the drop check runs on the
routed slice.

Checks
------

``scripts/check_floorplan.tcl`` (``make slice-check``) holds the placed
database and ``flow/srs_slice/config.mk`` to this floorplan:

- the die against ``DIE_AREA``, and utilization within 5 points below
  53% at placement (the growth allowed above) or within a point of 53%
  on a final database
- four fakeram_256x128 flush with the west and east core edges, two
  fakeram_256x64, all inside the core, none overlapping, MY on the west
  and R0 on the east
- no standard cell in a macro keep-out
- every signal pin on the north edge, no pin or wire above M6, and the
  routing layer settings at M6 or below
- every flop a scan flop, every SE on ``scan_en``, at least 90% of flops
  behind a clock gate, and four chains from ``scan_in`` to ``scan_out``
  of at most 2,000 flops that hold every scan flop


First placement
---------------

The first run on the one-lane slice went through synthesis, floorplan
and placement (``make slice-place``) on four threads in about 11.5
minutes, 5 of them in global placement. Timing is from placement
parasitics at SS with ideal clocks, in the flow mode, so it is an
estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (taps aside)
     - 63,784
   * - SLVT cells
     - 166 (0.3%)
   * - utilization
     - 51.9% (8,019 um2 of cells, 7,022 um2 of macros)
   * - scan flops, gated
     - 4,906, of which 4,427 (90.2%) behind 77 clock gates
   * - setup WNS / TNS
     - -71 ps / -5,225 ps
   * - hold WNS
     - +26 ps

Every failing path starts at an operand register and ends in the first
partial-product stage of a complex multiplier, through 27 to 31 cells:
the correlator's lag-0 and lag-1 products (worst, -71 ps), the rotator's
product (-61 ps) and the fit lane's product (-59 ps). Synthesis with
Booth recoding (``-booth``) then took the same RTL to -58 ps and -664 ps
of TNS at placement, and repair after the clock tree to -1.9 ps (see the
run records). The clock-gate share is only 0.2 points above its floor.


Clock tree
----------

The tree is built from ``BUFx12_ASAP7_75t_L`` with clock wires estimated
on M5 (19 ohm/um against the platform's 51) and routed on M4 to M6. The
tree builder splits ``clk_core`` into a branch for the 77 clock gates and
a branch for the ungated flops, and gives each gated net a subtree of its
own.

The SRAM clock pins are taken off ``clk_core`` before the tree is built
(``slice_cts_setup.tcl``), because the tree builder would give them a
macro tree of their own. Each is then connected to the nearest leaf that
feeds clock gates (``slice_cts.tcl``). That leaf runs one gated branch
ahead of the flops, which gives the write data most of the 50 ps of
hold that the fakerams ask for. Against flop leaves this cut the hold
buffers after the tree from 6,428 to 2,966 (run record "Slice clock
tree: where the SRAM clocks hang").

Once the tree is built, the SDC is read again with ``clock_tree_built``
set, so that the port budgets count from the mean arrival at the
registers. Setup and hold are then repaired at both corners with a hold
margin of 15 ps, because hold inside the slice reads 4 to 6 ps worse in
flat timing of the whole chip. The flow keeps ``scan_en`` free, so shift
paths get their hold buffers here too.

Routing
-------

Signals route on M2 to M6 and clocks on M4 to M6. M1 carries only the
rails. ASAP7 has no antenna rules, so the router's antenna repair finds
nothing to do. Global routing had no overflow after repair.

.. list-table:: Global route usage after repair
   :header-rows: 1

   * - layer
     - usage
   * - M2
     - 25.9%
   * - M3
     - 41.7%
   * - M4
     - 8.8%
   * - M5
     - 17.3%
   * - M6
     - 0.0%

ECO on the routed slice
-----------------------

The routed slice is closed by a script on its routed database
(``make slice-eco``, ``flow/scripts/slice_eco.tcl``) instead of another
pass through the flow. It reads ``6_final.odb`` of the base variant with
its extracted SPEF at both corners and writes ``6_1_fill.odb`` of the
``eco`` variant, and the stock targets ``do-6_report`` and ``do-gds`` then
give ``6_final.odb``, ``.v``, ``.spef``, ``.sdc`` and ``.gds`` in
``results/asap7/srs_slice/eco``, where the top's flow takes them.

The script makes these changes:

- The upper sub-band banks (2 and 3) move up one M4 track (48 nm), and
  the M4 to M5 vias of their supply bars move with them. In the abutted
  stack the lowest pin of an upper bank (``rd_out[0]``, 48 nm above its
  lower edge) stood 48 nm from the lower bank's M4 blockage. The
  blockage is wide metal, which needs 72 nm, so no route to that pin was
  clean. The first row above bank 2 still lies 2.03 um clear of it, so
  the keep-out holds.
- Clock pins near their driver, in three steps. A register over 40 um
  from its leaf of a main tree (``clknet_leaf_*``) moves to the nearest
  leaf of the same tree within 40 um. A register still over 40 um from
  any clock buffer, a gated tree's buffers included, moves to the
  nearest buffer on the same parent net within 40 um. A buffer that
  still has a register over 40 um away gets a twin of its master on the
  same parent net, at the centre of the registers nearer to the twin
  than to the buffer, and those registers move to it; a buffer left
  without loads is removed. On the mended RTL's layout the gated trees
  of ``adj_data_q`` and of the correction pass had buffers 43 to 86 um
  from their far registers, and sign-off read up to 73.8 ps of slew at
  a register clock pin at TT against its 60 ps (run record "Release
  run", section "Slice clock steps and the build on the mended RTL").
- ``repair_design`` on the extracted parasitics, with a 10% slew margin,
  splits the long nets that placement estimates had missed.
- ``repair_timing -hold`` with a 10 ps margin, because hold inside the
  slice reads 4 to 6 ps worse in flat timing of the whole chip than
  alone.

Only new and resized cells are legalized, with every other cell locked.
Every signal wire is then removed and the slice is routed again on M2
to M5, from a new global route: rerouting only the touched nets stopped
on DRT-1231 at untouched scan inputs, and each retry began at more
violations. The route stays below M6, over which the top routes. Should
the router still stop on a pin without an access point, that pin's net
loses its wire and the route runs again, at most three times, and a
route that ends with violations stops the script. Fill and the supply
connections follow. A second session (``make slice-eco-timing``,
``flow/scripts/slice_eco_timing.tcl``) reads the routed result with its
extraction and swaps the cells of the worst setup paths to their SLVT
twins, which keeps every wire.

The floorplan script still places the upper banks in an abutted stack,
so a rebuild from synthesis gives the same starting database. The ECO
moves a bank only where it abuts the one below.

Views for the top
-----------------

``make slice-views`` writes the abstract LEF and one Liberty view for
each of the slow, fast and typical corners from the ECO's final database and
its extracted SPEF, one corner a session. The views read the SDC with
``SLICE_VIEWS`` set, which leaves the driving cell off ``clk_core``,
because ``write_timing_model`` would count it into every arc.
