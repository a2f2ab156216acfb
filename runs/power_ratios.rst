Power of idle and partial load against full load
================================================

We ran the bench's three workloads on the final netlists and took the
standard-cell power of each level from that activity
(``make check-power-ratios``, ``make check-sram-idle``). Each level's
netlist stands in place of its RTL in its own run:

- slices: the routed slice netlist (``base/6_final.v``, SPEF from the same
  run) in all eight slots under the RTL top
- top: the top's placed database (``3_place.odb``, written out as Verilog)
  with the slices as RTL, wires estimated from placement, so its figures
  are pre-route

Cells are the kit's behavioural models with our own zero-delay flops and
clock gates, and the bench's own SRAM models. The window is one engine
period (65,600 cycles, 66.7 us) in every workload. Full and partial load
start at the last sample of the first occasion, so the window holds one
whole fit and the next occasion's reception. Idle starts where the bench
starts polling, taken from the netlist's own idle run. Power is at the
typical corner (TT, 0.7 V, 25 C), as sign-off uses when ``[power]`` names
none. Leakage is small there (0.9 mW of 84 mW at full load).

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - full load (mW)
     - partial load (mW)
     - idle (mW)
     - partial / full
     - idle / full
   * - eight slices
     - 78.99
     - 40.01
     - 16.98
     - 50.7%
     - 21.5%
   * - top's own cells (pre-route)
     - 4.83
     - 3.85
     - 4.17
     - 79.7%
     - 86.3%
   * - total
     - 83.82
     - 43.87
     - 21.15
     - 52.3% (bar 60%)
     - 25.2% (bar 15%)

Partial load passes. Idle fails at 25.2%. An enabled slice with no SRS
still draws 2.1 mW (0.6 mW in its flops, 1.5 mW in the clock buffers and
gates of its tree) against 9.9 mW busy, because its tree runs up to the
77 clock gates of the slice and the flops outside them keep their clock.
A disabled slice draws 0.13 mW, so the top's slice gates work as planned.
The fix lies in the design (a slice without an occasion could be stopped
at its top gate, or its tree gated nearer the root), not in this check.

No SRAM enable is asserted in either idle window (50 SRAMs each run)::

   sram_idle: 50 SRAMs in build/power/slice/idle.raw.saif, 50 expected
   sram_idle: PASS, no SRAM enable asserted in the idle window

Issues found on the way
-----------------------

- The first idle window was placed from the RTL run (cycle 694). The
  netlist's slices take longer to report ready, so the same cycle fell
  before the bench's last two matrix writes, and the check failed::

     sram_idle: asserted .../u_coef_broadcast/u_matrix_high/u_macro/ce_in: high for 2034 ps, 4 toggles
     sram_idle: FAIL, 3 enables asserted in the idle window

  The idle window now comes from the netlist's own run (cycle 1,318).
  Full and partial load are checked against the netlist's first occasion,
  which fell in the same cycle as on the RTL (16,252).
- OpenSTA's SAIF reader takes no ``/`` inside a name, which every instance
  of a flat netlist has, so the window's net activity is put on every
  cell pin by Tcl (``power_activity.py``). 99.3% of the slice's pins and
  all of the top's get activity. 344 slice pins are not found by name.
- With the SDC's clocks defined, OpenSTA took a stopped slice's whole
  clock tree at the full clock rate (2.1 mW for a disabled slice, 61.3%
  partial load). The reports now read no SDC, so every clock pin has its
  simulated toggles.
- Verilator 5.046 stops with an internal error in V3Localize on the top's
  netlist unless ``-fno-gate`` is given.

Bad inputs
----------

Each check was run once on an input that must fail:

- ratios with the idle reports replaced by full load:
  ``FAIL idle at 100.0% of full load, bar 15%``
- SRAM enables on the full-load window given as idle:
  ``sram_idle: FAIL, 98 enables asserted in the idle window``

Not checked
-----------

- The slice runs used the bench before its last change (a065e7c), which
  added a cut-short wide occasion after the full-load window and a loop of
  RUN writes before the idle window. The windows themselves hold the same
  traffic. The top's runs used the current bench.
- The slice's ECO variant (``eco/6_final.*``) appeared during these runs
  and was not simulated. ``POWER_SLICE_STAGE=base`` held the figures to
  the base run, so activity, netlist and SPEF agree.
- The top is pre-route and has no clock tree yet. Its clock nets are one
  unbuffered net each, so their real slew makes its figure pessimistic.
- With the current bench, the ECO netlist and the changed harness (the
  window as a second top, ``-fno-gate``), the slice's build was taken
  through Verilator (462 MB of C++, no error) but not compiled or run, so
  ``make check-power-ratios`` from a clean tree is not yet shown to run
  through.

Final netlists of the fourth top build
--------------------------------------

``make check-power-ratios POWER_THREADS=3`` and ``make check-sram-idle``
on the final netlists: the slice's eco ``6_final.v`` with its SPEF in all
eight slots, and the routed top's ``6_final.v`` (the final report's
netlist, without fill and decap cells, f0dda12 and the fill fix below)
with its ``6_final.spef``, of the top built from synthesis at 9a41cd6 to
e105bb1 (``runs/closure.rst``, "Top, fourth build from synthesis"). The
RTL windows were taken again on the RTL of 9a41cd6. Standard-cell power
at TT, 0.7 V, one engine period a workload:

.. list-table::
   :header-rows: 1

   * - level
     - full load (mW)
     - partial load (mW)
     - idle (mW)
     - partial / full
     - idle / full
   * - eight slices
     - 78.777
     - 39.901
     - 1.057
     - 50.7%
     - 1.3%
   * - top's own cells (routed)
     - 7.480
     - 7.353
     - 7.256
     - 98.3%
     - 97.0%
   * - total
     - 86.257
     - 47.254
     - 8.313
     - 54.8% (bar 60%)
     - 9.6% (bar 15%)

``power_ratios: PASS``. The slices' idle power fell from 16.98 to 1.06 mW
with the sleep at their top gates. The top's own cells now hold most of
the idle figure: 7.26 mW in idle against 7.48 mW at full load. The top
has no sleep of its own; how its idle power splits between its clock tree
and its registers was not analysed. The
fakerams' Liberty power (macro row of the reports: 5.55 mW at the top and
16.65 mW per slice at full load) is not in these figures and is an
estimate. ``sram_idle: PASS`` on both levels: none of the 50 SRAMs'
enables asserted in the idle window.

Fill fix: the first top bench build of this run stopped on the fill and
decap cells of the routed netlist written afresh from ``6_final.odb``
(``DECAPx10_ASAP7_75t_L`` and others have no simulation model); the rule
now copies the final report's ``6_final.v`` for a routed top.

``make check-ir-125 THREADS=2`` on the same databases, with the SRAMs at
the specification's figures scaled by their enable rates (estimates):
top 0.846% on VDD and 0.814% on VSS at 115.0 mW, slice 0.311% and 0.324%
at 13.0 mW, together 1.157% and 1.139% against 3% per rail
(``power_ir: PASS``).
