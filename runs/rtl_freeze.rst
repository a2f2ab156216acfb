RTL freeze
==========

The RTL of both levels is frozen at commit f38ac5a. Every file under
``rtl/`` is as that commit left it, and the first full pass of both
levels to GDS (``full_pass``) was built from it.

Last changes before the freeze
------------------------------

Each change came from a report or a failing check:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - report line that asked for it
   * - 8fade67
     - word writes with a variable base (correlator ``zs_previous``, fit
       lane row, tap merge assembly) use one constant part select per word
     - the mutant check's baseline: ``full_load`` failed with no mutant on,
       since Verilator 5.046 ignores the offset of the negative shift that
       Yosys writes for such a select
   * - 5590241
     - the tap merge resets TLAST and TUSER
     - ``make check-reset-x``: ``tap_tlast`` and ``tap_tuser`` unknown in
       1,606 core cycles after reset
   * - f38ac5a
     - a push stage between the tap merge's receive control and its queue
     - the top's worst path at the clock tree, -214 ps at SS, across a
       200 um select crossing (``top_clock_tree``)

All 12 bench runs pass on f38ac5a (``make sim``). The fit latency for
N = 64 on one lane is 65,762 cycles (bound 67,536), and 295,138 cycles
for N = 512 (bound 296,912), from the bench's ``full_load`` and ``n512``
runs on that commit.

Outlines at freeze
------------------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - core (um)
   * - ``srs_slice``
     - 129.60 x 229.50 (rectangle)
     - 1.08 to 128.52, 1.08 to 228.42
   * - ``srs_chest``
     - L in a 552.96 x 720.90 bounding box, notch x 281.35 to 552.96,
       y 341.65 to 720.90 (271.61 x 379.25), 295,600 um2
     - 1.08 to 551.88, 1.08 to 719.82, less the notch

The slice's pins are on whole M5 pitches along its north edge, and its
supply pins are its M6 straps (``doc/floorplan_slice.rst``). The top's
geometry follows from the slice outline (``doc/floorplan.rst``).

After the freeze
----------------

An RTL change now needs a reason from a report, a review or a failing
test, and names it in its commit. CI runs the coverage check at both
levels on every landing, with the four-state reset check and the
alignment loop's cycle count (``scripts/ci.sh``).

The first change waiting under that rule is the idle power. The power
check (``power_ratios``) measured idle at 25.2% of full load (26.1% in
the full pass) against a
bar of 15%: an enabled slice with no occasion draws 2.1 mW, 1.5 mW of it
in its clock tree up to its 77 gates, against 0.13 mW disabled. The
change is to stop such a slice at its top gate between occasions, which
needs a wake-up ahead of its first sample and bench runs of its own, so
it was not made inside this pass.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - change
     - report that asks for it
     - bench
   * - ``srs_corr_sum``: ``near_valid`` and ``hub_valid`` load every
       cycle instead of under one enable for all eight slices; each
       slice's ``near_data`` loads on that slice's ``cor_valid`` alone,
       and ``output_enable`` masks only ``near_valid``. Outputs are
       unchanged: ``hub_data`` loads on ``near_valid`` only.
     - top clock tree of the full pass (SS, ``func``): clock gates
       ``u_corr_sum/_13162_`` and ``_13126_`` (``near_data`` of the
       slices in the top row) -224.9 and -220.5 ps on ENA, whose enable
       took ``output_enable`` from the sequencer in the corridor
     - 12 of 12 runs pass (``make sim``)
   * - ``srs_slice_ctrl``: the status pipes' first and second stages
       (``overrun``, ``tag_error``, ``busy``) load every cycle instead
       of under an enable that compared all eight slices' bits. For
       ``overrun`` and ``tag_error`` this is the same function; ``busy``
       now drops when the slice's ``output_enable`` drops, where the old
       enable could hold a stopped slice's last busy bit
     - same run: ``u_slice_ctrl/busy_1[0..7]`` -157.0 to -150.9 ps,
       ``tag_error_1`` and ``overrun`` -119 to -82 ps
     - 12 of 12 runs pass (``make sim``)
