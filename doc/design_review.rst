Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it. A second reading of the plan added
DR-12 to DR-16. The change that ends every occasion record, drops a
slice's occasion at a window and isolates the register channels from a
core reset was reviewed the same way (DR-31 to DR-36). Each finding below was shown with a failing case. The
table gives the fix now in the specification and the test or run that
covers it. Bench runs are named as in ``tb/runs.txt``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Two 256x128 and both 256x64 on one slice edge need 252 um in a
       195 um slice.
     - high
     - Two 256x128 on each long edge (168 um), both 256x64 side by side at
       the south of the central column with pins facing.
     - slice floorplan run, ``scripts/check_floorplan.tcl`` in CI
   * - DR-2
     - Traffic from the west arm can only turn east in top-owned strips,
       and an ungated broadcast with two sample streams overflows a 10 um
       strip (about 640 tracks).
     - high
     - Crossings counted per cross-section by interface and kept under 60%
       of tracks, broadcasts entering the west arm once and gated at the
       leaves, correlations in four beats, a 30 um corridor at the hub.
     - crossing table in ``doc/floorplan.rst``, top global route with no
       overflow
   * - DR-3
     - With 80 cycles of fill and handshake on top of 32,768 per occasion,
       occasion j finishes 80j cycles later than the first, and occasion 21
       misses 34,768.
     - high
     - No handshake in the engine's loop, engine period
       ``P_e = (512/L)(N+64) + 64``, the top issues ``FIT`` no closer than
       ``P_e``, full load spaced by ``P_e``.
     - ``full_load`` prints the worst latency and fails if any occasion's
       latency exceeds the previous one's
   * - DR-4
     - Bank pair chosen by ``n[8]`` keeps every N = 64 occasion in pair 0,
       so the next occasion's hop 0 overwrites rows still being projected.
     - high
     - Bank pair alternates by occasion for N <= 256, with positions
       counted from the occasion's first.
     - ``full_load``, in which each next occasion arrives during the
       current projection, taps checked exactly
   * - DR-5
     - Corrected hops are written back, so accumulated corrections are
       applied twice (+10, +25, +45 degrees end at -10 and -45).
     - high
     - Absolute corrections, the correlator reads the corrected previous
       hop, a specified minimum hop gap.
     - ``hop_offsets`` (known offsets against the model),
       ``gap_violation`` (overrun outcome)
   * - DR-6
     - A reset asserted after the slice's gate closes never takes effect,
       so a re-enabled slice steps once from frozen state.
     - high
     - The gate stays open while the slice reset is held R = 8 cycles on
       disable and on enable, outputs masked until R cycles after release.
     - ``enables_resets`` (disable mid-occasion, enable, next occasion
       exact; core reset during partial load)
   * - DR-7
     - An enable change between hops feeds stale pairs into the sum, and a
       bad hop tag on one stream stalls all eight slices.
     - high
     - Sets latched at the occasion start and carried per occasion, a
       window of 3 cycles for each slice's burst, a slice outside it leaves
       the occasion with a sticky flag.
     - ``enables_resets`` (enable write between hops), ``bad_tag``
   * - DR-8
     - N = 512 in two hops: a last-hop pass of over 2,000 cycles ahead of
       the projection exceeds the bound.
     - medium
     - The projection starts with the last pass and stays behind it.
     - ``n512`` prints its latency against its bound
   * - DR-9
     - Whole rows on three lanes give 176(N+64) and miss the scaled bound
       above about N = 190.
     - medium
     - ``FIT_LANES`` is 1 or 2. Three lanes are not built.
     - specification fit schedule, bench at the lane count built
   * - DR-10
     - About 250 mW over 0.22 mm2 needs at least about 1.9% of drop at the
       top, against the 1.6% first planned.
     - medium
     - 2.0% top and 0.4% slice at full load, bumps as source points over
       their pads, M8/M9 sized from a grid-only drop run.
     - grid-only drop run, ``ir`` at both levels
   * - DR-11
     - 512 products of a full-scale sample and a unit basis value pass the
       40-bit range.
     - medium
     - 42-bit projection accumulators, scaling by ``PROJ_SHIFT``.
     - ``n512`` with a full-scale single path against the model
   * - DR-12
     - A last-hop pass that waits for a busy fit engine collides with the
       next occasion's hops in the only rotator.
     - high
     - Every hop's pass, the last included, runs straight after its
       alignment loop. The projection starts when the occasion is ready
       and the engine free, and the coefficient broadcast is timed from
       ``FIT``.
     - ``bad_tag`` sends occasion 1 at the minimum gap, so its last pass
       runs while occasion 0 holds the engine, and occasion 2 once occasion
       0's projection has ended, all taps exact
   * - DR-13
     - Disabling a slice at an occasion boundary loses an occasion that is
       still inside it, since at full load a slice is never empty.
     - high
     - Each occasion carries its own set. A disabled slice joins no new
       occasion and is reset and stopped only after its last accepted
       occasion's last tap has left (draining state).
     - ``enables_resets`` disables slice 2 during an occasion's
       reception: the occasion keeps all eight slices' taps, slice 2 stops
       only after draining, and its next occasion after re-enable is
       exact. The same run disables slice 1 during a projection with the
       next occasion already received: both occasions keep slice 1's taps
       exactly, the occasion after them leaves slice 1 out, and slice 1
       stops once its last tap has left (tested)
   * - DR-14
     - A ``tap_tready`` stall of 34,000 cycles lets the next occasion
       overwrite unsent taps, unflagged.
     - high
     - Before each Gram product the top checks that the previous taps have
       left. If not, the new occasion's taps are discarded in every slice,
       counted, and ``TAP_OVERRUN`` is set.
     - ``tap_stall``
   * - DR-15
     - A re-enabled slice has lost its configuration, and the host has no
       defined time to write it again.
     - high
     - The configuration is held in the top and replayed to each slice in
       its enable sequence, before it can join an occasion. Configuration
       writes are refused while ``RUN`` is set.
     - ``enables_resets`` (re-enabled slice's next occasion exact)
   * - DR-16
     - Two hops overlapping by 64 positions at full scale sum 512 products
       of up to 2^31 and wrap a 40-bit correlation accumulator.
     - medium
     - The overlap is limited to 64 positions, the correlation
       accumulators are 42 bits and the top's sums 45 bits.
     - ``n512`` (two hops overlapping by 64, full scale)

Review of the closure changes
-----------------------------

The idle clock stop, the scripted clock distribution and the new hub
floorplan were reviewed against the requirements and their sections of
the specification and the floorplan notes, by working concrete cases
through them. Findings that a run or test has not yet answered say so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-17
     - A slice disabled in the cycle an occasion starts goes to reset while
       the reception record holds it, if draining reads the sequencer's
       registered copy of the records.
     - high
     - Already in the design: draining waits two cycles before it reads
       the records, so an occasion taken in the cycle of the disable has
       reached them.
     - ``enables_resets`` clears ``SLICE_EN`` at the fabric edge of the
       start sample: slice 0 joins, its taps are exact, then it drains and
       stops (tested). The core-side cycle can't be aimed from the ports,
       because the crossing's delay moves with the mirror sweep, so not
       every edge around the start is covered
   * - DR-18
     - The three enable stages can cost reset edges: a stopping slice saw
       7 clock edges with its reset asserted, not R = 8.
     - medium
     - The stopping count starts at R, because the reset falls a cycle
       after the state enters it.
     - ``make sim-clock``: every run inside a probe that counts each
       slice's edges under reset before its clock stops and checks that
       every gate is open from 10 cycles into a core reset (12 of 12 pass;
       the RTL before the fix fails on 7 edges). The sign-off bench does
       not run the probe, and a mutant on that count survived there
   * - DR-19
     - The sleep is exact only if no slice register changes without a
       valid flag, and if ``sts_busy`` covers every pipeline that can
       still change an output.
     - medium
     - None in the design yet.
     - open: a run with every gate forced on against a normal run, tap
       for tap, is not written
   * - DR-20
     - Configuration and matrix writes are allowed as soon as ``RUN`` is
       0, while slices still drain an occasion.
     - low
     - None yet.
     - open
   * - DR-21
     - Leaving scan mode without a core reset starts from scan data in
       the quiet counters and enable stages.
     - low
     - A core reset is required after test, as for any scan design.
     - open (integration notes)
   * - DR-22
     - The far slice's pin cannot lead the top registers by the slice's
       latency if the registers are balanced to the 98% arrival alone.
     - high
     - The registers' target is raised to each slice's earliest pin plus
       its lead.
     - tree trials 6 to 8 (``runs/top_clock_trunk.rst``): pins within 7
       to 28 ps before their targets at SS and 21 to 32 ps after at FF
   * - DR-23
     - Insertion could eat into the tap and sample port budgets.
     - n/a
     - None needed: port delays count from the mean register arrival
       (``at_mean_arrival`` in the constraints), not from the clock pin.
     - constraints; the insertion itself (about 680 ps at SS) still
       fails our own check's 500 ps
   * - DR-24
     - Pads sized at SS drift at FF, because they scale with the corner
       and the trunk's wire does not.
     - medium
     - Pad counts are chosen for SS and FF together.
     - tree trials 7 and 8: 107 ps between two groups at FF with SS
       pads, 38 ps spread at FF with pads for both corners
   * - DR-25
     - 5% derates on long non-common clock paths leave boundary paths
       short of hold at FF.
     - medium
     - None yet.
     - open: hold repair count of the clock stage
   * - DR-26
     - Groups later than the 98% arrival are left alone, and a port
       register among them would break 50.9 ps.
     - low
     - They are listed by the balance script.
     - open
   * - DR-27
     - The pin count may leave out a write mask (779 pins, 16.0 um of
       channel).
     - high if so
     - None needed: ``fakeram7_256x256`` has 523 signal pins and no mask
       (counted in its abstract).
     - abstract
   * - DR-28
     - Nets leaving the readout channel north or south share 8 um bands
       with the sample streams 4 to 7.
     - medium
     - None yet.
     - open: global route probe by band
   * - DR-29
     - West of the west SRAM, 1,046 nets drop through M5 and M3 to the
       read and write registers beside the hub's trunk taps.
     - medium
     - None yet.
     - open: global route probe of that area
   * - DR-30
     - Straps and cells in the readout channel reduce the counted tracks.
     - low
     - None yet.
     - open
   * - DR-31
     - A watchdog end or a window removal sends ``END`` drop, and a start
       sample taken in that cycle or the next reaches the slice first. The
       slice then drops the new occasion while the top keeps its record.
     - medium
     - Slices with ``END`` drop pending or in the command register count
       as having no free pair, so that start refuses them.
     - reasoning by cycle count and a reduced simulation in the review;
       no bench run places a start in those cycles
   * - DR-32
     - The record watchdog abandons an occasion whose hops are 2^20
       cycles or more apart, which the stream rules did not forbid.
     - medium
     - The sample stream rules limit idle time within an occasion to
       less than 2^20 cycles, which every slot's hops meet.
     - ``record_timeout`` (the limit itself), ``full_load``
   * - DR-33
     - Two ``MAT_ADDR`` writes in a row during a core reset still gave
       one wait state from the first write's commit pulse.
     - low
     - The commit's busy flag is masked while the fabric sees the core
       in reset.
     - ``mat_addr_core_reset``
   * - DR-34
     - A ``MAT_ADDR`` write in the two or three fabric cycles after
       ``rst_core_n`` rises is dropped although the core already runs.
     - low
     - None in the design. The interface gives that window.
     - interface outcome table
   * - DR-35
     - A core reset that asserts inside the setup window of a core edge
       could raise the status request while only part of the word loads.
     - low
     - The status word is loaded and requested from a registered copy of
       the core reset.
     - ``status_core_reset``; ``make check-reset-x`` failed on a first
       version that raised the request a cycle before the first load
   * - DR-36
     - The watchdog counter loaded in every cycle, outside any clock
       gate.
     - low
     - It loads only while it counts or to clear a count.
     - gated-flop share of the top in the physical check
