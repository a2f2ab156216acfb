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

![Top after global route](doc/images/srs_chest.png)

*The top after its clock stage and global route (5_1_grt of d701c19,
drawn by `make chest-image CHEST_IMAGE_STAGE=5_1_grt`, not detail-routed):
the west arm of six slices and the south arm of two as abstracts, the
10 um channels with the tap merge's first stages in front of each slice,
the corridor and the hub with the top's logic, both matrix SRAMs R0 at its
east end, and the notch left to the FFT.*

**Status: `srs_slice` rebuilt from the committed scripts with its
sub-band banks lifted in the floorplan, through its ECO and the whole
sign-off again (see below). `srs_chest` redesigned after the first full
pass and not routed since: the RTL changes for idle power, scan output and
the RTL comparison, the matrix SRAMs' floorplan and a scripted clock
distribution are in, judged through placement, the clock stage and global
route (`runs/closure.rst`, `runs/top_clock_trunk.rst`). The top's sign-off
figures below are still those of the first full pass's routed top
(layout of b9df758), whose design has since changed.** The RTL, reference
model and testbench are complete at full size, and all 12 bench runs pass
on the RTL of 77c3d66. The misses are listed in `signoff/pending`.

## RTL freeze

The RTL of both levels is frozen at f38ac5a (`runs/rtl_freeze.rst`), with
these outlines:

| level | outline | core |
|---|---|---|
| `srs_slice` | 129.60 x 229.50 um | 1.08 to 128.52, 1.08 to 228.42 um |
| `srs_chest` | L in 552.96 x 720.90 um, notch x 281.35 to 552.96, y 341.65 to 720.90 um (295,600 um2) | 1.08 to 551.88, 1.08 to 719.82 um, less the notch |

An RTL change now needs a reason from a report, a review or a failing
test. Four have landed since the freeze, each in 77c3d66 with its reason:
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
| core clock, top | as above | first pass's routed top (old design): setup -147.7 ps SS, hold -94.6 ps SS; redesigned top at global route (estimate): setup -223.1 ps, hold -87.5 ps | `full_pass`, b9df758; `closure`, d701c19 |
| top clock distribution | port registers within 50.9 ps of the mean; own check: skew 101.7 ps, insertion 500 ps, slices within 50 ps of the registers facing them | scripted trunk at global route (estimate): slices -13.1 to +21.6 ps SS, -12.4 to +46.4 ps FF; clk_core skew 121.3 ps SS, 144.6 ps FF; insertion 848.3 ps SS; fabric skew 181.1 ps | `closure`, `top_clock_trunk`, d701c19 |
| fabric clock, top | 2.5 ns, 75 ps uncertainty | met at placement, +155.0 ps worst on `ahb_hrdata[22]` | `full_pass`, 90b67bd |
| fit latency, N = 64, one lane | at most 512 (N + 64) + 2,000 = 67,536 cycles | 65,762 cycles; N = 512: 295,138 of 296,912 | bench `full_load` and `n512`, f38ac5a |
| alignment loop | at most 28 cycles | 25 cycles, 28 when a slice misses its window | `bench_completion` |
| slice cells | about 28,000 (estimate) | 56,838 logic cells at sign-off; 66,833 placed | `full_pass`, 29c61da |
| top cells of its own | about 14,000 (estimate) | 37,240 at synthesis of the changed RTL; at the clock stage 16,755 hold buffers and 4,672 clock pads on top (18,514 hold buffers in the first pass) | `closure`, d701c19 |
| all placed cells | about 238,000 | 597,944 (8 x 66,833 and the top's 63,280 at the tree) | `full_pass`, 112f48b |
| slice utilization | 53% | 53.41% | `closure`, d5e7b11 |
| slice routing | clean, M1 to M6 | base route 0 violations (2 in the first pass), eco layout 0 router and 0 DRC violations, signals on M2 to M5 | `closure`, d5e7b11 |
| top routing | clean, M1 to M7 | redesigned top: probe before rip-up 859 at placement, global route 2,170 (1,573 on M7 beside the notch margin); not detailed-routed. First pass: 679, then 3,849 router violations, 92 LVS shorts | `closure`, d701c19; `full_pass`, b9df758 |
| channels between slices | at most 10 um | 9.984 to 9.990 um | `full_pass`, d916fa0 |
| flops behind clock gates | at least 90% per level | slice 90.24%, top 92.31% (global route) | `closure`, d5e7b11 (slice), d701c19 (top) |
| SLVT share | at most 32% of cells | slice 2.13% (eco layout), top 3.19% (global route) | `closure`, d5e7b11 (slice), d701c19 (top) |
| static IR drop | 2.0% top, 0.4% slice at full load | sign-off: slice 0.239% (rebuilt eco layout, `closure`), routed top 1.076% VDD, 1.340% VSS (estimates); at 1.25 times full load, top pre-route and slice together 1.50% VDD, 1.48% VSS (estimate) | `full_pass`, 3daec5c (slice), b9df758 (top), 2cbe133 (1.25 times) |
| idle and partial-load power | at most 15% and 60% of full load | before the sleep: idle 26.1%, partial 53.5% of 83.5 mW (estimate); with the sleep, no slice edge in the idle run's idle window, power not measured | `full_pass`, 2cbe133; `closure`, 77c3d66 |
| no SRAM enable in idle | none asserted | none of 50 asserted, slice and top netlists | `full_pass`, 2cbe133 |
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass on the rebuilt eco layout, outline goal included | `closure`, 61ba887 |
| sign-off, top | SIGNOFF PASS | not run on the redesigned top; first pass's routed top SIGNOFF FAIL, 19 checks pass; slack, clocks and routing open; drc (928 markers), lvs (92 shorts), electrical, macros, rtl, structure and crossings fail (the last two pass since on their new entries, `--only`) | `full_pass`, b9df758 |

## What is closed and what is open

Closed:

- specification (`doc/spec.rst`), interface and register map
  (`doc/interface.rst`), design review with DR-1 to DR-30
  (`doc/design_review.rst`), floorplans (`doc/floorplan.rst`,
  `doc/floorplan_slice.rst`), integration notes (`doc/integration.rst`)
- bit-accurate reference model and generated cases (`model/`,
  `tests/cases/`)
- RTL of both levels, with one fit lane (`rtl/`), and its four changes
  after the freeze
- self-checking testbench of 12 runs, all passing on the RTL of 77c3d66
  (`tb/`), and the clock probe around it (`make sim-clock`, 12 of 12);
  coverage 99.26% of lines and 97.00% of branches at the slice, mutants
  90%; at the top, design, bench, coverage and mutants pass in sign-off's
  own groups
- constraints for `func`, `scan_shift` and `scan_capture` at both levels
- `srs_slice`: rebuilt from committed scripts with the banks lifted in its
  floorplan, through its ECO, SIGNOFF PASS with 28 checks (run at
  61ba887); own checks on that layout pass (utilization, SLVT share,
  gated flops, layers, clock skew and insertion)
- `srs_chest`: the RTL comparison of the synthesized top shows no
  register differing (run on its own, not yet on a routed top)

Open (each with its figure in `signoff/pending` or `runs/`):

- `srs_chest` is not routed since its redesign. Its clock stage and
  global route run on committed scripts (d701c19), with the slices where
  their lead puts them; the clk_core skew (121.3 ps) and insertion
  (848.3 ps) fail our own check, because the trunk's far taps arrive
  at about 270 ps and the slices need a 294 ps lead
- top global route overflow 2,170, mostly M7 over the slices beside the
  notch margin: a bus plan for M6 and M7 over the slices is next
- top timing at global route: setup -223.1 ps (the correlation sum's pair
  stage), hold -87.5 ps after 16,755 hold buffers
- the top's whole sign-off, its detailed route, DRC, LVS and ECO, not run
  since the first pass (figures in the table are that layout's)
- idle, partial and full-load power with the sleep, not measured on
  netlists; flat timing and the scan flush of the top, not run on the
  new top
- a weakness found by reasoning and not yet tested: the alignment loop
  can take 29 cycles when a correction meets a Gram command and a slice
  also misses its window (limit 28), and an occasion that starts while a
  received occasion waits for the ready record is dropped without a
  flag (`srs_align_ctrl.v`)
- the design is about 2.5 times its planned size, which the
  specification records and leaves as built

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
| `make chest-cts CHEST_STAGE=do-`, `make chest-grt`, `make chest-route`, `make chest-final CHEST_STAGE=do-` | a top stage on the saved database of the one before |
| `make chest-eco` | the top's ECO on its routed database (cells on failing setup paths to SLVT, no wire changed), then its final report and GDS, in place of `chest-final` |
| `make chest-grt-probe PROBE_STAGE=4_cts PROBE_ADJ=0.25` | one global route of a saved top stage, not written back, for its overflow |
| `signoff run signoff/srs_slice.toml --record`, `signoff run signoff/srs_chest.toml -D slice_variant=eco --record` | each level's whole sign-off, its figures into `runs/signoff.csv` |
| `make chest-cts-trial CTS_TRIAL_NAME=name` | the top's clock stage up to its repair, on the placed database, with the trunk and balance figures and a skew and hold report; not written back |
| `make check-phys-slice`, `make check-scan-flush`, `make check-flat-timing`, `make check-power-ratios`, `make check-ir-125` | the project's own checks (`checks/`) |
| `make signoff` | clears both levels' flow results, rebuilds both to GDS with the slice ECO, runs `signoff run` at each level and every own check, and prints one line a level; hours |
| `make handoff` | copies the hand-off views from the signed-off databases into `build/handoff/`, and fails naming each missing input |

Build output goes to `build/`.
