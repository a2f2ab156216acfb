Integration notes
=================

``srs_chest`` is a hard block for the uplink of a 64-antenna massive-MIMO
baseband unit. It takes eight sample streams from the uplink FFT, estimates
the channel of every antenna from its sounding reference signals and sends
64 delay taps per antenna on a 128-bit AXI4-Stream to the beamforming-weight
block. It runs on ``clk_core`` at 983.04 MHz, and a 32-bit AHB-Lite slave
on ``clk_fabric`` at 400 MHz controls it. Inside are eight hardened copies
of ``srs_slice`` and the top's own logic with two matrix SRAMs.

These notes give what chip integration needs at the block's boundary. The
behaviour at the ports and registers is specified in the Interface
document, and the processing in the SRS channel estimator specification.

**The block is not signed off as a whole.** Release 1.0 (Release 1.0
note) is the layout of the release run on e2c72f2. The slice passes
sign-off there; the top misses setup by 5.8 ps at SS on one path and
the slew limit on one pin, and two of our own checks fail on it (see
Known limits). The pending list holds no row for the slice.
The layouts of the mended RTL that followed release 1.0 (the slice built
on 3320afc, the top with its ECO on 173d22f) pass sign-off at both
levels, SIGNOFF PASS (Release run record, section "The top's ECO of
173d22f and its sign-off"); no release note covers them yet and their
hand-off views have not been built, so these notes stay those of
release 1.0 where they give figures of its layout.

Outline and the FFT notch
-------------------------

The block is an L inside a 552.96 x 720.90 um bounding box. The uplink FFT
sits in the notch at the northeast, about a quarter of the box, so the samples
enter on the notch's two inner edges. Taps leave on the west edge.
``clk_core`` enters on the notch's west edge at the mouth of the row 2
channel, and AHB, ``clk_fabric`` and the resets enter on the south edge.

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
   * - bounding box
     - 552.96 x 720.90
   * - core
     - 1.08 to 551.88, 1.08 to 719.82
   * - notch
     - x 281.35 to 552.96, y 341.65 to 720.90 (271.61 x 379.25)
   * - area of the L
     - 295,600 um2

The notch belongs to the FFT on every layer. The block has a hard
placement blockage and a routing obstruction on M1 to M9 over it, its rows
stop at the notch's west edge, and its power grid and bumps leave the notch
bare. The block routes signals up to M7 and uses M8 and M9 for power
only.

Pins
~~~~

Pins sit on the track grid, two tracks apart, alternating between the two
layers given, and are fixed. Stream s of ``fft_*`` feeds slice s.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - centre (um)
     - layers
   * - ``fft_*`` of streams 0, 1
     - notch west edge (x = 281.35)
     - y = 715.77
     - M4, M6
   * - ``fft_*`` of streams 2, 3
     - notch west edge (x = 281.35)
     - y = 476.15
     - M4, M6
   * - ``fft_*`` of streams 4, 5
     - notch south edge (y = 341.65)
     - x = 293.35
     - M5, M7
   * - ``fft_*`` of streams 6, 7
     - notch south edge (y = 341.65)
     - over the centres of slices 6 and 7
     - M5, M7
   * - ``tap_*``, scan chains 16 to 23
     - west edge
     - y = 236.66
     - M4, M6
   * - scan chains 0 to 7
     - west edge
     - centre of the north margin
     - M4, M6
   * - scan chains 8 to 15
     - west edge
     - mouth of the row 2 channel
     - M4, M6
   * - ``clk_core``
     - notch west edge (x = 281.35)
     - y = 472.15
     - M6
   * - ``clk_fabric``, ``rst_*``, ``ahb_*``
     - south edge
     - x = 276.35
     - M5, M7
   * - ``scan_en``, ``scan_mode``, scan chains 24 to 37
     - south edge
     - x = 415.94
     - M5, M7

Clocks
------

The two clocks are asynchronous to each other. The block carries every
crossing between them inside, by request and acknowledge with the data held
stable, and its constraints bound each crossing by a maximum delay of one
period of the faster clock. The chip therefore needs no relation between
the two clocks.

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - scan_capture
     - scan_shift
     - setup / hold uncertainty
   * - ``clk_core``
     - 1.0172 ns
     - 1.0172 ns
     - 10 ns
     - 30 / 8 ps
   * - ``clk_fabric``
     - 2.5 ns
     - 2.5 ns
     - 10 ns
     - 75 / 8 ps

Sign-off times every mode at SS, TT and FF, with 5% early and late derates
on cells and nets. The SRAMs have a typical view only and carry 10%.

Port budgets
------------

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loads
10 fF. The budget is what the outside of the block may use of the period.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay max / min
     - output delay max / min
   * - ``fft_*``
     - ``clk_core``
     - 360 / 0 ps
     - 
   * - ``tap_tready``
     - ``clk_core``
     - 510 / 0 ps
     - 
   * - ``tap_tvalid``, ``tap_tdata``, ``tap_tlast``, ``tap_tuser``
     - ``clk_core``
     - 
     - 510 / 0 ps
   * - ``ahb_*``
     - ``clk_fabric``
     - 1,100 / 0 ps
     - 1,100 / 0 ps
   * - ``scan_en``, ``scan_mode``
     - both clocks
     - 30% of each period / 0
     - 
   * - ``scan_in[36:0]``, ``scan_out[36:0]``
     - ``clk_core``
     - 30% of the period / 0
     - 30% of the period / 0
   * - ``scan_in[37]``, ``scan_out[37]``
     - ``clk_fabric``
     - 30% of the period / 0
     - 30% of the period / 0
   * - ``rst_core_n``, ``rst_fabric_n``
     - none
     - maximum delay of 1,017.2 ps to the registers (10 ns in
       scan_shift), clock latency not counted, no hold check
     - 

``rst_fabric_n`` also holds ``ahb_hreadyout`` high through the slave's
output logic with no register between, and that path has one fabric period.

The budgets count from the mean clock arrival at the block's registers,
not from its clock pin. The constraints name the register nearest the mean
as the reference of every port delay. The FFT's launch clock and the
weight block's capture clock must therefore be built against the block's
internal arrival and not against its pin. On the first routed top
``clk_core`` reached its latest register 1,109.4 ps after the pin at SS,
with 351.4 ps of skew. The scripted distribution that replaces that tree
puts the top's registers at 606.8 to 742.8 ps after the pin at SS on the
release run's routed top (369.4 to 456.6 ps at FF), with the port
registers within 39.4 ps of their mean at SS and 44.6 ps at FF (sign-off's
bar is 50.9 ps). The own check's bars on skew and insertion at SS are
still open (see Known limits).

Streams and host
----------------

We summarize the rules that the neighbours must keep. The Interface
document gives the full port and register behaviour.

- Each FFT stream carries at most one sample a cycle, with no
  backpressure, and all eight streams carry the same tags in the same
  cycle.
- Between the last sample of hop h and the first sample of the next hop,
  of the same or the next occasion, the streams stay idle for at least
  ``G(h) = 8 (HOP_END[h] - HOP_START[h] + 1) + 96`` cycles.
- Within an occasion the streams are never idle for 2^20 cycles (1.07 ms)
  or more. An occasion that stops is abandoned after that time with
  ``ABANDON`` set, and the block then rests without a further start
  sample.
- When occasions arrive faster than one an engine period, some are lost.
  Samples for a busy bank pair are dropped and counted as overruns, and an
  occasion that starts while a received occasion still waits for the
  engine is refused, and its samples on the streams of the ready slices
  are dropped and counted as overruns (Interface, "Outcomes where
  requests meet").
- ``tap_tready`` may be held low for any time. The taps then wait in the
  slices. If the taps of any earlier occasion have not all left when an
  occasion's Gram product is due, that occasion's taps are discarded and
  ``TAP_OVERRUN`` is set.
- The AHB slave takes 32-bit word transfers of any burst type as single
  transfers, takes SEQ as NONSEQ and BUSY as IDLE, ignores ``hprot``, and
  answers every transfer ``OKAY``. It inserts wait states only on a
  ``MAT_ADDR`` write while the previous matrix word is still crossing,
  at most 20 fabric cycles at the rated clocks, and none while the fabric
  sees ``rst_core_n`` low (from the second or third ``clk_fabric`` edge
  after it falls).

Resets
------

Both resets are asserted asynchronously and released through two-flop
synchronizers in the top. All other flops reset synchronously. A reset
ends for the logic on the second or third rising edge of its clock after
the port rises.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - alone it clears
   * - ``rst_core_n``
     - 32 ``clk_core`` cycles
     - every occasion, the core's mirror of the registers, status, errors,
       counts and every slice. The mirror then restores the registers from
       the fabric side within one sweep, and enabled slices start again.
       The matrix store keeps its words. A word on its way at the reset
       takes effect or is lost. Words written while ``rst_core_n`` is low
       are lost, and one written in the two ``clk_fabric`` cycles after it
       rises takes effect or is lost, so the host loads the matrix after
       that.
   * - ``rst_fabric_n``
     - 8 ``clk_fabric`` cycles
     - the register file, so ``RUN`` falls and the slices drain and stop as
       when the host clears ``RUN``. Errors and counts in the core are kept.

Each reset may be asserted alone, and the specification gives the outcome
of each, so the two need no fixed order. During a fabric reset the slave
drives ``ahb_hreadyout`` high and ``OKAY`` and ignores every transfer.
During a core reset ``tap_tvalid`` is low and samples are ignored. The
first access after either reset ends is served.

In the scan modes the synchronizers are bypassed by ``scan_mode``, so the
tester drives both resets straight to the registers and must hold them
static through capture.

Test modes and scan
-------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clocks
   * - func
     - 0
     - 0
     - 1.0172 ns and 2.5 ns
   * - scan_shift
     - 1
     - 1
     - 10 ns on both
   * - scan_capture
     - 0
     - 1
     - 1.0172 ns and 2.5 ns, capture at speed

``scan_mode`` forces every clock gate on, the slice gates included. Every
flop except those of the reset synchronizers is a scan flop. The block has
38 chains on ``scan_in[37:0]`` and ``scan_out[37:0]``:

- chains 0 to 31 run through the slices, chain c through slice c / 4,
  four chains a slice of about 1,240 flops each
- chains 32 to 36 are the top's own chains on ``clk_core``
- chain 37 is the top's chain on ``clk_fabric``

Each chain stays in one clock domain and holds at most 2,000 flops. The
scan flop has only an inverted output, so data inverts from one flop to
the next along a chain.

Bumps and power grid
--------------------

The block has one supply pair, VDD and VSS. It expects bumps on a 50 um
pitch over the whole L, VDD and VSS in a checkerboard, with 16 um pads and
none over the notch. Each rail's bumps are then 70.7 um apart and each
feeds about 5,000 um2. The plan has 56 VDD bumps.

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

Sign-off feeds the grid at 336 points on VDD and 168 on VSS, three along
each M9 strap under a pad. The M9 phase puts two VDD straps under each VDD
pad and one VSS strap under each VSS pad.

The static IR drop limit is 3% per rail at 1.25 times full-load power,
which is 2.4% at the full load that sign-off analyses. We give 2.0% to the
top (bumps down to the slices' pins and the top's own rails) and 0.4% to
each slice. The grid was sized for a planned 250 mW, about 6.4 mA a VDD
bump, and that plan is an estimate. Power and drop figures of the block
rest on the SRAMs' abstract views and are estimates.

What the abstracts leave out
----------------------------

- The SRAMs are the kit's fakeram macros. They have an abstract LEF and a
  typical-only Liberty view, and no layout, so the merged GDS holds them as
  empty cells. Paths through them, their power and the drop they cause are
  estimates.
- The slice's LEF blocks its own routing layers. On M6 it blocks only the
  slice's own shapes, so the top may route over a slice on M6 between
  them and on M7. The routed top was built with the abstract of the slice's base
  layout. The views handed off are those of the slice's ECO layout, whose
  M6 shapes are a subset, and the two LEFs differ on M6 (see Known
  limits).
- The slice's Liberty views, one for each of the slow, typical and fast
  corners, are timing models of its ports, written from its routed ECO
  layout with extracted parasitics, one corner a session, and from its
  constraints without a driving cell on ``clk_core``. Paths inside the
  slice are not in them. Only flat timing of the whole hierarchy sees both
  levels together, and it still fails (see Known limits).
- Each output of a view has one clock-to-output arc a corner, written from
  the slice's late arrivals with its late derate of 1.05; the top then
  takes that arc early with its own 0.95. A hold check at the top on a path
  that starts in a slice therefore reads the slice about 9.5% of the arc
  later than the flat netlist does: at FF the slice's own session gives
  241.0 ps early and 277.2 ps late to ``scan_out[1]``, and
  ``scan_out_stage[21]`` read +7.3 ps of hold on the views and -15.1 ps
  flat (layout of 1cf0878). The top's ECO pads the endpoints fed by a
  slice to 35 ps more than the others for this, 9.5% of the fast view's
  longest arc (357.5 ps). Setup on those paths reads pessimistic on the
  views, by the same share.
- The block itself has no abstract. It is handed off as its GDS, netlist,
  parasitics and constraints.

Hand-off
--------

``make handoff`` gathers the views into ``build/handoff`` after
``make signoff`` has rebuilt both levels and run sign-off and our own
checks. It stops and names every input that is missing. With
``HANDOFF_SIGNOFF`` it takes the sign-off runs of another folder and
writes ``signoff/source.txt`` in place of the release summary. Release
1.0's views were built from the release run on e2c72f2 (52 files,
767 MB, none of it committed); the top among them is not signed off
(see Known limits).

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``gds``
     - the block's GDS with the slices merged
   * - ``lef``, ``lib``
     - the slice's abstract and its slow, typical and fast Liberty views
   * - ``netlist``
     - the final netlists of the block and of the slice
   * - ``spef``
     - parasitics of both levels, one file a corner, from sign-off's own
       extraction
   * - ``sdc``
     - func, scan_shift and scan_capture at both levels, written from the
       final databases at SS as plain SDC with the reference registers
       named
   * - ``power``
     - power reports of the three workloads for the top and each slice,
       the ratio table, and the drop analyses at 1.25 times full load
   * - ``signoff``
     - each level's sign-off report and the release summary with its
       verdicts

Known limits
------------

Release 1.0 is the layout of the release run on e2c72f2. The slice
passes sign-off (SIGNOFF PASS, 29 checks) and every own slice check. The
top does not, and each of its open items stands in the sign-off pending
list with its figure. The list as it stands:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup at SS, func and scan_capture
     - -5.8 ps on one endpoint, from the input port ``tap_tready`` to
       ``u_align_ctrl/merge_active`` in the hub; the tap merge's
       ``merge_done`` is combinational from ``tap_tready``. A weight block
       that drives ``tap_tready`` later than the port budget's 510 ps
       after the reference register's clock widens the miss
   * - slew
     - one pin, ``u_tap_merge/place18666/A``, 375.4 ps at SS against
       320 ps, in every mode
   * - own clock check
     - ``clk_core`` skew 136.1 ps at SS against 101.7 ps, insertion
       742.8 ps at SS against 500 ps, ``clk_fabric`` insertion 608.3 ps at
       SS, each slice's latest register 686.3 to 725.2 ps at SS; all pass
       at FF
   * - own flat timing
     - func setup -7.3 ps at SS on the ``tap_tready`` path, scan_capture
       -5.6 ps; func hold -11.1 ps at FF from
       ``u_coef_broadcast/slice_coef_data[206]`` into slice 6, which the
       slice's view passes; each slice's latest register 669.7 to
       708.7 ps at SS against 500 ps

The alignment-control corners (a 29-cycle loop when a correction met a
Gram command after a missed window, and an occasion dropped without a
flag when it started while a received one waited for the ready record)
are fixed in the top's RTL of d82d461, on which the release was built.

On the release run's top the flat session in func at SS prints 9 pins
inside the slices over the 320 ps slew limit (up to 692.8 ps, at
``g_slice[1].u_slice/wire2624/A``) that neither level's sign-off sees
(7 pins, up to 658.6 ps, on the layout of afa8e40): the slice's timing view gives an input
pin's capacitance without the slice's own wire behind it, and the slice
is signed off with a BUFx4 on its ports. A top that drives a slice input
through a long wire of its own should be timed flat as well.
