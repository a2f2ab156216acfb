Alignment control corners
=========================

Two corners of the top's alignment control had been found by reasoning
and never run. ``make check-loop-corner BENCH_CHECK_THREADS=2`` now runs
both on the loop probe's bench (``tb/loop_probe``), as the bench runs
``loop_gram_miss`` and ``start_ready_wait``. They are kept out of
``tb/runs.txt``, so sign-off's bench does not run them.
``checks/bench_corner.py`` judges each log by its own ``CORNER``
verdict and its ``BENCH`` line, and ``checks/bench_loop.py`` holds the
loop run to 28 cycles. Both runs fail on the RTL of 9a41cd6, and the
check stays in as a miss.

Correction meeting a Gram command
---------------------------------

``loop_gram_miss`` takes the ``bad_tag`` case, in which slice 5 loses
the last sample of hop 2 of occasion 0 and misses the window. A lead
occasion on every slice is followed by 11 trial occasions, one an engine
period, each with its hop 2 placed at an offset of -5 to +5 cycles from
the cycle in which the lead's ``GRAM`` reaches the slices (CORRECT 25
cycles after beat 0, FIT 16 later, GRAM (512 / L) N + 8 after FIT).
The bench itself passes: every trial's taps match the model. The probe
does not::

   LOOP slice 0 beat0 377060 correct 377089 cycles 29
   check-loop: FAIL ...loop_gram_miss.log: slice 0, beat 0 in cycle 377060, loop 29 cycles over the bound of 28
   FIGURE alignment_loop_cycles 29

290 loops: 25 cycles x 213, 28 cycles x 70 and 29 cycles x 7, the 29 in
trial 5 (offset 0) only, on the seven slices that met their window. The
specification bounds the loop at 28 cycles with a missed window, and the
slice-port table of the interface lets a ``CORRECT`` that meets ``GRAM``
wait one cycle, so the two documents together allow 29. The design
misses its bound by one cycle in this corner.

Start while an occasion waits for the ready record
--------------------------------------------------

``start_ready_wait`` takes ``full_load``. Occasion 0 is in the fit,
occasion 1 waits in the ready record, occasion 2 has been received and
waits behind it, and occasion 3 starts at the minimum gap after
occasion 2's last hop. The run passes only if occasion 3's taps leave,
``ABANDON`` is set, or an ``OVERRUN`` bit is set with a non-zero drop
count::

   CORNER start_ready_wait note: occasion 3 started in cycle 51029, taps none, ERROR 00000000, DROPS 00000000, OCCASIONS 3
   CORNER start_ready_wait FAIL: occasion 3 left no taps, no OVERRUN, ABANDON or drop count

The occasion is dropped with no trace, and a following occasion runs
exactly (``ERROR`` 0, ``OCCASIONS`` 4). The interface's table of
outcomes where requests meet describes this silent drop, while the
specification's occasion sets abandon an occasion in reception with
``ABANDON``, and its sub-band store counts an occasion that finds both
bank pairs busy as an overrun. The two documents disagree. The test
follows the specification, and the disagreement is open.

Check of the check
------------------

``checks/bench_corner.py`` was run on edited copies of the logs: a log
whose verdicts were turned to PASS passed, and a cut ``LOOP`` line, a
deleted ``CORNER`` line, deleted ``BENCH`` lines, two non-UTF-8 bytes,
an empty file and a missing file each failed with their own message.
With ``LOOP_BINARY=/bin/false`` both runs failed as not run to their
end. A failed build was not provoked. The existing ``make check-loop``
still passes (hop_offsets 72 loops of 25 cycles, bad_tag 63 of 25 and 7
of 28).

Fix in the top
--------------

Both corners were fixed in the top's RTL (``srs_align_ctrl``,
``srs_sample_ingress``, ``srs_slice_ctrl`` and ``srs_chest``). The slice
is unchanged, so its hardened layout stands. The top's layout has not
been rebuilt on this RTL.

In ``loop_gram_miss`` trial 5, beat 0 is in slice 0's output register in
cycle 377060. ``correct_pending`` rises in 377083, the cycle in which
the lead occasion's GRAM slot comes due (``engine_count == gram_at``).
The command arbitration gave GRAM the command register, so CORRECT took
it in 377085 and reached ``adj_valid_q`` in 377089, 29 cycles after beat
0. CORRECT now takes the register and GRAM waits one cycle
(``gram_waiting``), carrying the discard decision of its own slot, so
the tap-overrun decision stays at T_g - 12. The probe shows CORRECT in
``adj_valid_q`` in 377088, GRAM at the slice port in 377088 (T_g - 7)
and the engine's ``taps_clear`` reading the flag in 377094 (T_g - 1).

In ``start_ready_wait`` the start sample of occasion 3 is at the notch
edge register in cycle 51030 (``start_seen`` ff) while the reception
record holds occasion 2 (``rec_active`` and ``rec_complete`` set) and
occasion 1 waits in the ready record. Nothing was in reception, so
``begin_occasion`` and ``abandon`` stayed low, ``forward_mask`` was 0 and
the occasion left no trace. The hub now latches the ready slices into
``refused_set``, and the ingress counts every sample of those streams up
to the next start sample as an overrun, five stages after the decision
wait so that it lands beside the slices' own overrun pulses::

   CORNER start_ready_wait note: occasion 3 started in cycle 51029, taps none, ERROR 000000ff, DROPS 00001300, OCCASIONS 3
   CORNER start_ready_wait PASS: occasion 3   was flagged

The run's own check is the one written from the specification before
the change: it passes on an ``OVERRUN`` bit with a non-zero drop count.
The count itself (8 slices times 608 samples) is read from the note
line and not checked.

.. list-table::
   :header-rows: 1

   * - check
     - RTL of 9a41cd6
     - RTL of 69c074d
   * - ``make check-loop-corner``
     - FAIL, loops 25 x 213, 28 x 70, 29 x 7; occasion 3 dropped silently
     - PASS, loops 25 x 213, 28 x 77; occasion 3 counted as overruns
   * - ``make check-loop``
     - PASS, longest loop 28
     - PASS, longest loop 28 (hop_offsets 25 x 72, bad_tag 25 x 63 and 28 x 7)
   * - ``make sim``, the 12 runs of the bench
     - not run again
     - PASS, 32.0 s of runs
   * - ``make check-reset-x`` from RTL
     - not run again
     - PASS, 0 unknown control values at both levels

On the merge (d82d461, the bench as it was before the branch),
``make check-loop-corner BENCH_CHECK_THREADS=3`` and ``make check-loop``
gave the same loops and the same note line (``ERROR 000000ff, DROPS
00001300, OCCASIONS 3``), both PASS. ``make sim`` and
``make check-reset-x`` ran on 69c074d only.

The combination of a slipped GRAM with its discard flag set (a tap
overrun in the same cycle as a late CORRECT) is not run by any test. The
clock probe (``make sim-clock``), sign-off and the layout were not run on
this RTL.
