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

*The routed top (6_final of the closure pass: clock stage f2aca62,
global route 9d21812, drawn by `make chest-image
CHEST_IMAGE_STAGE=6_final`): the west arm of six slices and the south arm
of two as abstracts, the 10 um channels with the tap merge's first stages
in front of each slice, the corridor and the hub with the top's logic,
both matrix SRAMs R0 at its east end, and the notch left to the FFT.*

**Status: `srs_slice` has SIGNOFF PASS on its rebuilt eco layout (run at
61ba887). `srs_chest` is routed again with the clock stage's gate copy
fixed (f2aca62) and repair and hold pads at global route (9d21812), and
went through its whole sign-off: SIGNOFF FAIL, 16 checks pass, DRC and
LVS included. Gate-level simulation, power, IR, equivalence, RTL
comparison, structure, crossings and constraints failed only on their
stale pending rows; with the rows removed, a run of those eight alone
passes all of them (`--only`). Open: setup
-26.3 ps at SS on 4 endpoints, hold -35.1 ps at FF on 124, clock-pin slew
on 6 pins, 53 pins over the slew limit at SS, 3 router markers at the
notch edge, and the slice LEF in the top's database
(`runs/closure.rst`, `signoff/pending`).** The RTL, reference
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
| core clock, top | as above | routed top of `closure` (clock stage f2aca62, global route 9d21812), sign-off: setup func and scan_capture -26.3 ps SS (4 endpoints: `tap_tready`, `scan_in[32]`, two CORDIC paths), +74.7 ps TT, +128.0 ps FF; hold +1.3 ps SS, -11.3 ps TT, -35.1 ps FF (124 endpoints); scan_shift setup +6,274.5 ps SS. Last layout (a88d353): setup -56.4, hold -23.9 ps FF | `closure`, 9d21812 |
| top clock distribution | port registers within 50.9 ps of the mean; own check: skew 101.7 ps, insertion 500 ps, slices within 50 ps of the registers facing them | sign-off: port-register skew clk_core 30.1 / 40.9 / 48.5 ps at SS / TT / FF (pass), clock-pin slew 74.2 ps TT on 6 pins (limit 60, fails; 106 pins at 261.5 ps on the last layout); own check on 6_final: clk_core skew 129.7 ps SS, 111.2 ps FF (fail), insertion 732.8 ps SS (fails), 476.9 ps FF; flat timing: slices -24.4 to +10.3 ps SS, -21.1 to +24.4 ps FF (pass) | `closure`, 9d21812 |
| fabric clock, top | 2.5 ns, 75 ps uncertainty | met at placement, +155.0 ps worst on `ahb_hrdata[22]` | `full_pass`, 90b67bd |
| fit latency, N = 64, one lane | at most 512 (N + 64) + 2,000 = 67,536 cycles | 65,762 cycles; N = 512: 295,138 of 296,912 | bench `full_load` and `n512`, f38ac5a |
| alignment loop | at most 28 cycles | 25 cycles, 28 when a slice misses its window | `bench_completion` |
| slice cells | about 28,000 (estimate) | 56,838 logic cells at sign-off; 66,833 placed | `full_pass`, 29c61da |
| top cells of its own | about 14,000 (estimate) | 37,230 at synthesis; at the clock stage 10,500 hold buffers, then 352 hold pads at global route (9,345 at 5721609, 18,514 hold buffers in the first pass) | `closure`, f2aca62, 9d21812 |
| all placed cells | about 238,000 | 597,944 (8 x 66,833 and the top's 63,280 at the tree) | `full_pass`, 112f48b |
| slice utilization | 53% | 53.41% | `closure`, d5e7b11 |
| slice routing | clean, M1 to M6 | base route 0 violations (2 in the first pass), eco layout 0 router and 0 DRC violations, signals on M2 to M5 | `closure`, d5e7b11 |
| top routing | clean, M1 to M7 | global route overflow 385 (365 on M7, on the slices' M6 strap rows as before, read as a capacity artefact); detailed route 3 violations from round 21 to the router's last, M2 spacing to the notch obstruction next to two repair buffers at its edge; sign-off: routing fails on those 3, DRC and LVS pass | `closure`, 9d21812 |
| channels between slices | at most 10 um | 9.984 to 9.990 um | `full_pass`, d916fa0 |
| flops behind clock gates | at least 90% per level | slice 90.24%, top 92.31% (routed top) | `closure`, d5e7b11 (slice), 9d21812 (top) |
| SLVT share | at most 32% of cells | slice 2.13% (eco layout), top 3.57% (routed top after its ECO) | `closure`, d5e7b11 (slice), 9d21812 (top) |
| static IR drop | 2.0% top, 0.4% slice at full load | sign-off: slice 0.239% (rebuilt eco layout), routed top 0.929% VDD, 1.070% VSS (estimates); at 1.25 times full load, top pre-route and slice together 1.50% VDD, 1.48% VSS (estimate, first pass) | `closure`, 61ba887 (slice), 9d21812 (top); `full_pass`, 2cbe133 (1.25 times) |
| idle and partial-load power | at most 15% and 60% of full load | before the sleep: idle 26.1%, partial 53.5% of 83.5 mW (estimate); with the sleep, no slice edge in the idle run's idle window; sign-off's full-load power on the routed top 216 mW at TT (estimate); ratios on the final netlists not measured | `full_pass`, 2cbe133; `closure`, 77c3d66, 9d21812 |
| no SRAM enable in idle | none asserted | none of 50 asserted, slice and top netlists | `full_pass`, 2cbe133 |
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass on the rebuilt eco layout, outline goal included | `closure`, 61ba887 |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL, 16 checks pass (DRC and LVS included); open macros, slack, clocks, electrical; failed routing (3 markers), and gatesim, equiv, rtl, structure, crossings, constrained, power, ir on their stale pending rows alone, which pass in a run of those eight without the rows | `closure`, 9d21812 |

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
- `srs_chest`: rebuilt from placement with committed scripts and
  through its whole sign-off (layout 9d21812): DRC and LVS pass; the
  final netlist runs every bench workload (gatesim, power 216 mW at TT and
  IR 0.929% / 1.070%, estimates); equivalence, the RTL comparison,
  structure, crossings and constraints pass every item; port-register skew
  within 50.9 ps at SS, TT and FF; every slice's registers within 50 ps of
  the top registers facing them at SS and FF; flat timing reads every net
  with parasitics (stitched SPEF, 9527cc5); utilization, SLVT share,
  gated flops, layers and channels pass our own check

Open (each with its figure in `signoff/pending` or `runs/`):

- top timing: setup -26.3 ps at SS on 4 endpoints (`tap_tready` into a
  clock-gate enable, `scan_in[32]` about 700 um from chain 32's first
  flop, two CORDIC paths); hold -11.3 ps at TT and -35.1 ps at FF on 124
  endpoints between clock regions up to 108 ps apart at FF, which the
  global route's estimate read at +4.0 ps; no hold step runs on the
  routed database
- clock-pin slew 74.2 ps at TT on 6 pins; 53 pins over the slew limit at
  SS; own clock check: clk_core skew 129.7 ps SS (the far registers' own
  drivers, placed before the balance) and insertion 732.8 ps at SS
- 3 router markers at the notch's west edge (repair buffers abut the
  notch obstruction; `top_notch_clear.tcl` leaves no gap)
- the slice LEF in the top's database differs on M6 from the eco views:
  the master comes from the top's synthesis database, so the top needs a
  rebuild from synthesis
- idle and partial-load power ratios not measured on the final netlists;
  the top's scan flush not run on the new top
- global route overflow 385 before the detailed route (DR-2 asks for
  none); read as a capacity artefact over the slices' M6 strap rows,
  not proven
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
| `make chest-cts CHEST_STAGE=do-`, `make chest-grt`, `make chest-route`, `make chest-final CHEST_STAGE=do-` | a top stage on the saved database of the one before; `chest-grt` repairs slew and pads hold on a first global route, then routes again and pads once more with an incremental reroute |
| `make chest-eco` | the top's ECO on its routed database (cells on failing setup paths to SLVT, no wire changed), then its final report and GDS, in place of `chest-final` |
| `make chest-grt-probe PROBE_STAGE=4_cts PROBE_ADJ=0.25` | one global route of a saved top stage, not written back, for its overflow |
| `signoff run signoff/srs_slice.toml --record`, `signoff run signoff/srs_chest.toml -D slice_variant=eco --record` | each level's whole sign-off, its figures into `runs/signoff.csv` |
| `make chest-cts-trial CTS_TRIAL_NAME=name` | the top's clock stage up to its repair, on the placed database, with the trunk and balance figures and a skew and hold report; not written back |
| `make check-phys-slice`, `make check-scan-flush`, `make check-flat-timing`, `make check-power-ratios`, `make check-ir-125` | the project's own checks (`checks/`) |
| `make signoff` | clears both levels' flow results, rebuilds both to GDS with the slice ECO, runs `signoff run` at each level and every own check, and prints one line a level; hours |
| `make handoff` | copies the hand-off views from the signed-off databases into `build/handoff/`, and fails naming each missing input |

Build output goes to `build/`.
