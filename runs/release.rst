Release run
===========

The release run is ``make signoff THREADS=12`` on a clean clone of
d82d461 with an empty build folder, beside the main checkout so that
sign-off's lock is compared. It rebuilds the slice to its views and the
top to its final layout with both ECO rounds, then runs sign-off and
our own checks at both levels. A first start on a72e871 was stopped
after 1 h 19 min, in the slice's ECO, when the top's RTL changed for the
alignment-control corners (``bench_corners``). Every slice stage up to
then had matched the earlier build.

The run is longer than a working session here. It reached the top's
detailed route in this session, and ``make signoff-resume`` takes it up
again on the same commit and build folder: each build step that ended
left a stamp with the commit's tree.

Slice
-----

The slice's RTL and scripts are those of its signed-off eco layout, and
the rebuild gave the same files at every stage that we compared:

- synthesis: the same netlist as the earlier build, but for the paths
  in its attributes
- global route: the same wire length (472,003 um), CTS slack and
  placement area (8,688.33 um2, +6.33%)
- base route: the same violations in each round (19,732, 3,492, 2,593,
  94, 2, 2, 0) and the same ``6_final.def``
- ECO: the same two registers moved to a nearer leaf, the same route
  (20,387, 3,438, ... 0), 67 cells to SLVT, setup +8.9 ps and hold
  +6.6 ps; ``6_final.def`` and ``6_final.v`` equal those of the
  signed-off eco layout
- views: 184 port registers at a mean of 293.6 ps from the clock pin at
  SS

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - synthesis, floorplan
     - 1.3, 0.9
   * - placement, clock tree, global route
     - 9.0, 5.3, 7.5
   * - detailed route, final report
     - 32.3, 3.8
   * - ECO with its route and timing round
     - 44.1
   * - views, one session a corner
     - 1.8

The slice's sign-off and its own checks ran beside the top's build, at
three threads, with the release's own targets (``make
release-signoff-srs_slice THREADS=3`` and ``release-check-*``), on the
same commit and build folder, and took 2 h 24 min::

   SIGNOFF PASS srs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lock passed against the locked limits, and the record check found every
figure equal to the committed ones.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func, scan_capture
     - +8.9 / +256.3 / +306.1
     - +24.3 / +17.2 / +6.6
   * - scan_shift
     - +5,548.7 / +5,646.0 / +5,695.8
     - +24.3 / +17.2 / +6.6

Power 25.39 mW at TT (16.06 mW of it in the SRAMs' abstract views) and
IR drop 0.239% are estimates. Our own slice checks all passed: SLVT
2.13% and gated flops 90.24% (``phys-slice``), clk_core skew 69.6 ps and
insertion 351.0 ps at SS (50.4 and 223.5 ps at FF), the scan flush, the
slice's flat timing, and the four-state reset check from RTL and from
the final netlist (1,400 cycles, no unknown control value).

Top
---

The top is built for the first time on the RTL of d82d461, which adds
the refused-occasion count and the CORRECT-first arbitration (50
registers).

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - figures
   * - synthesis, floorplan, placement
     - 11.4
     - placement area 6,562.27 um2 (+12.52%) against 6,466.00 (+11.53%)
       on the RTL of 9a41cd6; chains 32 to 36 of 1,636 or 1,637 flops,
       chain 37 of 928
   * - clock tree
     - 15.5
     - slice pins 314.8 to 355.8 ps at SS against their targets of 341.0
       to 360.8 (the slice's lead 293.6 ps); clk_fabric 270 pads on 33
       groups; 9,334 hold buffers on 4,864 endpoints (9,479 on the RTL of
       9a41cd6); setup -19.0 ps, hold +10.0 ps after repair (placement
       estimate)
   * - global route
     - 11.8
     - repair session before repair: setup -81.8 ps (TNS -2,240.2 ps),
       hold -7.9 ps on 31 endpoints; the route that the router follows:
       overflow 235 (222 on M7), setup -63.9 ps, hold +7.1 ps after 144
       pads on 134 endpoints (estimates). DR-2 is still not met.
   * - detailed route
     - 34
     - 15,217, 2,126, 1,389, 35, 6, 6 and 0 violations in rounds 0 to 6
       (33.9 minutes, 18.7 GB peak); 16,581 to 0 in 8 rounds on the RTL of
       9a41cd6
   * - ECO, first round
     - stopped
     - on the route's own extraction: setup -30.6 ps and hold -25.8 ps on
       153 endpoints before the round (-39.1 ps and -25.6 ps on the RTL of
       9a41cd6); stopped in its hold session at the end of the working
       session, so the step left no stamp and runs again whole

Not run yet
-----------

The top's ECO (both rounds, about 2.5 h here), its bump-fed drop, the
top's sign-off and the top's own checks, ``make release-summary``, and
``signoff run --release`` at either level. ``make signoff-resume`` runs
the slice's sign-off and checks again as well. The figures in the README's
table for the top are still those of the afa8e40 layout on the RTL of
9a41cd6.
