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

*The routed top (6_final of the fourth build: RTL 9a41cd6, floorplan
5781a61, route e105bb1, ECO of afa8e40 in two hold rounds, drawn by
`make chest-image CHEST_IMAGE_STAGE=6_final`): the west arm of six slices and the south arm
of two as abstracts, the 10 um channels with the tap merge's first stages
in front of each slice, the corridor and the hub with the top's logic,
both matrix SRAMs R0 at its east end, and the notch left to the FFT.*

**Status: each level has SIGNOFF PASS on its current layout.
`srs_slice` passes on its eco layout (28 checks, run again on the top
RTL of 9a41cd6). `srs_chest` passes on the fourth build (RTL 9a41cd6,
route e105bb1) with both hold rounds of its ECO (afa8e40): 28 checks,
setup +3.2 ps and hold +4.6 ps at their worst corners, run at fd1aecc.
The design is not signed off as a whole. Two of our own checks fail
on that layout: the top's clock skew and insertion at SS, and flat
timing (two `scan_in` paths into slice scan inputs in func, slice 6's
lead and each slice's insertion at SS). Each stands in
`signoff/pending` with its figure. The top's RTL has changed since
(d82d461, both alignment-control corners fixed, the slice's RTL
unchanged), so that layout is no longer the design's. The release run (`make
signoff` on d82d461, `runs/release.rst`) rebuilt the slice to exactly its
signed-off eco layout, which passes sign-off there (SIGNOFF PASS, 29
checks, lock included) and every own slice check, and the top through a
detailed route with 0 violations; the top's ECO, sign-off and own
checks are still to run (`make signoff-resume`).** The idle and
partial-load power ratios pass on the final netlists, and the top's
scan chains flush on its final netlist. The RTL, reference model and
testbench are complete at full size; sign-off's bench group passes on
the RTL of 9a41cd6. Hand-off views of these layouts are built from
their sign-off runs; release 1.0 has not been made. The top's figures
here come from the layout of afa8e40 and its runs.

## RTL freeze

The RTL of both levels is frozen at f38ac5a (`runs/rtl_freeze.rst`), with
these outlines:

| level | outline | core |
|---|---|---|
| `srs_slice` | 129.60 x 229.50 um | 1.08 to 128.52, 1.08 to 228.42 um |
| `srs_chest` | L in 552.96 x 720.90 um, notch x 281.35 to 552.96, y 341.65 to 720.90 um (295,600 um2) | 1.08 to 551.88, 1.08 to 719.82 um, less the notch |

An RTL change now needs a reason from a report, a review or a failing
test. Five have landed since the freeze, four in 77c3d66 and one in
9a41cd6, each with its reason. In 9a41cd6 the occasion count takes the
last tap's acceptance from a register (`tap_tready` reached its clock
gate in the hub 26.3 ps late at SS). In 77c3d66:
a ready slice with no occasion sleeps at its top gate (idle power 26.1%
of full load against 15%), a stopping slice gets R = 8 edges under reset
(7 before, found by the clock probe), the 32 slice chains leave through
a stage register (`scan_out[31]` -36.5 ps), and constant or duplicate
registers of the alignment control and CORDIC are wires (the RTL
comparison).

## Targets and measured results

Each figure names its record in `runs/` and the commit it was made on.
Timing before routing is from estimated parasitics at SS, so it is an
estimate. Power and IR drop rest on the fakerams' abstract views and are
estimates.

| target | specification | measured | record, commit |
|---|---|---|---|
| core clock, slice | 1.0172 ns at SS, 5% OCV, 30 ps uncertainty | sign-off on the rebuilt eco layout, func and scan_capture: setup +8.9 ps SS, +256.3 ps TT, +306.1 ps FF; hold in every mode +24.3 ps SS, +17.2 ps TT, +6.6 ps FF | `closure`, d5e7b11 (layout), 61ba887 (run) |
| core clock, top | as above | routed top of the fourth build with both hold rounds of the ECO, sign-off: setup func and scan_capture +3.2 ps SS, +92.7 ps TT, +141.9 ps FF; hold in every mode +10.4 ps SS, +6.1 ps TT, +4.6 ps FF; scan_shift setup +6,356.9 ps SS. With the first round only (1cf0878): setup -19.3 ps SS, hold -5.9 ps FF | `closure`, afa8e40 (layout), fd1aecc (run) |
| top clock distribution | port registers within 50.9 ps of the mean; own check: skew 101.7 ps, insertion 500 ps, slices within 50 ps of the registers facing them | sign-off: port-register skew clk_core 18.0 / 25.1 / 38.9 ps at SS / TT / FF, clock-pin slew 58.78 ps at TT (limit 60): pass; own check on 6_final: clk_core skew 148.1 ps SS (fails), 87.8 ps FF (passes), insertion 754.4 ps SS (fails), 459.5 ps FF; every slice within 50 ps of the registers facing it on the view's figures, slice 6 53.6 ps ahead at SS in flat timing | `closure`, afa8e40 |
| fabric clock, top | 2.5 ns, 75 ps uncertainty | met at placement, +155.0 ps worst on `ahb_hrdata[22]` | `full_pass`, 90b67bd |
| fit latency, N = 64, one lane | at most 512 (N + 64) + 2,000 = 67,536 cycles | 65,762 cycles; N = 512: 295,138 of 296,912 | bench `full_load` and `n512`, f38ac5a |
| alignment loop | at most 28 cycles | 25 cycles, 28 when a slice misses its window, also when that correction meets a Gram command (29 before d82d461) | `bench_completion`; `bench_corners`, d82d461 |
| slice cells | about 28,000 (estimate) | 56,838 logic cells at sign-off; 66,833 placed | `full_pass`, 29c61da |
| top cells of its own | about 14,000 (estimate) | 37,187 at synthesis; at the clock stage 9,479 hold buffers, then 434 hold pads at global route, 925 in the ECO's first round and 542 in its second, with 24 clock pads, 13 repeaters and 2 balance pads taken out (10,500 and 352 on 9d21812, 18,514 hold buffers in the first pass) | `closure`, afa8e40 |
| all placed cells | about 238,000 | 597,944 (8 x 66,833 and the top's 63,280 at the tree) | `full_pass`, 112f48b |
| slice utilization | 53% | 53.41% | `closure`, d5e7b11 |
| slice routing | clean, M1 to M6 | base route 0 violations (2 in the first pass), eco layout 0 router and 0 DRC violations, signals on M2 to M5 | `closure`, d5e7b11 |
| top routing | clean, M1 to M7 | global route overflow 279 (272 on M7, the slices' M6 strap rows as before); detailed route 0 violations after round 8 (40 minutes); the ECO's routes of 1,662 and 826 nets 0 after rounds 6 and 4; sign-off: routing, DRC and LVS pass | `closure`, e105bb1, 1cf0878, afa8e40 |
| channels between slices | at most 10 um | 9.984 to 9.990 um | `full_pass`, d916fa0 |
| flops behind clock gates | at least 90% per level | slice 90.24%, top 92.30% (routed top) | `closure`, d5e7b11 (slice), afa8e40 (top) |
| SLVT share | at most 32% of cells | slice 2.13% (eco layout), top 3.54% (routed top after its ECO) | `closure`, d5e7b11 (slice), afa8e40 (top) |
| static IR drop | 2.0% top, 0.4% slice at full load; 3% per rail at 1.25 times full load, slice and top together | sign-off: slice 0.239% (eco layout), routed top 0.917% VDD, 1.033% VSS (estimates); own check at 1.25 times full load on the final grids: top 0.843% / 0.814%, slice 0.311% / 0.324%, together 1.154% VDD, 1.139% VSS (estimates) | `closure`, 61ba887 (slice), afa8e40 (top) |
| idle and partial-load power | at most 15% and 60% of full load | standard cells on the final netlists of both levels: idle 9.6%, partial 54.8% of 86.3 mW (estimate; the slices 1.3% and 50.7%, the top's own cells 97.0% and 98.3% of 7.5 mW); sign-off's full-load power on the routed top 216.2 mW at TT (estimate) | `closure`, afa8e40; `power_ratios`, e105bb1 |
| no SRAM enable in idle | none asserted | none of 50 asserted, final netlists of both levels | `closure`, afa8e40 |
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass on the eco layout, outline goal included, again on the top RTL of 9a41cd6 | `closure`, 61ba887, fc24700 (run) |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass (lock not applicable in the clean worktree where it ran; it passed in a first run from the main checkout on the same layout) | `closure`, afa8e40 (layout), fd1aecc (run) |

## What is closed and what is open

Closed:

- specification (`doc/spec.rst`), interface and register map
  (`doc/interface.rst`), design review with DR-1 to DR-30
  (`doc/design_review.rst`), floorplans (`doc/floorplan.rst`,
  `doc/floorplan_slice.rst`), integration notes (`doc/integration.rst`)
- bit-accurate reference model and generated cases (`model/`,
  `tests/cases/`)
- RTL of both levels, with one fit lane (`rtl/`), and its five changes
  after the freeze
- self-checking testbench of 12 runs, all passing on the RTL of 77c3d66
  (`tb/`), and the clock probe around it (`make sim-clock`, 12 of 12);
  sign-off's bench group (16 items), coverage and mutants pass on the RTL
  of 9a41cd6 at the top; coverage 99.26% of lines and 97.00% of branches
  at the slice, mutants 90%
- constraints for `func`, `scan_shift` and `scan_capture` at both levels
- `srs_slice`: rebuilt from committed scripts with the banks lifted in its
  floorplan, through its ECO, SIGNOFF PASS with 28 checks (run at
  61ba887, and again on the top RTL of 9a41cd6); own checks on that layout pass (utilization, SLVT share,
  gated flops, layers, clock skew and insertion)
- `srs_chest`: rebuilt from synthesis with committed scripts (route of
  e105bb1, ECO of afa8e40 in two hold rounds), SIGNOFF PASS with 28
  checks (run at fd1aecc): setup and hold in every mode at SS, TT and FF,
  clocks (port-register skew and clock-pin slew), electrical, routing (0
  router violations), DRC, LVS, macros, levels, the final netlist on
  every bench workload (gatesim, power 216.2 mW at TT and IR 0.917% /
  1.033%, estimates), equivalence, the RTL comparison, structure,
  crossings and constraints; every slice's registers within 50 ps of
  the top registers facing them on the views' figures (our clock
  check); idle and partial-load power within their bars on the final
  netlists, no SRAM enable in idle, IR drop at 1.25 times full load
  within 3%, and the scan chains flush on the final netlist;
  utilization, SLVT share, gated flops, layers and channels pass our own
  check
- every path from a slice into the top meets its hold in flat timing:
  the ECO pads endpoints fed by a slice to 35 ps more, since the slice's
  views read its clock-to-output late (`doc/integration.rst`)

Open (each with its figure in `signoff/pending` or `runs/`):

- the release run: `make signoff` from an empty build folder takes
  about 8 hours on this machine, more than a working session. Its run on
  d82d461 has built the slice (1 h 46 min, the same layout as the signed-off
  one) and the top through its detailed route (1 h 13 min); the top's ECO,
  sign-off and own checks are still to run with `make signoff-resume`.
  The figures here come from the runs named in each row
- own flat timing: func setup -9.4 ps at SS from `scan_in[25]` into
  slice 6's scan input, 313 ps of it on the slice's own wire from its pin,
  and func hold -5.3 ps at FF from `scan_in[19]` into slice 4's scan
  input (both pass in scan_capture); slice 6's registers 53.6 ps ahead of
  the top registers facing them at SS (bar 50); each slice's latest
  register at 650.8 to 710.8 ps at SS (bar 500). The flat sessions also
  print 7 pins inside the slices over the slew limit (up to 658.6 ps at
  SS): the slice's view leaves out the slice's wire behind its input
  pins, and no check judges them yet
- own clock check: clk_core skew 148.1 ps and insertion 754.4 ps at SS
  (bars 101.7 and 500), set by the slice lead and the estimate errors of
  the trunk
- the top's layout on the RTL of d82d461: the alignment-control corners
  (`make check-loop-corner`, `runs/bench_corners.rst`) pass on the RTL
  (longest loop 28 cycles; an occasion that starts while a received one
  waits for the ready record is counted as overruns), and the top is
  rebuilt on it by the release run
- global route overflow 279 before the detailed route (DR-2 asks for
  none), on the slices' M6 strap rows; the detailed route reached 0.
  The release run's top on the RTL of d82d461 had 235 (222 on M7) and
  also routed to 0 (`release`)
- the design is about 2.5 times its planned size, which the
  specification records and leaves as built

## Hand-off views

`make handoff` writes into `build/handoff/`, from the signed-off
databases and sign-off runs: the merged GDS of the top (`gds/`), the
slice's LEF and its Liberty views at SS, TT and FF (`lef/`, `lib/`), the
final netlists of both levels (`netlist/`), sign-off's SPEF of each level
at SS, TT and FF (`spef/`), each mode's SDC at both levels written as
plain SDC from the final databases (`sdc/`), the power reports of the
three workloads for the top and each slice with the ratio table and the
drop analyses at 1.25 times full load (`power/`), and each level's
sign-off report (`signoff/`). None of it is committed. The views of the
current layouts were built with `make handoff
HANDOFF_SIGNOFF=build/signoff_full` from the runs named above; a release
run's hand-off also carries its summary.

## Using it

The project needs the `signoff` command (installed at `/usr/local/bin`),
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys,
OpenROAD, Verilator, Icarus Verilog and Python 3 with NumPy.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: sign-off's lock, design, bench and mutants groups at both levels, the model's tests, the slice flow to placement with its checks, and early sign-off of both levels |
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
| `make signoff-resume` | takes a stopped `make signoff` up again on the same commit and build folder: build steps stamped with the commit's tree are passed over, the rest and every sign-off and own check run |
| `make handoff HANDOFF_SIGNOFF=dir` | the hand-off views from the sign-off runs in `dir` (one folder a level) instead of the release run's, without its summary |
| `make handoff` | copies the hand-off views from the signed-off databases into `build/handoff/`, and fails naming each missing input |

Build output goes to `build/`.
