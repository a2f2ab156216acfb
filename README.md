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

*The routed slice on the mended RTL (eco 6_final of the release build on
3320afc, the layout signed off; drawn by `flow/scripts/slice_image.tcl`
and reduced as in `make slice-image`): the four sub-band SRAMs on the
long edges, the upper ones one M4 track above the lower, the projection
and tap stores at the south, the logic and its wiring in the central
column, and the ports on the north edge.*

![Routed top](doc/images/srs_chest.png)

*The routed top on the mended RTL (6_final of the release build on
3320afc with its ECO on 173d22f, the layout signed off on 8c8763c; drawn by `flow/scripts/slice_image.tcl` as in `make chest-image
CHEST_IMAGE_STAGE=6_final`): the west arm of six slices and the south
arm of two as abstracts, the 10 um channels with the tap merge's first
stages in front of each slice, the corridor and the hub with the top's
logic, both matrix SRAMs R0 at its east end, and the notch left to the
FFT.*

**Status: the RTL of both levels changed after release 1.0, in d63cf02
and 761cd4b, to mend four faults (occasion records that never ended, a
stale one-hop occasion after `WINDOW_MISS`, `MAT_ADDR` waits during a core
reset, and the status word during a core reset; `runs/occasion_records.rst`),
and in 784cb14 the correlation sum keeps one register per name for the
RTL comparison. Both levels on the mended RTL are signed off.
`srs_slice`: SIGNOFF PASS, 28 checks, on the slice built by `make
release-build` on 3320afc (`runs/release.rst`, section "Slice clock
steps and the build on the mended RTL"). `srs_chest`: SIGNOFF PASS, 29
checks, in its sign-off on 8c8763c of the top built on 3320afc with its
ECO on 173d22f (`runs/release.rst`, section "The top's ECO of 173d22f and
its sign-off"); the ECO's clock move and route repeaters (92573c9,
9101727, 6590c22) closed the two groups that the ECO of 3926c53 had left
open, slew and register clock-pin slew. Own checks that still fail are
listed under Open. Both levels' build inputs are those of this commit.
The figures below name their run; `release` there is release 1.0 (the
release run on e2c72f2, RTL of d82d461), `mended` the release runs on
the new RTL, `slice 3320afc` the slice's build and sign-off on 3320afc,
`top 173d22f` the top's build on 3320afc, its ECO on 173d22f and its
sign-off on 8c8763c.**

## RTL freeze

The RTL of both levels is frozen at f38ac5a (`runs/rtl_freeze.rst`), with
these outlines:

| level | outline | core |
|---|---|---|
| `srs_slice` | 129.60 x 229.50 um | 1.08 to 128.52, 1.08 to 228.42 um |
| `srs_chest` | L in 552.96 x 720.90 um, notch x 281.35 to 552.96, y 341.65 to 720.90 um (295,600 um2) | 1.08 to 551.88, 1.08 to 719.82 um, less the notch |

An RTL change now needs a reason from a report, a review or a failing
test. Eight have landed since the freeze, four in 77c3d66, one in
9a41cd6, one in d82d461, one in d63cf02 with 761cd4b and one in
784cb14, each with its reason. In 784cb14 the correlation sum's
`window_kept` is its `kept_set` register and its operand stage holds
42 bits a slice with the sign extended at the adders, so that synthesis
merges no register into another of a different name (the top's RTL
comparison, on the build of 4195b1c, found 12 registers without a
partner); the logic is the same. In d63cf02 the top refuses a slice whose bank pairs are held,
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
`mended` is the release run on the mended RTL (`runs/release.rst`,
section "The top's ECO and both sign-offs on the mended RTL") and
`release` release 1.0's run on e2c72f2. Timing
before routing is from estimated parasitics at SS, so it is an
estimate. Power and IR drop rest on the fakerams' abstract views and are
estimates, and so are the paths that touch the SRAMs, whose timing views
are typical only.

| target | specification | measured | record, commit |
|---|---|---|---|
| core clock, slice | 1.0172 ns at SS, 5% OCV, 30 ps uncertainty | sign-off, func and scan_capture: setup +8.0 ps SS, +227.8 ps TT, +280.3 ps FF; scan_shift +5,518.3 / +5,617.5 / +5,670.0 ps; hold in every mode +21.0 ps SS, +14.0 ps TT, +3.2 ps FF: pass (release 1.0: +8.9 ps setup, +6.6 ps hold) | `slice 3320afc` |
| core clock, top | as above | sign-off's timing, func: setup +1.7 ps SS, +128.1 ps TT, +188.9 ps FF (scan_capture +1.7 / +128.0 / +169.1 ps); scan_shift +6,553.7 / +6,649.0 / +6,696.0 ps; hold in every mode +7.2 ps SS, +8.7 ps TT, +3.1 ps FF: pass (ECO of 3926c53: +1.7 ps setup, +3.1 ps hold; release 1.0: -5.8 ps at SS from `tap_tready`) | `top 173d22f` |
| clock distribution | port registers within 50.9 ps of the mean, register clock pins 60 ps at TT; own check: skew 101.7 ps, insertion 500 ps, slices within 50 ps of the registers facing them | slice sign-off: port-register skew 28.8 ps, register clock-pin slew 39.1 ps (pass; 73.8 ps on the slice of abda38f); top sign-off clocks: 24 of 24 items pass, port skew 39.5 ps (clk_core) and 66.3 ps (clk_fabric) at SS, register clock-pin slew 44.3 ps at TT (103.3 ps on 3 pins on the ECO of 3926c53). Own checks: slice skew **114.6 ps SS** (64.0 ps FF), insertion 389.3 ps (`slice 3320afc`); top clk_core skew 77.6 ps SS, 75.3 ps FF (pass), insertion **703.3 ps SS** (453.3 ps FF), clk_fabric insertion **580.3 ps SS**; every slice's registers -15.8 to +39.8 ps from the top registers facing them at SS (pass); each slice's latest register 728.8 to 769.8 ps at SS (fails, bar 500) | `top 173d22f` |
| fabric clock, top | 2.5 ns, 75 ps uncertainty | met at placement, +155.0 ps worst on `ahb_hrdata[22]`; met at sign-off in the top's timing above | `full_pass`, 90b67bd; `mended` |
| fit latency, N = 64, one lane | at most 512 (N + 64) + 2,000 = 67,536 cycles | 65,762 cycles (the slice's sign-off bench on the mended RTL); N = 512: 295,138 of 296,912 (release 1.0) | `mended`; `release`, e2c72f2 |
| alignment loop | at most 28 cycles | 28 cycles, also when a slice misses its window and when that correction meets a Gram command (`make check-loop`, `make check-loop-corner` on the RTL of 784cb14: pass) | `mended`, RTL of 784cb14 |
| slice cells | about 28,000 (estimate) | 56,853 logic cells at sign-off; 67,144 placed | `slice 3320afc` |
| top cells of its own | about 14,000 (estimate) | 56,472 placed cells at sign-off, utilization 63.58%; hold buffers 459 and 683 in the ECO's hold rounds, 84 repeaters (top of 4195b1c: 58,625 cells) | `top 173d22f` |
| all placed cells | about 238,000 | 593,624 (8 x 67,144 and the top's 56,472); 490,039 at both levels by sign-off's count | `slice 3320afc`, `top 173d22f` |
| slice utilization | 53% | 53.54% | `slice 3320afc` |
| slice routing | clean, M1 to M6 | 0 router violations, 0 DRC violations (17,956 markers in 13 rules that stock blocks break too, not judged), LVS pass, signals on M2 to M5 | `slice 3320afc` |
| top routing | clean, M1 to M7 | global route overflow 342 (DR-2 asks for none); detailed route 0 violations; the ECO's routes of 1,041 and 1,004 nets 0 (the first in its second session, after a stop on DRT-1231); sign-off: DRC 0 (454,902 markers in 19 stock rules, not judged), routing 0 on 57,500 signal nets, LVS pass | `top 173d22f` |
| channels between slices | at most 10 um | 9.984 to 9.990 um | `mended` |
| flops behind clock gates | at least 90% per level | slice 90.22%, top 91.47% | `mended` |
| SLVT share | at most 32% of cells | slice 3.10%, top 3.45% (own physical checks) | `slice 3320afc`, `top 173d22f` |
| electrical, top | slew at most 320 ps, clock pins 60 ps | 0 pins over in any mode or corner, worst `u_ingress/_3165_/A` 296.0 ps SS (5 pins over, to 389.8 ps, on the ECO of 3926c53); the slice's electrical group passes | `top 173d22f` |
| static IR drop | 2.0% top, 0.4% slice at full load; 3% per rail at 1.25 times full load, slice and top together | slice sign-off 0.273% (estimate, `slice 3320afc`); top sign-off 1.03% VSS, 0.95% VDD (estimates, `top 173d22f`); our check at 1.25 times full load started and stopped unfinished at the landing | release 1.0 in `runs/release.rst` |
| idle and partial-load power | at most 15% and 60% of full load | started on the top of 173d22f and stopped unfinished at the landing; release 1.0: idle 9.4%, partial 54.6% (estimates, pass) | `release` |
| no SRAM enable in idle | none asserted | started on the top of 173d22f and stopped unfinished at the landing; release 1.0: none of 50 asserted (pass) | `release` |
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks (slack, electrical, clocks, power 25.38 mW, IR, DRC, LVS, routing, bench, coverage 98.79% / 96.45%, mutants 90% / 95%, equivalence, RTL comparison, crossings); the slice of abda38f had SIGNOFF FAIL on clock-pin slew (release 1.0: SIGNOFF PASS, 29 checks) | `slice 3320afc`, sign-off on 42c7c09 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks (lock, size, placement, design, structure, equivalence, LVS, crossings, parasitics, electrical, corners, slack, grid, exceptions, clocks, constrained, SDC, power 216.06 mW, bench, RTL comparison, IR drop, coverage 99.04% / 97.90%, macros, gate-level simulation, routing, mutants 90% / 90%, DRC, levels, goals); the ECO of 3926c53 had SIGNOFF OPEN on clocks and electrical (release 1.0: SIGNOFF FAIL, 27 passed) | `top 173d22f`, sign-off on 8c8763c |

## What is closed and what is open

Closed:

- specification (`doc/spec.rst`), interface and register map
  (`doc/interface.rst`), design review with DR-1 to DR-36
  (`doc/design_review.rst`), floorplans (`doc/floorplan.rst`,
  `doc/floorplan_slice.rst`), integration notes (`doc/integration.rst`),
  release note (`doc/release.rst`, release 1.0)
- bit-accurate reference model and generated cases (`model/`,
  `tests/cases/`)
- RTL of both levels, with one fit lane (`rtl/`), and its changes after
  the freeze
- self-checking testbench (`tb/`, 26 runs in `tb/runs.txt`, `make sim`
  in CI) and the clock probe around it (`make sim-clock`: 26 runs pass on
  the RTL of 784cb14); in the slice's sign-off on the mended RTL its bench (4 items,
  through the top's bench), gate-level simulation (2 items), coverage
  (98.79% of lines, 96.45% of branches) and mutants (90%, control 95%)
  pass; at the top, the sign-off's bench (16 items), gate-level simulation
  (24 items), coverage and mutants pass on the mended layout (the same
  five survivors as in CI on 790c25c; sign-off's bench, coverage and
  mutants at the top on the RTL of 784cb14, as CI runs them, pass with
  the same five)
- constraints for `func`, `scan_shift` and `scan_capture` at both levels
- `srs_slice` on the mended RTL: SIGNOFF PASS, 28 checks, on the slice
  built by `make release-build` on 3320afc from committed scripts with
  stamps by input keys (0 router and 0 DRC violations, setup +8.0 ps SS,
  hold +3.2 ps FF, register clock-pin slew 39.1 ps at TT)
- `srs_chest` on the mended RTL of 784cb14: SIGNOFF PASS, 29 checks, in
  its sign-off on 8c8763c of the top built by `make release-build` on
  3320afc with its ECO on 173d22f (0 router and 0 DRC violations, setup
  +1.7 ps SS, hold +3.1 ps FF, slew 296.0 ps at most, register clock-pin
  slew 44.3 ps at TT, the RTL comparison with 9,229 of 9,239 registers
  proved and 10 on random cycles, and the levels check on the slice's
  passing run)
- of our own checks on the mended RTL: on the slice of 3320afc its scan
  flush, flat timing (+8.0 ps setup SS, +3.2 ps hold FF), the four-state
  reset check from its final netlist (from RTL on abda38f, the slice's
  RTL being the same), utilization (53.54%), SLVT share (3.10%), gated
  flops (90.22%) and layers; on the top of 173d22f its scan flush, the
  four-state reset check from its final netlist, physical checks of the
  level (utilization, SLVT share 3.45%, gated flops 91.47%, layers,
  channels 9.984 to 9.990 um), clk_core skew (77.6 ps SS) and the slices'
  clock offsets against the top registers facing them (-15.8 to +39.8 ps
  at SS); on the RTL of 784cb14 the RTL reset check and the alignment
  loops (`check-loop`: 28 cycles against 28; `check-loop-corner`)
- `make signoff` from an empty build folder, taken up with `make
  signoff-resume` or `make release-build` across sessions by the stamps of
  each step's inputs

Open (each with its figure in `signoff/pending` or `runs/release.rst`):

- our own slice clock check: skew 114.6 ps at SS (bar 101.7; 111.6 ps
  before the ECO's clock steps), between the gated trees' registers
  across the slice
- own clock check of the top: insertion 703.3 ps SS (bar 500),
  clk_fabric insertion 580.3 ps SS, each slice's latest register 728.8
  to 769.8 ps at SS; skew passes (77.6 ps SS)
- own flat timing of the top: func hold -17.3 ps at FF (TNS -237.3 ps;
  -19.9 ps on the ECO of 3926c53) at slice 6's `coef_data_q[5]` and nine
  more endpoints of slices 6, 7 and 0 and of `u_corr_sum/near_data`,
  which sign-off's timing on the slice's views passes (its worst hold,
  +3.1 ps at FF, is on an SRAM input); setup
  passes (+1.7 ps SS). Each slice's latest register 714.0 to 754.9 ps at
  SS (bar 500)
- our own power checks on the top of 173d22f (power ratios, no SRAM
  enable in idle, IR drop at 1.25 times full load): started at 2 threads
  after the other own checks and stopped unfinished at the landing, with
  the power bench of the top's netlist still compiling
  (`runs/release.rst`); release 1.0's passed
- sign-off's bench, coverage and mutants run none of the 14 bench runs
  of the mends, since sign-off takes at most 12 runs; short forms folded
  into four of the 12 (1f61b85) made sign-off's C++ build of the bench
  outlast its 60-minute time-out in CI, so the bench went back to the
  earlier one (`runs/bench_survivors.rst`). The top's mutant survivors
  4 (the slice's pair guard) and 100 (the status word's reload) and the
  slice's new survivor 16 stay open. No run starts an occasion while an
  `END` drop is in flight (DR-31) or writes `MAT_ADDR` in the fabric
  cycles after the core reset rises (DR-34)
- global route overflow 342 before the top's detailed route on the
  mended RTL (DR-2 asks for none); the detailed route reached 0 and so
  did the ECO's routes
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
committed. The release run's hand-off was built with `make handoff THREADS=4` in its build folder: 52 files, 767 MB (1 GDS, 1 LEF, 3 Liberty views, 2 netlists, 6 SPEF, 6 SDC, 30 power and drop files, 3 sign-off files with the summary). They hand over release 1.0's top, which was not signed off; `make handoff` has not run on the signed-off layouts of the mended RTL.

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
| `make chest-eco` | the top's ECO on its routed database: on the route's own parasitics, a clock buffer that drives a register clock pin over 58 ps at SS moved to the centre of its loads where that brings its farthest load over 30 um nearer (to its route point where that centre is blocked), repeaters on wires over 280 ps of slew (at the box's free middle, or on the route where the box is a block, and on slice input pins), clock pads for useful skew where a register's launched paths and hold allow, and hold pads to 8 ps (`ECO_HOLD_TARGET` sets another), with a route of the nets they split and, in the first round, of each net that a marker of the detailed route names, which must end at 0 violations; a second such round on the first one's extraction, which also takes out a clock pad above launch registers with setup misses where the registers below it have the room, and pads endpoints fed by a slice to 35 ps more; then cells on failing setup paths and drivers over the slew limits to SLVT; then its final report and GDS, in place of `chest-final`. `CHEST_ECO_FROM=2` starts at the second round |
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
