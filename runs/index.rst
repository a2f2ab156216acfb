Runs
====

Each row is a run that decided something. Timing is at SS in the flow's
own mode unless a record says otherwise, and figures before routing are
estimates from placement or global-route parasitics. Records are in this
folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
   * - slice first synthesis, two and one lane (``slice_lane_count``)
     - cc21f2a
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 81,650 / 61,114 cells
   * - slice placement without Booth (``slice_booth``)
     - ec269e7
     - placement
     - -71
     - -5,225
     - +26
     - 
     - 
     - 51.9% utilization
   * - slice placement with Booth (``slice_booth``)
     - 3019099
     - placement
     - -58
     - -664
     - +26
     - 
     - 
     - 63,298 cells
   * - slice placed supply pins (``slice_supply_pins``)
     - 133f32a
     - placement
     - 
     - 
     - 
     - 
     - 
     - 13,614 floating pins, then 0
   * - slice clock tree, SRAM clocks on gate leaves (``slice_cts_sram_clock``)
     - 3e551a4
     - clock tree
     - -1.9
     - -3.8
     - +14.6
     - 
     - 
     - 2,966 hold buffers
   * - slice global route (``slice_global_route``)
     - b43a136
     - global route
     - -1.9
     - -3.7
     - +7.0
     - 0
     - 
     - 53.6% utilization
   * - bench on the RTL (``bench_first_rtl``)
     - 133f32a
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs pass
   * - top placement, first (``top_place``)
     - ea03ca5
     - placement
     - -320
     - -30,799
     - -1.9
     - 
     - 
     - 
   * - top placement, third (``top_place``)
     - 93d978a
     - placement
     - -133
     - -13,158
     - -0.6
     - 
     - 
     - 41,457 cells of its own
   * - top placement, fourth (``top_place``)
     - 4a7e1bf
     - placement
     - -143
     - -11,003
     - -1.4
     - 
     - 
     - 42,864 cells of its own
   * - top repair trial on the fourth placement (``top_place``)
     - b663401
     - placement, setup repaired in func
     - -51
     - -51
     - 
     - 
     - 
     - 673 cells swapped to SLVT
   * - slice detailed route (``slice_detailed_route``)
     - b43a136
     - detailed route
     - 
     - 
     - 
     - 0
     - 2 (M4 spacing)
     - 374,736 um of wire
   * - slice first sign-off checks (``slice_first_signoff``)
     - b43a136
     - routed and filled
     - +3.6
     - 
     - +2.7
     - 0
     - 2 (M4 spacing)
     - 8,394.5 um2 of cells
   * - slice physical checks on the final database (``phys_checks``)
     - 0563539
     - routed and filled
     - 
     - 
     - 
     - 
     - 
     - 53.58% utilization, 1.99% SLVT, 90.24% gated
   * - flat timing of the slice alone (``flat_timing``)
     - 0563539
     - routed and filled
     - +3.6
     - 0
     - +2.3
     - 
     - 
     - 
   * - scan flush of both levels (``scan_flush``)
     - c3f3c73
     - slice ECO, top clock tree
     - 
     - 
     - 
     - 
     - 
     - 42 chains of 929 to 1,604 flops pass
   * - top physical checks on the clock tree database (``phys_checks``)
     - 0563539
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 1.86% SLVT, 92.55% gated, clock skew 274 ps (estimate)
   * - bench completion: coverage, DR-13, loop and reset checks (``bench_completion``)
     - d6f5c51
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs pass, lines 99.4% top and 99.2% slice
   * - slice ECO variant, physical checks and flat timing alone (``phys_checks``, ``flat_timing``)
     - dfc72d4
     - routed and filled (ECO)
     - +3.5
     - 0
     - -2.2 (FF, one scan input)
     - 
     - 
     - 53.59% utilization, 1.99% SLVT, 90.24% gated
   * - top placement with the routed slice's views (``top_clock_tree``)
     - 5b2899e
     - placement
     - -166
     - -28,353
     - -2.1 (FF)
     - 
     - 
     - 41,520 cells of its own, 253 SLVT
   * - top clock tree, slice gates at their slices (``top_clock_tree``)
     - 282cb92
     - clock tree
     - -311
     - -39,085
     - +10.0
     - 
     - 
     - 58,918 cells, 15,327 hold buffers
   * - top clock tree, slice gates beside their enables (``top_clock_tree``)
     - e3a258a
     - clock tree, hold repair stopped (RSZ-0060)
     - -330
     - 
     - -172.0
     - 
     - 
     - 23,447 hold buffers
   * - slice ECO on the routed database (``slice_eco``)
     - 7622a1e
     - routed and filled (ECO)
     - +3.5
     - 0
     - -2.2 (FF, one scan link)
     - 
     - 0 at sign-off
     - 67,636 cells, 0 slew misses
   * - top global route on the clock tree database, no repair (``top_clock_tree``)
     - 282cb92
     - global route, stopped by GRT-0116
     - 
     - 
     - 
     - 48
     - 
     - 736,590 um of wire
   * - power of idle and partial load, gate-level activity (``power_ratios``)
     - 2828ed9
     - slice routed, top placed
     - 
     - 
     - 
     - 
     - 
     - idle 25.2%, partial 52.3% of 83.8 mW
   * - IR drop at 1.25 times full load (``ir_125``)
     - 2828ed9
     - slice routed, top placed
     - 
     - 
     - 
     - 
     - 
     - VDD 4.97%, VSS 7.72% (estimate)
   * - slice whole sign-off on the base layout (``slice_signoff_base``)
     - ba1343f
     - sign-off
     - +3.6
     - 0
     - +2.7
     - 
     - 0 DRC, 2 router markers
     - 53.58% utilization
   * - bench survivors: tests for the mutant check's survivors (``bench_survivors``)
     - 9aea03a
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs pass in 27.2 s, 4 of 13 survivors caught
   * - slice full flow at 8 threads and whole sign-off (``full_pass``)
     - 29c61da
     - sign-off
     - +1.4
     - 0
     - +4.4 (FF)
     - 0
     - 0 DRC, 2 router markers
     - 53.47% utilization
   * - top placement, tap receive stage in the corridor (``full_pass``)
     - 90b67bd
     - placement
     - -96.7
     - -2,750
     - 
     - 
     - 
     - 
   * - top clock tree on the routed slice's views (``full_pass``)
     - 112f48b
     - clock tree
     - -223.1
     - -4,529
     - +10.0
     - 47,694 before rip-up
     - 
     - 63,280 top cells, 18,514 hold buffers
   * - power ratios and IR at 1.25 times full load (``full_pass``)
     - 2cbe133
     - tree (top), final (slice)
     - 
     - 
     - 
     - 
     - 
     - idle 26.1%, partial 53.5%, IR 1.50%
   * - top global route, layer adjustment 0.25 and 0.10 (``full_pass``)
     - 9fd1540
     - global route
     - 
     - 
     - 
     - 326 at 0.10; 0.25 unconverged
     - 
     - 
   * - slice ECO on the 8-thread base layout, unfinished (``full_pass``)
     - 9ed61c4
     - ECO detailed route, stopped
     - +1.4
     - 
     - +10.2 (eco's own)
     - 
     - 2,826 markers when stopped
     - 
   * - top physical checks on the tree database (``full_pass``)
     - d916fa0
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - skew 327.7 ps, SLVT 2.01%, gated 92.62%
   * - slice ECO, every net rerouted on M2 to M5, then 88 LVT to SLVT swaps; whole sign-off (``full_pass``)
     - 3daec5c
     - sign-off, eco layout
     - +6.0
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 53.47%
   * - top tree, second placement (``full_pass``)
     - 3daec5c
     - clock tree
     - -133.0
     - -750
     - +10.0
     - 
     - 
     - 20,704 hold buffers
   * - top global route, own stage, 10 iterations (``full_pass``)
     - 3daec5c
     - global route; detailed route stopped (DRT-0255)
     - -135.0
     - -2,900
     - -73.1
     - 679
     - 
     - 
   * - slice whole sign-off, eco layout: SIGNOFF PASS (``full_pass``)
     - f853b59
     - sign-off, eco layout
     - +6.0
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 53.47%
   * - top detailed route, SRAMs moved off the M5 tracks, rounds 0 to 3, 12 threads (``full_pass``)
     - b9df758
     - routed, GDS
     - -147.7 (flow report)
     - -3,601
     - 
     - 679 (global route)
     - 3,849 router violations
     - 64% (flow's design area)
   * - top whole sign-off on the routed top (``full_pass``)
     - b9df758
     - sign-off, routed top
     - -147.7
     - -3,302
     - -94.6 (SS)
     - 
     - 928 markers (818 of 4,088 windows), 92 LVS shorts
     - 213.6 mW full load (estimate)
   * - slice rebuilt with the banks lifted in the floorplan, base route, 8 threads (``closure``)
     - d5e7b11
     - routed, GDS
     - +8.5
     - 0
     - 
     - 
     - 0 router violations
     - 
   * - slice ECO on that base, its route and timing round (``closure``)
     - d5e7b11
     - routed, GDS
     - +8.9
     - 0
     - +6.6
     - 
     - 0 router violations
     - 53.41%
   * - top placed with the new hub, clock pin and tap first stage, probe before rip-up (``closure``)
     - eb19ea7
     - placement
     - 
     - 
     - 
     - 859
     - 
     - 250,352 um2 design area, 63%
   * - top placed on the slice's early views, probe before rip-up (``closure``)
     - eb19ea7
     - placement
     - 
     - 
     - 
     - 48,346 (41,568 on M2), not explained
     - 
     - 
   * - top tree trials 1 to 8 (``top_clock_trunk``)
     - eb19ea7
     - clock tree, not repaired
     - -248.3 (trial 8)
     - 
     - -107.8 (trial 8)
     - 
     - 
     - 3,909 pads (trial 8)
   * - top clock stage with the trunk and balance, then global route (``closure``)
     - eb19ea7
     - global route
     - -225.0
     - -7,965
     - -116.3
     - 2,333 (1,612 on M7)
     - 
     - 16,789 hold buffers, 4,443 pads
   * - the same with the fabric clock balanced (``closure``)
     - d701c19
     - global route
     - -223.1
     - -7,176
     - -87.5
     - 2,170 (1,573 on M7)
     - 
     - 16,755 hold buffers, 4,672 pads
   * - slice sign-off on the rebuilt eco layout (``closure``)
     - 61ba887
     - sign-off
     - +8.9
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 53.41%
   * - top tree trials 9 to 11: region pads, SRAM clock drivers, express feed (``top_clock_trunk``)
     - 5721609
     - tree, before repair
     - -209.7
     - 
     - -103.9
     - 
     - 
     - 1,866 hold misses before repair (6,069 in trial 8)
   * - top clock stage with the three changes, then global route (``closure``)
     - 5721609
     - global route
     - -114.7
     - -2,374
     - -19.6
     - 411 (401 on M7)
     - 
     - 9,345 hold buffers, 635 + 257 pads
   * - top detailed route, matrix SRAMs 2 nm off the M4 grid (``closure``)
     - 5721609
     - detailed route, stopped at round 23
     - 
     - 
     - 
     - 
     - 2,730 router
     - 
   * - top detailed route, SRAMs on the M4 grid (``closure``)
     - f8066ae
     - detailed route, 64 rounds
     - 
     - 
     - 
     - 
     - 6 router
     - 
   * - top detailed route with the slice pin strips, ECO, final report (``closure``)
     - a88d353 (route), 254b136 (ECO), b7d61ff (final)
     - GDS
     - -87.2
     - -272.8
     - -37.9
     - 
     - 0 router
     - 620 cells to SLVT in the ECO
   * - top sign-off on that layout (``closure``)
     - b7d61ff (layout)
     - sign-off, SIGNOFF FAIL, 14 checks pass
     - -56.4
     - -88.1
     - -23.9 (FF)
     - 
     - 46,057 (router's patches lost in the ECO)
     - port-register skew within 50.9 ps at every corner
   * - top ECO with extraction apart, routing, DRC and LVS of its final database (``closure``)
     - a71df1e
     - sign-off ``--only routing,drc,lvs``
     - 
     - 
     - 
     - 
     - 0
     - routing, DRC and LVS pass
   * - top placed again, clock stage with gate copies and far registers on their trees (``closure``)
     - f2aca62
     - clock stage
     - -118.4
     - -150.5
     - +10.0
     - 
     - 
     - 10,500 hold buffers; every CLK pin on a net
   * - top global-route repair with repair_timing -hold, then pads read from path ends (``closure``)
     - f2aca62 (tree)
     - stopped: no move in 15 minutes; then a crash reading path ends after an edit
     - -118.0
     - -2,565.3
     - -17.8
     - 361
     - 
     - hold pads placed by pin slack instead (top_hold_pads.tcl)
   * - top global route with repair and hold pads, detailed route, ECO (``closure``)
     - 9d21812
     - GDS
     - -68.5
     - -68.5
     - -86.8
     - 385
     - 3 router
     - 571 cells to SLVT; figures from the ECO's own session
   * - top sign-off on that layout (``closure``)
     - 9d21812 (layout)
     - sign-off, SIGNOFF FAIL, 16 checks pass
     - -26.3
     - -55.8
     - -35.1 (FF)
     - 
     - 3 router, DRC 0, LVS 0
     - 8 checks fail on their pending rows alone; power 216 mW, IR 0.929% / 1.070% (estimates)
   * - top sign-off of the eight checks with stale pending rows, rows removed (``closure``)
     - 9d21812 (layout)
     - sign-off ``--only``, SIGNOFF PARTIAL, 8 passed
     - 
     - 
     - 
     - 
     - 
     - gatesim, power, ir, equiv, rtl, structure, crossings, constrained pass
   * - top ECO sessions rerun on a copy of the 9d21812 route, nets renamed first (``closure``)
     - e105bb1
     - trial, not written back
     - -17.6
     - -22.4
     - -35.4
     - 
     - 
     - setup read -24.3 before the swaps (the old session -74.7); 387 swaps, 44 slew drivers
   * - top clock arrivals, global route against route, 9d21812 layout (``closure``)
     - 6c0319c
     - probe, 10,371 pins
     - 
     - 
     - 
     - 
     - 
     - trunk stages -20 to +35 ps routed against the global route's estimate
   * - top fourth build from synthesis through CTS, GRT, DR and ECO (``closure``)
     - e105bb1
     - GDS
     - -21.5
     - -22.7
     - -25.5
     - 279
     - 0 router
     - 9,479 hold buffers at the tree, 434 pads at global route, 476 cells to SLVT; ECO session figures
   * - top sign-off on that layout (``closure``)
     - e105bb1 (layout)
     - sign-off, SIGNOFF FAIL, 25 checks pass
     - -21.5
     - -22.7
     - -21.9 (FF)
     - 
     - 0 router, DRC 0, LVS 0
     - open slack, clocks (60.08 ps on 1 pin), electrical (4 pins); levels fails on the slice's stale report
   * - power ratios, SRAM idle, IR at 1.25 times full load on the final netlists (``power_ratios``)
     - e105bb1 (layout)
     - own checks, pass
     - 
     - 
     - 
     - 
     - 
     - idle 9.6%, partial 54.8% of 86.3 mW; IR 1.157% / 1.139% (estimates)
   * - top flat timing with the stitched SPEF (``closure``)
     - e105bb1 (layout)
     - own check, fails
     - -21.5
     - -30.1
     - -29.5 (FF)
     - 
     - 
     - slice 6 51.5 ps ahead of its facing registers at SS; 0 drivers without parasitics
   * - slice sign-off again on the top RTL of 9a41cd6 (``closure``)
     - fc24700 (run), d5e7b11 (layout)
     - sign-off, SIGNOFF PASS, 28 checks
     - +8.9
     - 
     - +6.6 (FF)
     - 
     - 0 router, DRC 0
     - then the top's levels check alone passes
   * - top hold round, first trial run at 4 threads (``closure``)
     - fc24700
     - stopped after its route (0 violations), nothing written
     - 
     - 
     - 
     - 
     - 0 router
     - Tcl parse error: the script was edited on disk while the session read it
   * - top levels check alone after the slice's new sign-off (``closure``)
     - e105bb1 (layout)
     - sign-off ``--only levels``: FAIL with its folder outside build/signoff_full, then PASS inside it
     - 
     - 
     - 
     - 
     - 
     - the first run found no slice run beside its folder
   * - top hold round on the routed database, trial on a copy (``closure``)
     - 7bf424f
     - trial, 6_1_fill_hold, no final report
     - -21.4
     - -22.3
     - -4.9
     - 
     - 0 router
     - 922 pads on 698 endpoints, 1,591 nets routed again; ECO session figures; joins chest-eco at 77e1635
   * - top ECO at a 15 ps hold target, with repeaters and clock pads (``closure``)
     - 75c6116
     - hold round's route stalled, timing session stopped
     - -20.0
     - -20.8
     - +6.0
     - 
     - 851 router
     - 4,823 hold pads; 851 violations from round 11 to 64; database written anyway, so 1cf0878 stops on violations; ECO session figures on illegal wires
   * - top ECO at 8 ps with repeaters and clock pads, e105bb1 route (``closure``)
     - 1cf0878
     - 6_final (route, ECO, final report, GDS)
     - -19.3
     - -19.3
     - -4.8
     - 
     - 0 router
     - 925 hold pads, 24 clock pads, 13 repeaters; 1,662 nets routed again in 43.6 minutes; ECO session figures
   * - top sign-off on that layout (``closure``)
     - 1cf0878 (layout and run)
     - sign-off, SIGNOFF FAIL, 26 checks pass
     - -19.3
     - -19.3
     - -5.9 (FF)
     - 
     - 0 router, DRC 0
     - clocks and electrical fail on their stale pending rows only; open slack (1 setup, 2 hold endpoints)
   * - top electrical and clocks alone, rows removed (``closure``)
     - 1cf0878 (layout)
     - sign-off ``--only electrical,clocks``: both pass
     - 
     - 
     - 
     - 
     - 
     - clock-pin slew 58.78 ps at TT (limit 60); worst data slew 315.3 ps (limit 320)
   * - top ECO at a 12 ps hold target beside it (``closure``)
     - 1cf0878
     - stopped for memory in its second route attempt
     - 
     - 
     - 
     - 
     - 402 router after round 1
     - 2,255 hold pads; DRT-1231 on a scan-enable pin, then killed by the kernel (19.3 GB); no result
   * - own checks on the 1cf0878 layout (``closure``)
     - 1cf0878
     - phys, flat timing, scan flush, power ratios, SRAM idle, IR at 1.25x
     - -19.3 (flat)
     - 
     - -15.1 (flat, FF)
     - 
     - 
     - clock skew 147.7 ps and insertion 754.4 ps at SS fail; slice 6 51.7 ps ahead at SS; scan flush, power ratios, SRAM idle, IR pass
   * - top ECO, second hold round on the 1cf0878 round (``closure``)
     - afa8e40
     - 6_final (second round, extraction, timing round, final report, GDS)
     - +5.7
     - 0.0
     - +4.1
     - 0 (its global route)
     - 0 router
     - 2 balance pads out, 542 hold pads on 287 endpoints (261 fed by a slice); 826 nets routed again in 34.1 minutes; ECO session figures
   * - top sign-off on that layout (``closure``)
     - afa8e40 (layout), fd1aecc (run)
     - sign-off, SIGNOFF PASS, 28 checks pass
     - +3.2
     - 
     - +4.6 (FF)
     - 
     - 0 router, DRC 0
     - lock not applicable in the worktree where it ran; a first run from the main checkout passed lock and failed only on the stale slack row
   * - own checks on the afa8e40 layout (``closure``)
     - afa8e40
     - phys, flat timing, scan flush
     - -9.4 (flat)
     - 
     - -5.3 (flat, FF)
     - 
     - 
     - clock skew 148.1 ps and insertion 754.4 ps at SS fail; flat misses on two scan_in paths into slice scan inputs in func; slice 6 53.6 ps ahead at SS; scan flush passes
   * - alignment control corners (``bench_corners``)
     - cd34f2f (RTL 9a41cd6)
     - bench runs under the loop probe
     - 
     - 
     - 
     - 
     - 
     - loop 29 cycles against 28 when a correction meets GRAM after a missed window; a start while an occasion waits for the ready record is dropped with no flag
   * - alignment control corners fixed (``bench_corners``)
     - d82d461 (top RTL)
     - bench runs under the loop probe
     - 
     - 
     - 
     - 
     - 
     - check-loop-corner PASS: longest loop 28 cycles (25 x 213, 28 x 77); the refused occasion counted as 4,864 overruns; the top's layout not rebuilt on this RTL
   * - release run, first part (``release``)
     - d82d461
     - slice to its views (the same layout as before), top through its detailed route
     - -63.9 (top GR, estimate); -30.6 (top routed, before the ECO)
     - 
     - +7.1 (top GR); -25.8 (top routed, before the ECO)
     - 235
     - 0 router (top route)
     - slice eco layout equal to the signed-off one (6_final.def and 6_final.v), SIGNOFF PASS with 29 checks and every own slice check passing; top ECO stopped in its first round at the end of the session
   * - release run, top ECO on d82d461 (``release``)
     - d82d461
     - first ECO hold round's route, stopped
     - -30.6 (before the round)
     - 
     - -25.8 (before the round)
     - 
     - 983 router markers held from round 3 to 64 after the in-session retry
     - DRT-1231 on u_ingress/gate_iq[242]/SE; no result
   * - release run, the top's first sign-off (``release``)
     - e2c72f2
     - sign-off of the release top, levels without the slice's run
     - -5.8
     - -5.8
     - +3.7 (FF)
     - 
     - 0 router, 0 DRC, LVS pass
     - SIGNOFF FAIL: slack, electrical, levels (no slice run under build/signoff; power 12.85 mW without the slices); led to d65a8b4 and a second run
   * - release run, release 1.0 (``release``)
     - e2c72f2
     - both levels routed, ECO, sign-off and own checks
     - slice +8.9; top -5.8 (sign-off, one endpoint)
     - top -5.8
     - slice +6.6, top +3.7 (FF)
     - 235 (top GR)
     - 0 router, 0 DRC, LVS pass at both levels
     - slice SIGNOFF PASS (29); top not signed off: slack, electrical (one slew pin)
   * - bench runs of the four mends (``occasion_records``)
     - d82d461, 790c25c
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 14 new runs fail on d82d461, all 26 pass on 790c25c; CI 9 of 9
   * - release run on the mended RTL, slice (``release``)
     - abda38f (stamps carried to 08343d1)
     - slice routed, ECO, views
     - +6.8 (ECO session)
     - 0
     - +2.9 (ECO session)
     - 
     - base route 0, ECO route 0
     - sign-off started on 08343d1, not ended at the landing
   * - release run on the mended RTL, top (``release``)
     - 08343d1
     - global route done, detailed route running at the landing
     - -38.8 (GR estimate, before repair)
     - -2,354
     - -18.1 (GR estimate, before pads)
     - 348 (324 on M7)
     - 
     - 9,535 hold buffers at the clock stage (9,334 in release 1.0)
   * - CI on the mended RTL with five new runs in sign-off's list (``occasion_records``)
     - 761cd4b
     - sign-off's design check at the top
     - 
     - 
     - 
     - 
     - 
     - FAIL: bench/runs 17 runs (at most 12); led to 790c25c, which keeps sign-off's 12
   * - bench folds and survivors on the mended RTL (``bench_survivors``)
     - 4195b1c (RTL)
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - sign-off's 12 runs pass in 36.8 s, 26 of 26 in 110.9 s; folds fail on d82d461; mutant 4 caught, 100 not
   * - CI with the folded bench (``bench_survivors``)
     - fb2cf81
     - sign-off's bench, coverage and mutants at both levels
     - 
     - 
     - 
     - 
     - 
     - ERROR: C++ build of the bench not ended in 60 minutes; the bench went back to 4195b1c's
   * - release run on the mended RTL, top ECO (``release``)
     - 4195b1c
     - ECO, final report
     - +5.3
     - 0
     - +2.8
     - 348 (GR, before route)
     - ECO routes 0, 0
     - 73,488 instances, 251,890 um2; one slew pin
   * - slice sign-off on the mended RTL (``release``)
     - 470f3e9 (slice of abda38f)
     - sign-off
     - +6.8
     - 0
     - +2.9 (FF)
     - 
     - 0
     - SIGNOFF FAIL: clocks, clock-pin slew 73.8 ps TT on 6 pins
   * - top sign-off on the mended RTL (``release``)
     - 6055fa3 (top of 4195b1c)
     - sign-off, not ended at the landing
     - +5.3
     - 0
     - +3.4 (FF)
     - 
     - 
     - rtl fails (12 registers unmatched), electrical open (1 pin), DRC and levels not ended
   * - slice ECO with clock steps, release build (``release``)
     - 3320afc
     - ECO, views
     - +8.0
     - 0
     - +3.2
     - 
     - ECO route 0
     - 15,512 um2 (54%); every register clock pin within 16.4 um of its buffer
   * - slice sign-off on the mended RTL (``release``)
     - 42c7c09 (slice of 3320afc)
     - sign-off
     - +8.0
     - 0
     - +3.2 (FF)
     - 
     - 0
     - SIGNOFF PASS, 28 checks; clock-pin slew 39.1 ps TT
   * - top on the RTL of 784cb14, release build (``release``)
     - 3320afc
     - ECO first round, stopped at the landing
     - -18.4 (route)
     - 
     - -28.9 (route)
     - 342 (GR, before route)
     - route 0
     - 
   * - top ECO on the build of 3320afc, release build (``release``)
     - 3926c53
     - ECO, final
     - +1.7
     - 0
     - +2.9
     - 
     - ECO routes 0
     - 251,702 um2 (64%)
   * - top sign-off on the mended RTL (``release``)
     - 93bb72b (top of 3320afc, ECO on 3926c53)
     - sign-off
     - +1.7
     - 0
     - +3.1 (FF)
     - 
     - 0
     - SIGNOFF OPEN, 27 passed; open: clocks (3 clock pins, 103.3 ps TT), electrical (5 pins, 389.8 ps SS)
   * - top ECO with clock moves and route repeaters, release build (``release``)
     - 9101727
     - ECO second round, stopped at the landing
     - -18.4 (route, before)
     - 
     - +2.0 (route, before round 2)
     - 
     - first round's route 0
     - 83 repeaters, 1 clock buffer moved; 2 limited pins and 1 slice pin over 280 ps left after round 1
   * - top ECO with clock moves to the loads' centre, release build (``release``)
     - 173d22f
     - ECO, final
     - +1.7
     - 0
     - +2.9
     - 
     - ECO routes 0
     - 251,717 um2 (64%); 1 clock buffer moved, 84 repeaters; 0 pins over either slew limit
   * - top sign-off on the mended RTL (``release``)
     - 8c8763c (top of 3320afc, ECO on 173d22f)
     - sign-off
     - +1.7
     - 0
     - +3.1 (FF)
     - 
     - 0
     - SIGNOFF PASS, 29 checks; slew 296.0 ps SS, clock-pin slew 44.3 ps TT
