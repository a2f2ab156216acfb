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

*The routed top (6_final of the closure pass: route at a88d353, ECO at
254b136, final report at b7d61ff; drawn by `make chest-image
CHEST_IMAGE_STAGE=6_final`): the west arm of six slices and the south arm
of two as abstracts, the 10 um channels with the tap merge's first stages
in front of each slice, the corridor and the hub with the top's logic,
both matrix SRAMs R0 at its east end, and the notch left to the FFT.*

**Status: `srs_slice` has SIGNOFF PASS on its rebuilt eco layout (run at
61ba887). `srs_chest` is redesigned, routed to 0 router violations and
through its whole sign-off (layout: route a88d353, ECO 254b136, final
report b7d61ff): SIGNOFF FAIL, 14 checks pass. Port-register skew now
passes at every corner and setup misses by 56.4 ps on 3 endpoints, but
the clock stage left a copy of a fabric clock gate with no clock on its
CLK pin, which breaks the final netlist's register reads (gatesim, power,
IR, equivalence, structure, crossings and constraints fail on it; the
clock stage now stops on it, its source is not yet found). The first ECO
dropped the router's patches; with that fixed (a71df1e), routing, DRC and
LVS pass on the same route's final database (`runs/closure.rst`,
`signoff/pending`).** The RTL, reference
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
| core clock, top | as above | routed top of `closure` (route a88d353, ECO 254b136, final b7d61ff), sign-off: setup func and scan_capture -56.4 ps SS (3 endpoints, an input), +48.8 ps TT, +105.2 ps FF; hold -6.0 ps SS, -8.2 ps TT, -23.9 ps FF (107 endpoints); scan_shift setup +6,261.7 ps SS. First pass (old design): setup -147.7, hold -94.6 ps SS | `closure`, b7d61ff; `full_pass`, b9df758 |
| top clock distribution | port registers within 50.9 ps of the mean; own check: skew 101.7 ps, insertion 500 ps, slices within 50 ps of the registers facing them | sign-off: port-register skew clk_core 33.8 / 41.5 / 46.5 ps at SS / TT / FF (pass), clock-pin slew 261.5 ps TT on 106 pins (limit 60, fails); own check on 6_final: clk_core skew 81.3 ps SS, 80.0 ps FF (pass), slices -0.6 to +39.1 ps SS, +1.3 to +32.9 ps FF (pass), insertion 693.9 ps SS (fails), 450.4 ps FF | `closure`, b7d61ff |
| fabric clock, top | 2.5 ns, 75 ps uncertainty | met at placement, +155.0 ps worst on `ahb_hrdata[22]` | `full_pass`, 90b67bd |
| fit latency, N = 64, one lane | at most 512 (N + 64) + 2,000 = 67,536 cycles | 65,762 cycles; N = 512: 295,138 of 296,912 | bench `full_load` and `n512`, f38ac5a |
| alignment loop | at most 28 cycles | 25 cycles, 28 when a slice misses its window | `bench_completion` |
| slice cells | about 28,000 (estimate) | 56,838 logic cells at sign-off; 66,833 placed | `full_pass`, 29c61da |
| top cells of its own | about 14,000 (estimate) | 37,230 at synthesis; at the clock stage 9,345 hold buffers and 635 + 257 clock pads (16,755 and 4,672 at d701c19, 18,514 hold buffers in the first pass) | `closure`, 5721609 |
| all placed cells | about 238,000 | 597,944 (8 x 66,833 and the top's 63,280 at the tree) | `full_pass`, 112f48b |
| slice utilization | 53% | 53.41% | `closure`, d5e7b11 |
| slice routing | clean, M1 to M6 | base route 0 violations (2 in the first pass), eco layout 0 router and 0 DRC violations, signals on M2 to M5 | `closure`, d5e7b11 |
| top routing | clean, M1 to M7 | global route overflow 411 (401 on M7, most of it on the slices' M6 strap rows, read as a capacity artefact); detailed route 0 violations after round 15 (42.5 min); on the final database with the router's patches (ECO extraction apart, a71df1e): sign-off routing, DRC (818 of 4,088 windows, no judged marker) and LVS pass (`--only`); before, with the patches lost, 38,909 routing markers and DRC 46,057 judged markers | `closure`, a88d353, b7d61ff |
| channels between slices | at most 10 um | 9.984 to 9.990 um | `full_pass`, d916fa0 |
| flops behind clock gates | at least 90% per level | slice 90.24%, top 92.31% (routed top) | `closure`, d5e7b11 (slice), b7d61ff (top) |
| SLVT share | at most 32% of cells | slice 2.13% (eco layout), top 3.94% (routed top after its ECO) | `closure`, d5e7b11 (slice), b7d61ff (top) |
| static IR drop | 2.0% top, 0.4% slice at full load | sign-off: slice 0.239% (rebuilt eco layout, `closure`), routed top 1.076% VDD, 1.340% VSS (estimates); at 1.25 times full load, top pre-route and slice together 1.50% VDD, 1.48% VSS (estimate) | `full_pass`, 3daec5c (slice), b9df758 (top), 2cbe133 (1.25 times) |
| idle and partial-load power | at most 15% and 60% of full load | before the sleep: idle 26.1%, partial 53.5% of 83.5 mW (estimate); with the sleep, no slice edge in the idle run's idle window, power not measured | `full_pass`, 2cbe133; `closure`, 77c3d66 |
| no SRAM enable in idle | none asserted | none of 50 asserted, slice and top netlists | `full_pass`, 2cbe133 |
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass on the rebuilt eco layout, outline goal included | `closure`, 61ba887 |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL, 14 checks pass; failed gatesim, equiv, structure, crossings, power, ir, constrained (all from the unclocked gate copy); open rtl, macros, routing, drc, lvs, slack, clocks, electrical; on the final database with the router's patches (a71df1e) routing, DRC and LVS pass | `closure`, b7d61ff, a71df1e |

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
- `srs_chest`: routed from committed scripts to 0 router violations, sign-off's routing, DRC and LVS checks passing on the final database
  (matrix SRAMs on the M4 grid, the grid cleared in front of the slices'
  pin edges); port-register skew within 50.9 ps at SS, TT and FF; every
  slice's registers within 50 ps of the top registers facing them at SS
  and FF (own check); setup met at TT and FF; utilization, SLVT share,
  gated flops, layers and channels pass our own check

Open (each with its figure in `signoff/pending` or `runs/`):

- the clock stage leaves a copy of a fabric clock gate
  (`clone_1_u_ahb_regs/_3428_`) with its CLK pin on no net; the routed
  top's AHB address-phase registers behind it have no clock, so every
  gate-level run of the final netlist fails and power, IR, equivalence,
  structure, crossings and constraints fail with it. It is made ahead of the
  repair (tree builder or our trunk and balance scripts, not yet narrowed
  down); `top_clock_pins.tcl` now
  stops the stage on it, so a rebuild of the top stops there until it is
  fixed
- the ECO wrote its database after extraction and dropped the router's
  patches, which gave sign-off's routing and DRC checks their markers;
  fixed in a71df1e: on the same route the final database keeps all
  88,254 patches, and sign-off's routing, DRC and LVS checks pass on it
- top timing: setup -56.4 ps at SS on 3 input endpoints, hold -6.0 /
  -8.2 / -23.9 ps at SS / TT / FF (clock regions up to 87 ps apart at FF);
  clock-pin slew 261.5 ps at TT on 106 pins; 126 pins over the slew limit
  at SS (the clock-gate copies' enable nets get no repair); insertion
  693.9 ps at SS against our own 500 ps
- the RTL comparison on the routed top: 193 registers undecided besides
  the 5 unclocked ones; the slice LEF differs on M6 from the one the top
  was placed with
- idle, partial and full-load power with the sleep, not measured on
  netlists (the final netlist fails its runs); the top's scan flush not
  run on the new top; flat timing fails with 3,025 loaded drivers
  without parasitics still unexplained
- global route overflow 411 before the detailed route (DR-2 asks for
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
| `make chest-cts CHEST_STAGE=do-`, `make chest-grt`, `make chest-route`, `make chest-final CHEST_STAGE=do-` | a top stage on the saved database of the one before |
| `make chest-eco` | the top's ECO on its routed database (cells on failing setup paths to SLVT, no wire changed), then its final report and GDS, in place of `chest-final` |
| `make chest-grt-probe PROBE_STAGE=4_cts PROBE_ADJ=0.25` | one global route of a saved top stage, not written back, for its overflow |
| `signoff run signoff/srs_slice.toml --record`, `signoff run signoff/srs_chest.toml -D slice_variant=eco --record` | each level's whole sign-off, its figures into `runs/signoff.csv` |
| `make chest-cts-trial CTS_TRIAL_NAME=name` | the top's clock stage up to its repair, on the placed database, with the trunk and balance figures and a skew and hold report; not written back |
| `make check-phys-slice`, `make check-scan-flush`, `make check-flat-timing`, `make check-power-ratios`, `make check-ir-125` | the project's own checks (`checks/`) |
| `make signoff` | clears both levels' flow results, rebuilds both to GDS with the slice ECO, runs `signoff run` at each level and every own check, and prints one line a level; hours |
| `make handoff` | copies the hand-off views from the signed-off databases into `build/handoff/`, and fails naming each missing input |

Build output goes to `build/`.
