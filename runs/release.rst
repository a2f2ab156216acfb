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

ECO on d82d461: the route's retry
---------------------------------

``make release-build THREADS=12`` took the run up again on d82d461 and
passed over every stamped step. The ECO's first hold round gave 708 cells (17
repeaters, 21 clock pads, and 670 hold buffers on 452 endpoints) and
1,182 nets to route again. The detailed route stopped 4.5 minutes into its
round 0 on a pin that no new cell touches::

   [ERROR DRT-1231] Pin u_ingress/gate_iq\[242\]$_DFFE_PP_/SE does not have access point

The script removed the wire of that pin's net (``net20645``, a branch of
``scan_en``) and routed again in the same session, as the slice's ECO
had done (``slice_eco``). That second attempt read 2,871, 1,087, 1,073
and then 983 violations in every round from round 3 to round 46, each
round taking a few seconds: it had taken over the stopped attempt's
marker list, as in the slice's ECO, and could not clear it. The route
check of the script stops a route that ends above 0, so the step failed
(``rc=2``) at round 64 and wrote nothing.

The fix, in e2c72f2, changes only the top ECO's scripts and the release
targets:

- each hold round's route runs in a session of its own
  (``top_eco_route.tcl``) on a database that the hold round writes with
  its pads legalized and the split nets' wires removed. A route that
  stops on DRT-1231 names the pin's net; the hold round removes that
  net's wire too and starts a new session, up to three in all
- release stamps hold a key of each step's inputs in place of the
  commit's tree (``flow/release_key.sh``): the content of every file that
  the build reads, less text and records, and less the top ECO's scripts
  for the steps ahead of ``chest-eco``, with the targets of the steps up
  to it. ``make release-restamp RESTAMP_FROM=d82d461`` gave each stamp of
  d82d461 its key, and every step up to ``chest-route`` has the same key
  on e2c72f2, since the two commits differ only in ``flow/release.mk``,
  ``flow/release_key.sh``, ``top_eco_hold.tcl`` and ``top_eco_route.tcl``

The release commit is e2c72f2. The slice's sign-off and every own check
ran again on it, beside the top's ECO.

ECO on e2c72f2
--------------

``make release-build THREADS=12`` on e2c72f2, after the restamp, passed
over every step up to ``chest-route`` and ran ``chest-eco`` (75 minutes)
and ``chest-bumps``. Each figure below is from the ECO's own sessions on
the route's own extraction at SS (hold at FF).

.. list-table::
   :header-rows: 1

   * - session
     - figures
   * - first hold round
     - before: setup -30.6 ps, hold -25.8 ps on 153 endpoints; 17
       repeaters, 21 clock pads for useful skew (13 registers left), 670
       hold buffers on 452 endpoints, 1,182 nets split or added. Route
       session 1 stopped on DRT-1231 at the same pin as on d82d461; session
       2, without the wire of ``net20645``, routed to 0 violations in 4
       rounds (1,875, 116, 82, 0; 23 minutes, 19.4 GB peak)
   * - second hold round
     - before: setup -30.2 ps, hold +4.4 ps; 1 clock pad taken out
       (``clk_pad_426``), 1 repeater, 1 clock pad, 92 hold buffers on 66
       endpoints (43 fed by a slice), 158 nets; routed to 0 in one session
       (509, 19, 12, 0; 22 minutes, 18.5 GB)
   * - timing round
     - before: setup -30.1 ps (TNS -65.8 ps), hold +6.8 ps; 129 cells to
       SLVT in its first round and none in its second; 3 slew drivers and
       1 clock-pin driver to SLVT; after: setup -5.1 ps on one endpoint,
       hold +4.4 ps, one pin over the slew limit
   * - final report
     - 72,205 cells (fill and taps not counted: 143,903 fill cells,
       14,853 taps), 9,148 registers, design area 251,776 um2 with the
       slices and SRAMs, setup -5.14 ps, hold +4.44 ps, one slew
       violation

Two misses are left, both at the west arm's tap output:

- setup -5.1 ps at SS from the input port ``tap_tready`` to
  ``u_align_ctrl/merge_active`` in the hub (and -18.3 ps to
  ``u_reg_mirror/occasion_done_q`` before the swaps). The tap merge's
  ``merge_done`` is ``pop & head_end``, so the stream's ready goes
  through the tap merge at the west edge and a 62 ps wire into the hub
  in the same cycle. The capture register's clock arrives 98 ps before
  that of the register that sets the port's input delay, and its hold
  slack at FF (21.1 ps) left room for one clock pad where three were
  needed, so the ECO left it to the swaps. A probe session on
  ``5_4_eco_hold`` with its extraction read the path (not written back).
- slew 375.4 ps against 320 ps at ``u_tap_merge/place18666/A``: the
  repeater pass of both hold rounds found no free site in the box
  between driver and loads (net ``u_tap_merge/net18666``), and after the
  timing round's SLVT swaps of 3 slew drivers this pin stayed over.

Sign-off and own checks on e2c72f2
----------------------------------

Beside the ECO, ``make release-signoff-srs_slice THREADS=3`` ran the
slice's sign-off again on e2c72f2 (2 h 29 min)::

   SIGNOFF PASS srs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the run on d82d461 and the committed record (setup
+8.9 ps SS, hold +6.6 ps FF, power 25.39 mW, IR 0.239%). Then every own
check of both levels ran at two or three threads (``make
release-check-*``); the results are in the release note.

The top's sign-off, ``make release-signoff-srs_chest THREADS=10
SIGNOFF_ARGS=--record``, ran twice. The first run (85 minutes) ended::

   SIGNOFF FAIL srs_chest (not signed off): 26 passed; failed: slack, electrical, levels

Its levels check looks for the slice's own run under
``build/signoff/srs_slice``, the slice's [[macro]] naming no report,
while the release targets of e2c72f2 write that run under
``build/signoff_release``. Without it the top's power left out the
slices (12.85 mW, against 216.2 mW on the afa8e40 layout). A link
``build/signoff/srs_slice`` to the release's slice run, made by hand in
the release's build folder, gave ``--only levels`` a PASS, and the whole
sign-off ran again on it. d65a8b4, after the release commit, names that
run in the slice's [[macro]] (``report``, with the folder in
``slice_run``) and the release targets pass it. The second run:

::

   SIGNOFF FAIL srs_chest (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

in 98 minutes, with the lock passed against the locked limits and the
levels check passed on the slice's run. ``--record`` wrote its 25
figures to ``runs/signoff.csv`` (setup -5.808 ps, hold +3.733 ps, power
215.95 mW, 10,390 excepted of 61,300 timed endpoints; 10,198 of 61,003
on the afa8e40 layout).

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func, scan_capture
     - -5.8 / +82.2 / +130.5
     - +8.3 / +8.5 / +3.7
   * - scan_shift
     - +6,457.5 / +6,552.4 / +6,607.6
     - +8.3 / +8.5 / +3.7

- slack: the one setup miss at SS is ``tap_tready`` to
  ``u_align_ctrl/merge_active``, 1 of 20,228 endpoints
- electrical: one pin over the slew limit in each mode and corner,
  ``u_tap_merge/place18666/A`` at 375.4 / 346.4 / 330.6 ps
- clocks: port-register skew of clk_core 39.4 / 37.0 / 44.6 ps (at most
  50.9), clk_fabric 88.9 / 78.0 / 73.3 ps (at most 125), clock-pin slew
  52.06 ps at TT (at most 60)
- routing 0 router violations, DRC 0 violations (450,193 markers in 19
  rules that stock blocks break too; 818 of 4,088 windows drawn), LVS
  pass
- power 215.95 mW at TT, each slice counted with the 25.39 mW of its own
  run; IR 1.114% VDD and 1.349% VSS at full load against 2%, both at
  ``clk_pad_270`` (estimates)
- bench 16 items, gate-level simulation 24, coverage 99.35% of lines
  and 98.17% of branches, mutants 93.3% (control 90%), equivalence, RTL
  comparison, structure, crossings, constraints and exceptions pass

Own checks of the top: ``phys-chest`` and ``flat-timing`` fail (figures
in the pending list and the release note), the other eight pass.
``make release-summary``::

   srs_slice: SIGNOFF PASS srs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own checks: phys-slice pass, scan-flush-slice pass, flat-timing-slice pass, reset-x-slice pass, reset-x-slice-netlist pass
   srs_chest: SIGNOFF FAIL srs_chest (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record; own checks: phys-chest FAIL, scan-flush-chest pass, flat-timing FAIL, reset-x-chest pass, reset-x-chest-netlist pass, loop pass, loop-corner pass, power-ratios pass, sram-idle pass, ir-125 pass

``signoff run signoff/srs_slice.toml -D layout=eco --release --out
build/signoff_release/srs_slice_release -j 4`` ran beside the top's
second sign-off run (2 h 14 min)::

   SIGNOFF PASS srs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``release`` true in its report and no check left out. ``signoff run --release`` does not
apply to the top, which has open items. ``make handoff THREADS=4`` wrote
the release's hand-off views (52 files, 767 MB, not committed).

Times on this machine: ``chest-eco`` 75 minutes at 12 threads, the
slice's sign-off 2 h 29 min at 3 threads, the top's 85 and 98 minutes at
10 threads, ``check-power-ratios`` about two hours at 2 threads.

Release run on the mended RTL
-----------------------------

The RTL changed in d63cf02 and 761cd4b (``runs/occasion_records.rst``),
so both levels are built again. ``make release-build THREADS=12`` ran in
a clean clone of abda38f with an empty build folder, beside bench builds
and a CI run. The slice went to its views in 2 h 15 min (session
figures, before sign-off):

.. list-table::
   :header-rows: 1

   * - step
     - release 1.0 (e2c72f2)
     - this run (abda38f)
   * - slice global route, wire length
     - 472,003 um
     - 473,788 um
   * - slice detailed route, violations by iteration
     - 19,732 ... 0
     - 20,078, 3,450, 2,916, 93, 12, 8, 8, 6, 0 (36 min 53 s, 23.6 GB)
   * - ECO before its pads, setup / hold
     - 
     - +8.3 / +3.7 ps
   * - ECO hold pads, then its route
     - 
     - 40 pads, hold +10.1 ps; route 19,867 ... 138, 4, 0
   * - ECO timing round
     - 67 SLVT swaps, +8.9 / +6.6 ps
     - 46 SLVT swaps, setup +3.5 to +6.8 ps, hold +2.9 ps

The slice's RTL is the same from abda38f to 08343d1, and the files that
its steps read differ only in ``scripts/ci.sh``, which no step reads.
08343d1 leaves that file and the top's own files out of the slice's step
keys (``flow/release_key.sh``). Each slice stamp was then given its new
key after the key on abda38f and on 08343d1 came out equal for every
step, and ``make release-build THREADS=12`` on 08343d1 passed over the
nine slice steps and started the top at ``chest-place``. The slice's
sign-off (``make release-signoff-srs_slice THREADS=3
SIGNOFF_ARGS=--record``) was started in a second clone of 08343d1 on the
same build folder, so that ``--record`` leaves the build clone clean for
its stamps.

The top on 08343d1, to the landing:

.. list-table::
   :header-rows: 1

   * - step
     - release 1.0 (e2c72f2)
     - this run (08343d1)
   * - clock stage, hold buffers
     - 9,334
     - 9,535 (16 min 42 s)
   * - global route, overflow
     - 235 (222 on M7)
     - 348 (324 on M7, 14 on M6)
   * - global route, before its repair (estimates)
     - setup -63.9 ps, hold +7.1 ps after pads
     - setup -38.8 ps, TNS -2,354 ps, hold -18.1 ps on 82 endpoints
   * - global route, hold pads
     - 330 + 144
     - 390 on 315 endpoints, then 178 on 166
   * - detailed route, violations by iteration
     - 15,217, 2,126, 1,389, 35, 6, 6, 0
     - 16,499, 2,482, 1,423, 13, 2, 2, then 1 to the last iteration (42 min 22 s, 18.7 GB)

.. image:: ../doc/images/srs_chest_route_08343d1.png

The routed top of this run before its ECO (5_route of 08343d1, drawn
with the display settings of ``flow/scripts/slice_image.tcl`` at 0.84 um
a pixel in place of its 0.23, on the release clone's database): the
slices as abstracts, the channels and corridor, and the hub with both
matrix SRAMs.

The one violation left is an M2 spacing at (281.327, 435.114) um between
``u_corr_sum/_02735_`` and the obstruction of the notch edge (x 281.35 um).
The route step ends at the router's last iteration and wrote its stamp,
so ``chest-eco`` started on it. The ECO's own routes touch only the nets
that it splits, so the marker stays unless a later step moves that net,
and sign-off's routing check will count it.

At the landing the slice's sign-off had passed lock, placement, size,
structure, grid, design, LVS, crossings, equivalence, coverage and bench
(4 of 4, 84 min), and ``chest-eco`` was in its first round. Both were
stopped with the session, so neither level has a sign-off verdict on the
new RTL. ``make signoff-resume`` on a commit with the same build inputs
takes the run up at ``chest-eco`` where the build folder is kept, and
rebuilds from the start where it is not.

The top's ECO and both sign-offs on the mended RTL
--------------------------------------------------

4195b1c lets the ECO's first hold round remove the wire of every net that
a marker of ``5_route_drc.rpt`` names, so that its own route lays that
net anew, and stop where a marker names no net or the report is missing
(seen to stop on a report with a marker of obstructions alone). ``make
release-build THREADS=8`` on 4195b1c passed over every step up to
``chest-route`` by its stamp and ran ``chest-eco`` and ``chest-bumps``
in 1 h 44 min, beside the slice's sign-off. Each figure below is from
the ECO's own sessions on the route's extraction at SS (hold at FF).

.. list-table::
   :header-rows: 1

   * - session
     - figures
   * - first hold round
     - before: setup -38.5 ps, hold -35.2 ps on 274 endpoints; 9
       repeaters, 29 clock pads on 26 registers, 1,210 hold buffers on
       849 endpoints, 2,048 nets split or added, and the wire of
       ``u_corr_sum/_02735_`` removed for the route's one marker. Route
       session 1 stopped on DRT-1231 at
       ``u_ahb_regs/matrix_hold_word[31]/SE``; session 2, without the wire
       of ``net20472``, routed to 0 (2,333, 197, 158, 0)
   * - second hold round
     - before: setup -24.4 ps, hold -2.6 ps on 2 endpoints; 4 clock pads
       taken out above launch registers, 1 repeater, 1 clock pad, 636 hold
       buffers on 397 endpoints (298 fed by a slice), 1,033 nets; routed to
       0 in one session (2,304, 140, 110, 0)
   * - timing round
     - before: setup -24.2 ps (TNS -60.5 ps), hold +2.8 ps; 116 cells to
       SLVT in one round, 3 slew drivers to SLVT; after: setup +5.3 ps,
       hold +2.8 ps, one pin over the slew limit
   * - final report
     - 73,488 instances (10 of them the slices and SRAMs; fill 142,518 and
       taps 14,853 besides), design area 251,890 um2 (64%), setup +5.34 ps,
       hold +2.76 ps, one slew violation: ``u_tap_merge/place18464/A``
       398.8 ps against 320 ps

The misses before the timing round were no longer at ``tap_tready``:
on ``5_route`` the worst paths ran from ``u_corr_sum/operand_bits`` to
``u_corr_sum/pair_low`` (-38.5 ps), whose registers stand 90 um south
of their logic by the notch's west edge, launched at 693.5 ps and
captured at 572.1 ps of clock insertion. The clock pads of the hold
rounds and the swaps closed them. The slew pin is the same kind as
release 1.0's: a 181 um path from the channel between slices 1 and 3
down the corridor, whose box between driver and load is slice 3, so
neither hold round found a free site for a repeater.

The picture of this layout stood in the README until that of the build
on 3320afc replaced it (section "The top's ECO and sign-off on the build
of 3320afc").

The slice's sign-off (``make release-signoff-srs_slice THREADS=6
SIGNOFF_ARGS=--record``, in a second clone of 470f3e9 on the same build
folder, whose slice inputs equal those of 4195b1c) took 2 h 45 min beside
the ECO::

   SIGNOFF FAIL srs_slice (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (e2c72f2)
     - this run
   * - setup SS / TT / FF, func
     - +8.9 / +256.3 / +306.1 ps
     - +6.8 / +213.0 / +268.7 ps
   * - hold SS / TT / FF
     - +24.3 / +17.2 / +6.6 ps
     - +15.3 / +13.9 / +2.9 ps
   * - register clock-pin slew at TT (at most 60 ps)
     - pass
     - **73.8 ps** at ``adj_data_q[24]/CLK``, 6 of 4,907 pins over
   * - port-register skew SS
     - 
     - 31.3 ps (at most 50.9)
   * - power, IR drop
     - 25.39 mW, 0.239%
     - 25.38 mW, 0.249% VDD / 0.273% VSS (estimates)
   * - coverage, mutants
     - 99.26% / 97.00%, 90%
     - 98.79% / 96.45%, 90% (control 95%)
   * - DRC, routing, LVS
     - pass
     - 0 violations (17,827 markers in 13 stock rules), 0 router
       violations, LVS pass

The six pins over the limit hang on one tree leaf,
``clkbuf_2_1_0__0565_`` (BUFx12, 9 loads: ``adj_data_q[17]`` to ``[27]``,
78.4 ps at SS). A probe session on the final database read 75.7 ps with
its SLVT twin and 72.5 ps with an SLVT BUFx16f in its place, so the wire
and not the driver sets the slew: the leaf needs a second buffer nearer
its far registers, in the slice's clock stage or its ECO. The slice's
ECO has no clock-pin step (the top's timing round has one), and
the tree of the new RTL is a new one. Mending it rebuilds the slice
from its clock stage and the top after it. The slice's new mutant
survivor 16 (``srs_slice_seq.v:270``, ``ready_pairs[1]`` stuck at 0 in
``ready_pairs[0] <= push_pair``) sits in logic that d63cf02 touched.

Own slice checks on the same build (``make release-check-*
THREADS=2``): scan flush, flat timing (func setup +6.8 ps SS, hold +2.9
ps FF), the four-state reset check from RTL and from the final netlist
pass. ``phys-slice`` fails on the clock: clk_core skew 111.6 ps at SS
(bar 101.7; 63.0 ps at FF), insertion 384.2 ps; utilization 53.53%,
SLVT 3.03%, gated flops 90.22% and layers pass.

The top's sign-off (``make release-signoff-srs_chest THREADS=8
SIGNOFF_ARGS=--record`` in the build clone, on 6055fa3, whose build
inputs equal 4195b1c's) started at 02:00 after the slice's had ended. A
first start on fb2cf81 was stopped after ten minutes, when that commit's
bench proved too slow to build (``runs/bench_survivors.rst``). Its
groups to the landing (about 2 h 50 min in, beside the own checks and
two CI runs), with the pending list of 6055fa3:

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, size, placement, design, structure, crossings, grid,
       equiv, parasitics, corners, lvs, exceptions, constrained, sdc
     - pass
   * - slack
     - every timing item passes; the group fails only on the two pending
       rows of release 1.0's setup miss, under which nothing fails now
       (the rows are gone from ``signoff/pending`` since)
   * - electrical
     - open: one pin over the slew limit in every mode,
       ``u_tap_merge/place18464/A`` 398.8 / 375.2 / 362.5 ps at SS / TT /
       FF (pending row)
   * - clocks
     - pass, 24 of 24
   * - power, bench, coverage, mutants, macros, routing, IR drop, gatesim
     - pass (bench 16 of 16, gate-level simulation 24 of 24, mutants
       with the five survivors of CI on 790c25c; IR drop
       0.92% VDD and 1.03% VSS in the tool's own reports, estimates)
   * - rtl
     - **fail**: 12 of 9,239 registers' next states differ from the RTL:
       ``u_align_ctrl.rec_set[0]`` to ``[7]``, whose partners
       ``window_kept[0]`` to ``[6]`` are among the 53 registers found only
       in the RTL, and ``u_corr_sum.pair_low[42]``, ``[43]``,
       ``pair_high[42]``, ``[43]``; 184 CORDIC registers and
       ``u_reg_mirror.drops[1]`` are undecided

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - +5.3 / +112.7 / +171.0
     - +7.3 / +7.1 / +3.4
   * - scan_capture
     - +5.3 / +112.7 / +169.1
     - +7.3 / +7.1 / +3.4
   * - scan_shift
     - +6,550.4 / +6,607.9 / +6,638.9
     - +7.3 / +7.1 / +3.4

Slack figures are the worst slack of each corner's ``setup.rpt`` and
``hold.rpt`` in sign-off's own timing folder. Release 1.0's miss
(-5.8 ps from ``tap_tready`` to ``u_align_ctrl/merge_active``) does not
show on this layout, and that path was not among the misses of its ECO
sessions (the worst on ``5_route`` ran inside the correlation sum and
the CORDIC). Why it is faster here was not analysed. The RTL fix (a
registered ``merge_done``) was not made.

DRC and levels were still running at the landing, so the top
has no verdict on the mended RTL. The RTL comparison fails on its own:
synthesis of the mended alignment control no longer keeps
``rec_set`` and ``window_kept`` as separate registers of their own
names (d63cf02 loads ``rec_set`` from ``window_kept`` at the window's
close), and the two top bits of the correlation sum's pair registers
are no longer paired. Release 1.0 passed this group after its constant
and duplicate registers were made wires in the RTL. Whether these are
merged duplicates or recoded state was not analysed. The mend is to keep
the registers' names in the RTL or to list them under ``[[retimed]]``
with a proof, then a new build. Its levels
check reads the slice's run, which failed, so the top cannot pass until
the slice's clock leaf is mended and both levels are signed off again.

Own checks of the top on the same build (``make release-check-*
THREADS=2`` or 3): scan flush, the four-state reset check from RTL and
from the final netlist, ``check-loop`` (28 cycles against 28) and
``check-loop-corner`` pass. ``phys-chest`` fails on the clock tree only
(clk_core skew 102.0 ps SS and 103.6 ps FF against 101.7, insertion
721.5 ps SS, clk_fabric insertion 647.4 ps SS, each slice's latest
register 722.5 to 745.3 ps at SS); utilization, SLVT 2.97%, gated flops
91.47%, layers, channels 9.984 to 9.990 um and the slices' offsets
against the top registers facing them (-6.2 to +31.2 ps at SS) pass.
``flat-timing`` fails on hold: -33.0 ps at FF from
``u_coef_broadcast/slice_coef_data[222]`` into slice 6's
``coef_data_q[30]`` (ten endpoints of slices 6 and 7), which the
slice's view passes, and -1.1 ps at SS on ``scan_out_stage[17]/SI``;
its setup passes (+5.3 ps SS, +165.6 ps FF). The ECO's extra hold margin for
slice views (35 ps more in its second round) applies to top endpoints
that a slice feeds, while these endpoints sit inside a slice and are fed
by the top.
The power checks (``power-ratios``, ``sram-idle``, ``ir-125``) lost
their slice build once to signal 9 while memory was short beside
the sign-offs, were started again at two threads after the bench went
back to 4195b1c's, and were still running at the landing.

Slice clock steps and the build on the mended RTL
-------------------------------------------------

Three changes answer the two misses above. 784cb14 keeps one register
per name in the correlation sum: ``window_kept`` is now ``kept_set``
itself (the same load and value, which synthesis had merged into
``kept_set``), and the operand stage holds 42 bits a slice with the sign
bit extended at the adders (bit 42 was always equal to bit 41, and
synthesis had merged the two). The logic is unchanged. ``make sim``
(26 runs, 98.2 s) and ``make sim-clock`` (26 runs) pass on it, and the
top's synthesis in the build below keeps ``kept_set`` (8),
``operand_bits`` (336) and ``rec_set`` (8) under their RTL names.
ddf6af1 and 3320afc give the slice's ECO two clock steps after its
far-sink step (``doc/floorplan_slice.rst``, "ECO on the routed slice"):
a register still over 40 um from its clock buffer moves to the nearest
buffer on the same parent net within 40 um, and a buffer that still has
a register over 40 um away gets a twin on that parent net at the centre
of its far registers. 5fcb8a4 leaves the slice ECO's own scripts out of
the keys of the steps ahead of ``slice-eco`` and ``signoff/pending`` out
of every key, and lets ``make release-restamp`` take stamps written
under an earlier key script. ``make release-restamp
RESTAMP_FROM=6055fa3`` in the build clone then gave ``slice-synth`` to
``slice-final`` their keys on 5fcb8a4, whose inputs to those steps are
the same, and ``make release-build THREADS=8`` started at ``slice-eco``.

A first start on 5fcb8a4, with the same-parent moves alone, routed the
slice's ECO to 0 violations, and a probe session on its final database
read 64.4 ps of slew at ``u_pass/angle0_held[5]/CLK`` at SS on the
flow's extraction (58.9 ps at TT; sign-off read 73.8 ps at TT where the
same probe had read 78.4 ps at SS). Its buffer,
``clkbuf_2_3_0_u_pass/_1548_``, and its sibling on the same parent,
``clkbuf_2_2_0_u_pass/_1548_``, stood at one place in the middle of a
66 um column of their 33 registers. That build and the slice's sign-off
on it were stopped, a few minutes into the sign-off and in the top's
placement, for 3320afc.

The slice's ECO on 3320afc (``make release-build THREADS=8``, about
1 h 3 min to its views):

.. list-table::
   :header-rows: 1

   * - session
     - figures
   * - clock steps
     - 0 registers to a nearer main leaf; 7 to a buffer of the same
       parent (``adj_data_q[17]`` to ``[26]`` 63 to 86 um from
       ``clkbuf_2_1_0__0565_``, now 10 to 26 um from their buffer, and
       ``u_pass/step[11]``); 6 buffers split, each register then within
       16.4 um of its buffer; ``clkbuf_2_2_0__0565_``, left without
       loads, removed
   * - repair and hold
     - before: setup +8.3 ps, hold +3.7 ps; after: +8.3 ps, +10.1 ps;
       72 new or resized cells
   * - route of every signal net, M2 to M5
     - 19,457, 3,522, 2,832, 113, 1, 0 (46 min 45 s, 23.4 GB)
   * - timing round on the route's extraction
     - before: setup -4.6 ps (TNS -8.8 ps), hold +3.2 ps; 92 cells to
       SLVT; after: setup +8.0 ps, hold +3.2 ps
   * - final report
     - design area 15,512 um2 (54%)

A probe session on the final database read every register clock pin
at or under 43.9 ps of slew at SS on the flow's extraction (worst
``u_rotator/terms_sample[20]/CLK``; 78.4 ps before). The SRAMs' clock
pins read up to 117.6 ps; sign-off's limit counts register clock pins.

The slice's sign-off (``make release-signoff-srs_slice THREADS=6
SIGNOFF_ARGS=--record``, in a second clone of 42c7c09 on the same build
folder, whose slice inputs equal those of 3320afc) took 2 h 33 min
beside the top's build::

   SIGNOFF PASS srs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - the slice on abda38f (470f3e9)
     - this run (3320afc)
   * - setup SS / TT / FF, func
     - +6.8 / +213.0 / +268.7 ps
     - +8.0 / +227.8 / +280.3 ps
   * - setup SS / TT / FF, scan_shift
     - +5,497.7 / +5,602.7 / +5,658.4 ps
     - +5,518.3 / +5,617.5 / +5,670.0 ps
   * - hold SS / TT / FF, every mode
     - +15.3 / +13.9 / +2.9 ps
     - +21.0 / +14.0 / +3.2 ps
   * - register clock-pin slew (at most 60 ps at TT)
     - **73.8 ps**, 6 of 4,907 pins over
     - 39.1 ps
   * - port-register skew
     - 31.3 ps
     - 28.8 ps (at most 50.9)
   * - power, IR drop
     - 25.38 mW, 0.273%
     - 25.38 mW, 0.273% (estimates: the fakerams' views)
   * - coverage, mutants
     - 98.79% / 96.45%, 90% (control 95%)
     - 98.79% / 96.45%, 90% (control 95%)
   * - DRC, routing, LVS
     - 0 violations, pass
     - 0 violations (17,956 markers in 13 stock rules, not judged), 0
       router violations, LVS pass
   * - cells
     - 56,853 logic, 67,117 placed
     - 56,853 logic, 67,144 placed, utilization 53.54%

The mutant group drew survivors 2 (``srs_fit_lane.v:124``,
``operand_antenna_q``), 16 (``srs_slice_seq.v:270``, ``ready_pairs``),
31 (``srs_correlator.v:72``, ``z_antenna[1]`` inverted) and 104
(control, ``srs_slice_seq.v:102``, ``u_engine.wide`` stuck at 0), the
same four as the run on 470f3e9 on the same slice RTL. Figures in
``runs/signoff.csv``.

Own slice checks on the same build (``make release-check-* THREADS=2``):
scan flush (1,427 shift cycles), flat timing (func setup +8.0 ps SS,
hold +19.5 ps SS and +3.2 ps FF) and the four-state reset check from the
final netlist pass. ``phys-slice``: utilization 53.54%, SLVT 3.10%,
gated flops 90.22% and layers pass; the clock fails at SS as before the clock steps: skew
114.6 ps (bar 101.7; 111.6 ps before), insertion 274.8 to 389.3 ps
(passes); at FF skew 64.0 ps and insertion 232.9 ps pass. The spread is
between the gated trees' registers across the slice, which the ECO's
steps do not balance.

The top on 3320afc, to the landing (each figure from the flow's own
sessions):

.. list-table::
   :header-rows: 1

   * - step
     - the top on 08343d1
     - this run
   * - clock stage
     - 16 min 42 s
     - 14 min (08:58 to 09:12)
   * - global route, overflow
     - 348 (324 on M7)
     - 342
   * - global route, before its repair (estimates)
     - setup -38.8 ps, hold -18.1 ps on 82 endpoints
     - setup -60.3 ps (TNS -1,919.8 ps), hold -7.7 ps on 11 endpoints;
       worst after the repair at ``u_cordic/stage_y[155]`` (-61.4 ps)
       and ``tap_tvalid`` (-15.6 ps, output budget)
   * - detailed route
     - 1 marker left after its last iteration
     - 0 violations (45 min 39 s)
   * - ECO, first hold round
     - before: setup -38.5 ps, hold -35.2 ps on 274 endpoints
     - before: setup -18.4 ps, hold -28.9 ps on 69 endpoints; 482 pads,
       891 nets; route session 1 stopped on DRT-1231 at
       ``u_tap_merge/push_entry[106]``, session 2 at
       ``u_corr_sum/hub_data[191]``; session 3, the last the script
       allows, had passed its first iteration (1,468 violations) at the
       landing

The ECO was stopped with the session, in its first round. Its stamps up
to ``chest-route`` are written, so ``make release-build THREADS=8`` on a
commit with the same build inputs takes the top up at ``chest-eco``
where the build folder is kept. The top's sign-off follows it.

The top's ECO and sign-off on the build of 3320afc
--------------------------------------------------

3926c53 lets each ECO hold round route in up to six sessions on DRT-1231
(three before; each stop names a new pin). ``make release-build
THREADS=12`` in the build clone on 3926c53 passed over every step up to
``chest-route`` by its stamp and ran ``chest-eco`` and ``chest-bumps``
from 13:37 to 15:51 (2 h 14 min). Each figure below is from the ECO's
own sessions on the route's extraction at SS (hold at FF).

.. list-table::
   :header-rows: 1

   * - session
     - figures
   * - first hold round
     - before: setup -18.4 ps, hold -28.9 ps on 69 endpoints; 11
       repeaters (18 nets left with no free point in the box between
       driver and loads), 16 clock pads on 15 clock pins, 455 hold buffers
       on 408 endpoints; 482 pads, 891 nets split or added. Route session
       1 stopped on DRT-1231 at ``u_tap_merge/assembly[10]/D`` (net
       ``u_tap_merge/push_entry[106]``), session 2 at
       ``u_corr_sum/beat_buffer[695]/D`` (``u_corr_sum/hub_data[191]``),
       both in their third iteration, as in the run stopped at the last
       landing at 8 threads; session 3 routed to 0 (1,468, 100, 85, 0;
       24 min)
   * - second hold round
     - before: setup -18.4 ps, hold +2.3 ps; 1 clock pad taken out above
       launch registers (``clk_pad_415``), 0 repeaters (18 nets left as
       above), 633 hold buffers on 321 endpoints (258 fed by a slice,
       target 43 ps there); 943 nets; routed to 0 in one session (1,973,
       196, 183, 15, 3, 3, 0; 27 min 53 s)
   * - timing round
     - before: setup -18.4 ps (TNS -56.5 ps), hold +2.9 ps; 246 cells to
       SLVT in four rounds; 10 slew drivers to SLVT, 5 pins over the
       limit after; 1 driver of register clock pins over 58 ps at SS,
       with no SLVT twin; after: setup +1.7 ps, hold +2.9 ps
   * - final report
     - design area 251,702 um2 (64%)

Probe sessions on the final database with the flow's extraction
(scratch scripts, one corner a session) read the five slew pins that
sign-off then found, and three clk_fabric register clock pins over 60
ps: ``u_reg_mirror/u_core_reset_sync/second``, ``clear_mask[25]`` (111.5
ps SS, 103.3 ps TT) and ``u_core_reset_sync/first`` (81.4 ps SS, 70.7
ps TT), all on ``net20812`` of ``max_length20819``, a BUFx6f SLVT that
the global route's repair had left beside its parent
``clkbuf_3_0_0_clk_fabric_regs`` at (278.6, 221.7) um, 109.7 um from its
three registers. The same probe read the slices' own input pins, which
carry no slew limit in their views, up to 570.5 ps at SS
(``g_slice[3].u_slice/tap_pull``), 47 of them over 300 ps.

.. image:: ../doc/images/srs_chest.png

The routed top after its ECO (6_final of the build on 3320afc, ECO on
3926c53, drawn by ``flow/scripts/slice_image.tcl`` and reduced as in
``make chest-image``).

The top's sign-off (``make release-signoff-srs_chest THREADS=12
SIGNOFF_ARGS=--record``, in a second clone of 93bb72b on the same build
folder, whose top inputs equal those of 3926c53, with the slice's passing
run of 42c7c09 for its levels check) took 2 h 28 min::

   SIGNOFF OPEN srs_chest (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - the top of 4195b1c (sign-off on 6055fa3)
     - this run (3320afc, ECO on 3926c53)
   * - setup SS / TT / FF, func
     - +5.3 / +112.7 / +171.0 ps
     - +1.7 / +126.6 / +186.4 ps
   * - setup SS / TT / FF, scan_shift
     - +6,550.4 / +6,607.9 / +6,638.9 ps
     - +6,541.2 / +6,649.2 / +6,697.5 ps
   * - hold SS / TT / FF, every mode
     - +7.3 / +7.1 / +3.4 ps
     - +7.1 / +8.5 / +3.1 ps
   * - RTL comparison
     - **fail**, 12 registers without a partner
     - pass: 9,236 of 9,239 registers' next states proved, 3 on 20,000
       random cycles, 165 of 165 outputs
   * - electrical (slew at most 320 ps)
     - open, 1 pin (398.8 ps SS)
     - **open**, 5 pins at SS (worst ``wire20810/A`` 389.8 ps), 2 at TT
       and FF (377.1 and 371.6 ps)
   * - clocks
     - 24 of 24 pass
     - **open**, 21 of 24: register clock-pin slew 103.3 ps at TT on 3 of
       9,181 pins in each mode; port skew 36.3 ps (clk_core, at most
       50.9) and 62.8 ps (clk_fabric) at SS
   * - power, IR drop (estimates: the fakerams' views)
     - pass (not recorded: the run did not end)
     - 216.06 mW (208.6 mW of it the SRAMs and slices); 1.03% VSS,
       0.95% VDD
   * - bench, gate-level simulation
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
   * - coverage, mutants
     - pass
     - 99.04% / 97.90%; 90% (control 90%), survivors 4, 5, 13, 99, 100
   * - DRC, routing, LVS
     - not ended; pass; pass
     - 0 violations (454,871 markers in 19 stock rules, not judged; the
       deck ran on 818 of 4,088 windows), 0 router violations on 57,372
       signal nets, LVS pass
   * - levels
     - not ended
     - pass (the slice's run says PASS)
   * - cells
     - 58,625 placed
     - 56,344 placed, utilization 63.58%; 490,039 at both levels

The two open groups are the probe's pins, each in its row of
``signoff/pending``. Every other group passed, among them the RTL
comparison that 784cb14 answers and the levels check. Figures in
``runs/signoff.csv``.

Own checks on the same layout (``make release-check-* THREADS=2`` in the
build clone, beside the sign-off):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``phys-chest``
     - fails on insertion only: utilization, SLVT 3.48%, gated flops
       91.47%, layers, channels 9.984 to 9.990 um and slices pass;
       clk_core skew 72.9 ps SS and 71.4 ps FF pass (bar 101.7; 102.0 and
       103.6 ps on the top of 4195b1c); insertion 700.2 ps clk_core and
       580.7 ps clk_fabric at SS (bar 500), the slices' latest registers
       729.7 to 769.8 ps at SS, and g_slice[0]'s 504.6 ps at FF
   * - ``flat-timing``
     - fails on func hold at FF: -19.9 ps (TNS -206.5 ps; -33.0 ps
       before) at ``g_slice[6]``'s ``coef_data_q[5]``, on coef_data_q of
       slices 6 and 7, ``read_word_quad0[98]/SI`` of slices 4 and 0
       (-9.3 ps) and ``u_corr_sum/near_data[241]`` (-7.5 ps); func setup
       +1.7 ps SS and +180.9 ps FF, hold +6.4 ps SS, scan_shift and
       scan_capture pass; insertion fails as above
   * - ``scan-flush-chest``
     - pass (26 min)
   * - ``reset-x-chest-netlist``
     - pass
   * - ``power-ratios``
     - stopped in its bench build, with ``sram-idle`` and ``ir-125`` not
       started: the machine's memory ran down to 2 GB with the sign-off,
       the ECO build below and the power bench's C++ build together, and
       the sign-off had the right of way
   * - ``reset-x-chest``, ``loop``, ``loop-corner`` (after the sign-off,
       ``THREADS=4``)
     - pass: the four-state reset check from RTL; the longest alignment
       loop 28 cycles against 28 (31 min), and 28 in the corner runs

92573c9 and 9101727 answer both open groups in the ECO's hold rounds
(``flow/scripts/top_eco_route_points.tcl``): a buffer that drives a
register clock pin over 58 ps at SS, and stands more than 30 um from its
loads, moves to the point of its output net's route guides whose
Manhattan distances to its parent and to its loads are nearest equal;
after the box-based repeaters, each net with a limited pin over 280 ps
whose box has no free point, and each net into a slice input pin over
280 ps, gets a BUFx6f at that point of its own route. A probe on this
layout's final database moved ``max_length20819`` from (279.1, 221.8) to
(307.3, 248.8) um and placed 71 repeaters, all legalized (at most 5.7 um
of displacement). A first trial with the route step ahead of slew_pads
showed slew_pads putting 22 more repeaters on nets the step had split,
since the session's parasitics are still the extraction's; 9101727 runs
it after slew_pads and passes over nets that already carry a cell of the
round. That trial was stopped, and a build of 9101727 (``make
release-build THREADS=6`` in a third clone, on a copy of this build
folder) started at 16:33 beside the sign-off. To the landing:

.. list-table::
   :header-rows: 1

   * - session
     - figures
   * - first hold round
     - before: setup -18.4 ps, hold -28.9 ps on 69 endpoints;
       ``max_length20819`` moved from (279.1, 221.8) to (307.3, 248.8)
       um; 11 box-based repeaters and 72 on the route (19 limited pins
       and 60 slice input pins over 280 ps at SS; 1 net left, 37.0 um
       long); 16 clock pads on 15 clock pins; 459 hold buffers on 410
       endpoints; 558 pads, 1,041 nets. Route session 1 stopped on
       DRT-1231 at the same pin as above (``u_tap_merge/assembly[10]/D``),
       session 2 routed to 0 (3,754, 157, 119, 6, 0)
   * - second hold round
     - before: setup -18.4 ps, hold +2.0 ps; 1 clock pad taken out; the
       same buffer still over 58 ps at SS with its loads 53.8 um away,
       moved again by 0.5 um; 1 repeater on the route
       (``slice_adj_data[104]``); 1 clock pad; 680 hold buffers on 328
       endpoints (262 fed by a slice); 682 pads, 1,001 nets. Its route
       had ended its first iteration at 2,267 violations when the landing
       came, and the session's stop ends it

So the route step closes the box-blocked wires at the ECO's own 280 ps
bar in the first round (after it, 2 limited pins over 280 ps on one
37 um net and 1 slice input pin, against 30 and 60 before), but the
move to the route point does not bring the buffer's three registers
under 58 ps at SS. 6590c22 moves such a buffer to the centre of its
loads' bounding box instead, where that brings its farthest load over
30 um nearer, and to the route point only where that centre is blocked;
a probe on the 3320afc layout put ``max_length20819`` at (330.2, 270.3)
um, legalized. No build of 6590c22 has run.
