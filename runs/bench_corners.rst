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
