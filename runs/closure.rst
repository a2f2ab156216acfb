Closure, first pass
===================

The work of this pass started from an empty build folder, so both levels
were rebuilt from the committed scripts. It changed the slice's floorplan
where its ECO had lifted two SRAMs, changed the top's RTL for four
reported misses, and replaced the top's clock tree and hub floorplan. The
top was judged through placement, its clock stage and global route, and
not routed.

Slice rebuilt
-------------

``make slice-final THREADS=8`` on d5e7b11, whose floorplan puts each upper
sub-band bank one M4 track (48 nm) above the lower one. The detailed route
took 50 minutes (22.2 GB peak) and ended at 0 violations, where the first
full pass's base route ended at 2 at the abutted banks::

   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

``make slice-eco THREADS=8`` then found no bank to lift, moved 2 registers
to a nearer clock leaf, resized or added 10 cells for slew and hold, and
routed every signal net again on M2 to M5 (20,387, 3,438, 2,793, 116, 4
and 0 violations). Its timing round swapped 67 cells to SLVT::

   eco timing before: setup WNS -5.9 ps, TNS -8.3 ps, hold WNS 6.6 ps
   eco timing round 1: 67 cells to SLVT, setup WNS 8.9 ps, TNS 0.0 ps, hold WNS 6.6 ps

The ECO's timing round now reads a copy of the ECO's own route
(``6_eco_route``), so it can run again on the same input.

The views of the eco layout give the slice's latency from its clock pin
to its 184 port registers, which the top's clock distribution uses as the
lead (``srs_slice_CORNER.clock``):

.. list-table::
   :header-rows: 1

   * - corner
     - port registers, mean (min to max)
     - all 4,912 registers, mean (max)
   * - SS
     - 293.6 ps (279.9 to 320.0)
     - 296.7 ps (333.0)
   * - TT
     - 222.7 ps (212.2 to 247.4)
     - 225.5 ps (256.9)
   * - FF
     - 182.6 ps (173.8 to 206.6)
     - 185.2 ps (216.3)

The slice's sign-off on this layout is in the section below.

Top RTL
-------

Four RTL changes, each in 77c3d66 with its reason, all 12 bench runs
passing on the committed testbench:

- A ready slice with no occasion in flight sleeps at its top gate and
  wakes with its start sample (``doc/spec.rst``, "Sleeping slices"). In
  the idle run no slice receives a clock edge in the idle window, against
  424 of 67,047 core edges before it. Power was not measured.
- A stopping slice gets R = 8 clock edges with its reset asserted. It got
  7, found by the clock probe around the bench.
- The 32 chains through the slices leave through stage registers
  (``scan_out[31]`` missed by -36.5 ps straight from slice 7).
- Registers of the alignment control and the CORDIC that held constants
  or copies of each other are wires or one shared register, and the top
  is synthesized without state machine recoding. The RTL comparison on
  the synthesized top, run on its own with a copy of the configuration
  pointing at that netlist, went from 184 (routed top of the first pass)
  and 155 (after the synthesis change alone) registers not shown equal to
  0 differing, with 9,185 proved and 14 settled by random runs. An
  inductive equivalence of the old and new RTL of both modules passed,
  and four deliberately broken versions failed it.

Sign-off's design, bench and coverage groups passed on the top's RTL with
the sleep and scan changes (before the constant registers), and its
mutants group passed with four survivors listed, one of them on a stopping
count of the sequencer (``srs_slice_ctrl.v``, the count after a disable in
the settle state), which the clock probe's reset count covers but the
sign-off bench does not run.

Top placement and global route
------------------------------

``make chest-place THREADS=5`` on the new RTL and floorplan (both matrix
SRAMs R0 with a 15.1 um readout channel, ``clk_core`` on the notch's west
edge, the tap merge's first return stage packed by each slice's tap pins),
with the slice's views of its base layout: a design area of 250,352 um2
with the slices and SRAMs, 63% of the core.

A global route probe of the placed top before rip-up
(``make chest-grt-probe PROBE_STAGE=3_place PROBE_ADJ=0.25 PROBE_ADJ_M7=0
PROBE_ITER=0``) gave 859, against 2,324 on the first pass's tree database.
The same probe on a placement made with the slice's early views (written
from its placed database) gave 48,346, mostly M2 over slices 3 and 5; we
did not find why, and the top is no longer placed on early views.

.. list-table::
   :header-rows: 1

   * - stage
     - M2
     - M4
     - M6
     - M7
     - total
   * - probe, placed, before rip-up
     - 243
     - 251
     - 209
     - 156
     - 859
   * - global route stage after the clock stage, 10 iterations
     - 70
     - 99
     - 391
     - 1,612
     - 2,333

The global route stage (``make chest-grt THREADS=5``) ended at 2,333,
against 679 in the first pass, and 1,612 of it is vertical overflow on M7
over slices 1, 3 and 5, the column of slices beside the notch margin. The
north-south traffic between the row 2 channel, the north margin and the
corridor (the tap words of slices 0 to 3 on their way from their first
stage to the receive cluster, the samples and the correlation pairs)
spills out of the 10 um margin onto M7 over those slices. Removing the
slice's M6 obstructions from its abstract in the probe changed nothing,
so the cause is demand, not the abstract. A bus plan for M6 and M7 over
the slices is the next step.

Top clock stage
---------------

``make chest-cts CHEST_STAGE=do- THREADS=5`` with the trunk and balance
scripts (``runs/top_clock_trunk.rst``). The balance put the registers'
target at 680.9 ps at SS and 420.7 ps at FF, set by slice 6's earliest pin
plus its lead, with 4,443 pads:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - mean register arrival
     - 667.0 ps
     - 409.8 ps
   * - group means after balance
     - 693.2 to 739.9 ps
     - 364.7 to 397.6 ps
   * - slice pins
     - 385.8 to 413.9 ps
     - 207.7 to 242.7 ps

Repair after the tree inserted 16,789 hold buffers (18,514 in the first
pass) for 7,785 endpoints with hold violations. The hook's report after
repair gave setup -144.5 ps and hold -79.4 ps, the stage's final report
after legalization setup -346.1 ps, and a timing session on the saved
database hold -103.0 ps on 605 endpoints (194 scan inputs, 411 data
inputs), all on placement parasitics. The worst setup paths end in the
correlation sum's pair stage (``u_corr_sum/pair_low``, -198 ps). Our own
clock check on this database is in the section below.
