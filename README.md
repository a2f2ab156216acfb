# Thionvel-SCE: wideband SRS channel estimator

Thionvel-SCE estimates the uplink channel of a 64-antenna massive-MIMO
baseband unit from sounding reference signals. For each antenna it removes
the Zadoff-Chu cover, aligns the frequency hops of an occasion by their
overlaps, and fits the stitched response with 64 delay taps through an
inverse Gram matrix. It runs at 983.04 MHz in ASAP7 and is built as eight
identical hardened slices (`srs_slice`, eight antennas each) under an
L-shaped top (`srs_chest`) that sums the slices' correlations, turns them
into corrections with a CORDIC, schedules the fit, broadcasts the matrix and
merges the taps onto a 128-bit AXI4-Stream. Control is an AHB-Lite slave on
a 400 MHz fabric clock.

![Routed slice](doc/images/srs_slice.png)

*The routed slice (base 6_final of the closure pass, layout of d5e7b11,
drawn by `make slice-image`): the four sub-band SRAMs on the long edges,
the upper ones one M4 track above the lower, the projection and tap
stores at the south, the logic and its wiring in the central column, and
the ports on the north edge.*

![Routed top](doc/images/srs_chest.png)

*The routed top of release 1.0 (6_final of the release run on e2c72f2:
RTL of d82d461, both ECO hold rounds and the timing round; drawn by
`flow/scripts/slice_image.tcl` as in `make chest-image
CHEST_IMAGE_STAGE=6_final`): the west arm of six slices and the south
arm of two as abstracts, the 10 um channels with the tap merge's first
stages in front of each slice, the corridor and the hub with the top's
logic, both matrix SRAMs R0 at its east end, and the notch left to the
FFT.*

**Status: the RTL of both levels changed after release 1.0, in d63cf02
and 761cd4b, to mend four faults (occasion records that never ended, a
stale one-hop occasion after `WINDOW_MISS`, `MAT_ADDR` waits during a core
reset, and the status word during a core reset; `runs/occasion_records.rst`).
Release 1.0 (`doc/release.rst`, the release run on e2c72f2 with the RTL of
d82d461) predates them, and neither level is signed off on the new RTL
yet. A new release run on the new RTL has built the slice to its views
(the build on abda38f, whose slice inputs are those of this commit; its
stamps carried over by key, `runs/release.rst`), and the slice's sign-off
and the top's build ran on 08343d1 until the landing: the slice's
sign-off had passed 11 of its groups (bench, coverage, equivalence, LVS
and crossings among them) with timing, power and DRC still to run, and the
top had reached its detailed route with one M2 spacing marker left at
the notch edge, and its ECO had started. The figures below are release 1.0's on the old RTL unless a row
names another record: there `srs_slice` had SIGNOFF PASS with 29 checks,
and `srs_chest` SIGNOFF FAIL with 27 checks passed, failing slack (setup
-5.8 ps at SS on one path from the port `tap_tready` into the hub) and
electrical (one pin at 375.4 ps against 320 ps), with two of our own
checks failing (the clock tree at SS and flat timing).**

## RTL freeze

The RTL of both levels is frozen at f38ac5a (`runs/rtl_freeze.rst`), with
these outlines:

| level | outline | core |
|---|---|---|
| `srs_slice` | 129.60 x 229.50 um | 1.08 to 128.52, 1.08 to 228.42 um |
| `srs_chest` | L in 552.96 x 720.90 um, notch x 281.35 to 552.96, y 341.65 to 720.90 um (295,600 um2) | 1.08 to 551.88, 1.08 to 719.82 um, less the notch |

An RTL change now needs a reason from a report, a review or a failing
test. Seven have landed since the freeze, four in 77c3d66, one in
9a41cd6, one in d82d461 and one in d63cf02 with 761cd4b, each with its
reason. In d63cf02 the top refuses a slice whose bank pairs are held,
a reception record ends after 2^20 quiet cycles, a new slice command
`END` keeps a one-hop occasion only after its window and drops an
occasion that a slice leaves, the fabric sees the core reset through its
own synchronizer so that `MAT_ADDR` never waits for it, and the status
word is loaded and requested only out of core reset, each from a failing
bench run. In d82d461 a CORRECT takes the
command register ahead of a GRAM due in the same cycle (a 29-cycle loop
before), and an occasion that starts while a received one waits for the
ready record is refused and counted as overruns (a silent drop before). In 9a41cd6 the occasion count takes the
last tap's acceptance from a register (`tap_tready` reached its clock
gate in the hub 26.3 ps late at SS). In 77c3d66:
a ready slice with no occasion sleeps at its top gate (idle power 26.1%
of full load against 15%), a stopping slice gets R = 8 edges under reset
(7 before, found by the clock probe), the 32 slice chains leave through
a stage register (`scan_out[31]` -36.5 ps), and constant or duplicate
registers of the alignment control and CORDIC are wires (the RTL
comparison).

## Targets and measured results

Each figure names its record in `runs/` and the commit it was made on;
`release` is the release run on e2c72f2 (`runs/release.rst`). Timing
before routing is from estimated parasitics at SS, so it is an
estimate. Power and IR drop rest on the fakerams' abstract views and are
estimates, and so are the paths that touch the SRAMs, whose timing views
are typical only.

| target | specification | measured | record, commit |
|---|---|---|---|
| core clock, slice | 1.0172 ns at SS, 5% OCV, 30 ps uncertainty | sign-off, func and scan_capture: setup +8.9 ps SS, +256.3 ps TT, +306.1 ps FF; scan_shift +5,548.7 / +5,646.0 / +5,695.8 ps; hold in every mode +24.3 ps SS, +17.2 ps TT, +6.6 ps FF: pass | `release`, e2c72f2 |
| core clock, top | as above | sign-off, func and scan_capture: setup **-5.8 ps SS** on one endpoint (input port `tap_tready` to `u_align_ctrl/merge_active`), +82.2 ps TT, +130.5 ps FF; scan_shift +6,457.5 / +6,552.4 / +6,607.6 ps; hold in every mode +8.3 ps SS, +8.5 ps TT, +3.7 ps FF. Fails at SS | `release`, e2c72f2 |
| top clock distribution | port registers within 50.9 ps of the mean; own check: skew 101.7 ps, insertion 500 ps, slices within 50 ps of the registers facing them | sign-off: port-register skew clk_core 39.4 / 37.0 / 44.6 ps at SS / TT / FF, clock-pin slew 52.06 ps at TT (limit 60): pass. Own check on 6_final: clk_core skew 136.1 ps SS (fails), 87.2 ps FF; insertion 742.8 ps SS (fails), 456.6 ps FF; clk_fabric insertion 608.3 ps SS (fails); every slice's registers -4.6 to +23.5 ps from the top registers facing them at SS, -6.9 to +33.9 ps at FF (pass); each slice's latest register 686.3 to 725.2 ps at SS (fails, bar 500) | `release`, e2c72f2 |
| fabric clock, top | 2.5 ns, 75 ps uncertainty | met at placement, +155.0 ps worst on `ahb_hrdata[22]`; met at sign-off in the top's timing above | `full_pass`, 90b67bd; `release` |
| fit latency, N = 64, one lane | at most 512 (N + 64) + 2,000 = 67,536 cycles | 65,762 cycles; N = 512: 295,138 of 296,912 (sign-off's bench on the RTL of d82d461) | `release`, e2c72f2 |
| alignment loop | at most 28 cycles | 25 cycles, 28 when a slice misses its window, also when that correction meets a Gram command (`make check-loop`, `make check-loop-corner`: pass) | `bench_corners`, d82d461; `release` |
| slice cells | about 28,000 (estimate) | 56,838 logic cells at sign-off; 66,759 placed | `release`, e2c72f2 |
| top cells of its own | about 14,000 (estimate) | 37,393 at synthesis, 57,342 placed at sign-off; 10,570 hold buffers (9,334 at the clock stage, 330 and 144 at global route, 670 and 92 in the ECO's hold rounds), 18.4% of the placed cells (18,514 in the first pass) | `release`, e2c72f2 |
| all placed cells | about 238,000 | 591,414 (8 x 66,759 and the top's 57,342) | `release`, e2c72f2 |
| slice utilization | 53% | 53.41% | `release`, e2c72f2 |
| slice routing | clean, M1 to M6 | 0 router violations, 0 DRC violations (18,159 markers in 14 rules that stock blocks break too, not judged), LVS pass, signals on M2 to M5 | `release`, e2c72f2 |
| top routing | clean, M1 to M7 | global route overflow 235 (222 on M7; DR-2 asks for none); detailed route 0 violations after round 6; the ECO's routes of 1,182 and 158 nets 0 after rounds 3 and 3; sign-off: 0 router violations, 0 DRC violations (450,193 markers in 19 rules that stock blocks break too, not judged), LVS pass | `release`, e2c72f2 |
| channels between slices | at most 10 um | 9.984 to 9.990 um | `release`, e2c72f2 |
| flops behind clock gates | at least 90% per level | slice 90.24%, top 91.80% | `release`, e2c72f2 |
| SLVT share | at most 32% of cells | slice 2.13%, top 3.30% | `release`, e2c72f2 |
| electrical, top | slew at most 320 ps, clock pins 60 ps | **one pin over**: `u_tap_merge/place18666/A` 375.4 ps SS, 346.4 ps TT, 330.6 ps FF, in every mode; clock pins pass | `release`, e2c72f2 |
| static IR drop | 2.0% top, 0.4% slice at full load; 3% per rail at 1.25 times full load, slice and top together | sign-off at full load: slice 0.239%, top 1.114% VDD and 1.349% VSS (estimates); own check at 1.25 times full load on the final grids: top 1.221% VDD / 1.333% VSS, slice 0.311% / 0.324%, together 1.533% VDD and 1.657% VSS, within 3% (estimates) | `release`, e2c72f2 |
| idle and partial-load power | at most 15% and 60% of full load | standard cells on the final netlists of both levels: idle 9.4%, partial 54.6% of 86.0 mW (estimate; the slices 1.3% and 50.7% of 78.8 mW, the top's own cells 96.9% and 98.2% of 7.2 mW): pass | `release`, e2c72f2 |
| no SRAM enable in idle | none asserted | none of 50 asserted in the idle window, on the final netlists of both levels: pass | `release`, e2c72f2 |
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS: 29 checks, lock and record included; `signoff run --release` on the same layout: SIGNOFF PASS, 29 checks, with the release bars (report.json: release true, nothing left out) | `release`, e2c72f2 |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass (LVS, DRC, routing, clocks, levels, power 215.95 mW at TT and IR 1.114% / 1.349%, estimates); slack and electrical fail, as above; the lock passed | `release`, e2c72f2 |

## What is closed and what is open

Closed:

- specification (`doc/spec.rst`), interface and register map
  (`doc/interface.rst`), design review with DR-1 to DR-36
  (`doc/design_review.rst`), floorplans (`doc/floorplan.rst`,
  `doc/floorplan_slice.rst`), integration notes (`doc/integration.rst`),
  release note (`doc/release.rst`)
- bit-accurate reference model and generated cases (`model/`,
  `tests/cases/`)
- RTL of both levels, with one fit lane (`rtl/`), and its changes after
  the freeze
- self-checking testbench (`tb/`, 26 runs in `tb/runs.txt`, `make sim`
  in CI) and the clock probe around it (`make sim-clock`: 26 runs pass on
  4feef01); in release 1.0's run on the old RTL, sign-off's bench group (16 items at
  the top, 4 at the slice), gate-level simulation of every workload on
  the final netlists (24 and 2 items), coverage (top 99.35% of lines and
  98.17% of branches, slice 99.26% and 97.00%) and mutants (top 93.3%,
  control 90%; slice 90%) pass
- constraints for `func`, `scan_shift` and `scan_capture` at both levels
- `srs_slice`: the release run rebuilt it from committed scripts to the
  same eco layout as before (equal `6_final.def` and netlist), SIGNOFF
  PASS with 29 checks, and every own slice check passes (utilization,
  SLVT share, gated flops, layers, clock skew and insertion, scan flush,
  the slice's flat timing, the four-state reset check from RTL and from
  the final netlist)
- `srs_chest`, in the release run: equivalence, the RTL comparison (every
  register paired), structure, crossings, constraints and exceptions,
  the sign-off clocks check (port-register skew and clock-pin slew at
  every corner), hold in every mode at SS, TT and FF, setup at TT and FF,
  routing, DRC and LVS, macros, grid, IR drop and power pass; of our own
  checks the scan flush and the four-state reset check (RTL and final
  netlist), the alignment loops, the physical checks (utilization, SLVT
  share, gated flops, layers, channels) and the slices' clock offsets
  against the top registers facing them pass
- `make signoff` from an empty build folder, taken up with `make
  signoff-resume` or `make release-build` across sessions by the stamps of
  each step's inputs

Open (each with its figure in `signoff/pending` or `runs/release.rst`):

- both layouts and both sign-offs on the RTL of d63cf02 and 761cd4b: the
  slice is built to its views and 11 of its sign-off groups passed; the
  top is routed with one M2 spacing marker at the notch edge
  (`u_corr_sum/_02735_`), and its ECO, sign-off and our own checks have
  not run (`runs/release.rst`)
- sign-off's bench, coverage and mutants do not run the 14 new bench runs,
  because sign-off takes at most 12 bench runs and holds the earlier 12;
  `make sim` runs them in CI. Two of the top's mutant survivors sit in
  logic that the change touched (`runs/occasion_records.rst`; CI on
  790c25c: mutants 90%, control 90%, coverage 99.04% of lines and 97.90%
  of branches). No run starts an occasion while an `END`
  drop is in flight (DR-31) or writes `MAT_ADDR` in the fabric cycles
  after the core reset rises (DR-34)
- the items below are release 1.0's, on the old RTL

- the top's setup at SS: -5.8 ps in func and scan_capture on one path,
  from the input port `tap_tready` to `u_align_ctrl/merge_active` in the
  hub. The tap merge's `merge_done` is `pop & head_end`, so the stream's
  ready crosses from the west edge into the hub in the same cycle; our
  flat timing reads -7.3 ps on the same path. The fix is in the RTL: take
  `merge_done` from a register in the tap merge. `merge_active` then
  holds one cycle longer, and a Gram command due in that cycle would be
  discarded, so a test of that case comes first
- the top's slew: one pin, `u_tap_merge/place18666/A`, 375.4 ps at SS
  against 320 ps, on a 182 um net whose box between driver and load has
  no free site for a repeater
- own clock check at SS: clk_core skew 136.1 ps (bar 101.7) and
  insertion 742.8 ps (bar 500), clk_fabric insertion 608.3 ps, each
  slice's latest register 686.3 to 725.2 ps; all pass at FF
- own flat timing: func setup -7.3 ps at SS (the `tap_tready` path
  above), scan_capture -5.6 ps, and func hold -11.1 ps at FF from
  `u_coef_broadcast/slice_coef_data[206]` into slice 6's
  `coef_data_q[14]` (the slice's view passes it); each slice's latest
  register 669.7 to 708.7 ps at SS (bar 500). The flat session in func at
  SS also prints 9 pins inside the slices over the slew limit (up to
  692.8 ps): the slice's view leaves out the slice's wire behind its
  input pins, and no check judges them yet
- global route overflow 235 before the detailed route (DR-2 asks for
  none), on the slices' M6 strap rows and M7; the detailed route reached 0
- the design is about 2.5 times its planned size, which the
  specification records and leaves as built

## Hand-off views

`make handoff` writes into `build/handoff/`, from the release run's
databases and sign-off runs: the merged GDS of the top (`gds/`), the
slice's LEF and its Liberty views at SS, TT and FF (`lef/`, `lib/`), the
final netlists of both levels (`netlist/`), sign-off's SPEF of each level
at SS, TT and FF (`spef/`), each mode's SDC at both levels written as
plain SDC from the final databases (`sdc/`), the power reports of the
three workloads for the top and each slice with the ratio table and the
drop analyses at 1.25 times full load (`power/`), and each level's
sign-off report with the release summary (`signoff/`). None of it is
committed. The release run's hand-off was built with `make handoff THREADS=4` in its build folder: 52 files, 767 MB (1 GDS, 1 LEF, 3 Liberty views, 2 netlists, 6 SPEF, 6 SDC, 30 power and drop files, 3 sign-off files with the summary). They hand over a top that is not signed off.

## Using it

The project needs the `signoff` command (installed at `/usr/local/bin`),
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys,
OpenROAD, Verilator, Icarus Verilog and Python 3 with NumPy.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: sign-off's lock, design, bench and mutants groups at both levels, every bench run (`make sim`), the model's tests, the slice flow to placement with its checks, and early sign-off of both levels |
| `make sim` | all bench runs on the RTL |
| `make sim-clock` | every bench run again inside a probe that holds each slice's clock pin to the bench's expectations (sleep, wake, reset edges) |
| `make cases` | regenerates the test cases and fails if they differ |
| `make slice-place`, `make chest-place` | each level through placement |
| `make slice-cts`, `make slice-grt`, `make slice-route`, `make slice-gds` | the slice's later stages |
| `make slice-views`, `make slice-eco` | the slice's Liberty and LEF views, one session a corner; the ECO on its routed database, then its timing round (`make slice-eco-timing`) |
| `make chest-cts CHEST_STAGE=do-`, `make chest-grt`, `make chest-route`, `make chest-final CHEST_STAGE=do-` | a top stage on the saved database of the one before; `chest-grt` repairs slew and pads hold on a first global route, then routes again and pads once more with an incremental reroute |
| `make chest-eco` | the top's ECO on its routed database: on the route's own parasitics, repeaters on wires over 280 ps of slew, clock pads for useful skew where a register's launched paths and hold allow, and hold pads to 8 ps (`ECO_HOLD_TARGET` sets another), with a route of the nets they split, which must end at 0 violations; a second such round on the first one's extraction, which also takes out a clock pad above launch registers with setup misses where the registers below it have the room, and pads endpoints fed by a slice to 35 ps more; then cells on failing setup paths and drivers over the slew limits to SLVT; then its final report and GDS, in place of `chest-final`. `CHEST_ECO_FROM=2` starts at the second round |
| `make chest-clock-probe PROBE_STAGE=5_1_grt` | clock arrivals at every register and placed clock driver of a saved top stage, on its global route or on `PROBE_SPEF` |
| `make chest-grt-probe PROBE_STAGE=4_cts PROBE_ADJ=0.25` | one global route of a saved top stage, not written back, for its overflow |
| `signoff run signoff/srs_slice.toml --record`, `signoff run signoff/srs_chest.toml -D slice_variant=eco --record` | each level's whole sign-off, its figures into `runs/signoff.csv` |
| `make chest-cts-trial CTS_TRIAL_NAME=name` | the top's clock stage up to its repair, on the placed database, with the trunk and balance figures and a skew and hold report; not written back |
| `make check-phys-slice`, `make check-scan-flush`, `make check-flat-timing`, `make check-power-ratios`, `make check-ir-125`, `make check-loop`, `make check-loop-corner` | the project's own checks (`checks/`); `check-loop-corner` runs the alignment-control corners |
| `make signoff` | clears both levels' flow results, rebuilds both to GDS with the slice ECO, runs `signoff run` at each level and every own check, and prints one line a level; about 8 hours on this machine, longer than a working session |
| `make signoff-resume` | takes a stopped `make signoff` up again in the same build folder: a build step whose stamp holds the key of its inputs on this commit (`flow/release_key.sh`) is passed over, the rest and every sign-off and own check run; `make release-build` runs the build steps alone |
| `make release-restamp RESTAMP_FROM=commit` | gives each stamp that holds that commit's tree (stamps written before the keys) the step's key on that commit, so that steps whose inputs are unchanged are passed over |
| `make handoff HANDOFF_SIGNOFF=dir` | the hand-off views from the sign-off runs in `dir` (one folder a level) instead of the release run's, without its summary |
| `make handoff` | copies the hand-off views from the signed-off databases into `build/handoff/`, and fails naming each missing input |

Build output goes to `build/`.
