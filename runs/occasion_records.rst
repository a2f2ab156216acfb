Occasion records and core-reset crossings
=========================================

Four faults were shown at the block's ports on the RTL of release 1.0
(d82d461). Each got a directed bench run first, written from the
specification and the interface, and seen to fail on that RTL. The mend
is d63cf02 with the status-channel revision of 761cd4b, and the runs
pass on it. Release 1.0's layouts predate the mend, so both levels
are laid out again (see the release record).

Faults and runs
---------------

.. list-table::
   :header-rows: 1

   * - fault
     - bench run
     - on d82d461
     - mend
   * - an occasion refused by slices whose pairs are held kept the top's
       reception record for good
     - ``pair_refused`` (case ``one_hop`` at N = 200, taps checked) and
       ``+variant=n24`` (N = 24 as in the failing case)
     - ``STATUS at rest expected 000100ff, still 0000ffff``, then
       ``0000ff00`` with ``RUN`` cleared (no slice reaches off)
     - the top counts the pairs its ready and fit records hold and
       refuses a slice without one
   * - a record whose hops stop never ended
     - ``record_timeout`` with ``mid_hop``, ``no_burst``, ``num_hops_0``,
       ``num_hops_5`` and ``hop_end_low``
     - ``STATUS 1049580 cycles after the occasion's last sample expected
       000100ff got 0000ffff``, no ``ABANDON``
     - record watchdog of 2^20 quiet cycles, ``END`` drop to its set
   * - a one-hop slice removed by ``WINDOW_MISS`` sent the previous
       occasion's taps ever after
     - ``window_miss_one_hop`` (taps checked) and ``+variant=n13``;
       ``window_miss_hops`` (four hops, late at hop 2, or ``+hop=0``)
     - slice 6 of occasion 1 ``expected 0020fef4 ... got 0084fee4``
       (stale taps), ``STATUS 000140ff`` at rest; four hops: slice 5
       busy at rest (``000120ff``)
     - ``END`` keep and drop; a one-hop occasion waits in reception for
       the window
   * - a ``MAT_ADDR`` write waited for the whole core reset
     - ``mat_addr_core_reset`` and ``+variant=clock_stopped``
     - a wait went on for 826 fabric cycles after ``rst_core_n`` fell;
       row 1 during the reset held 7,988 fabric cycles
     - the fabric sees the core reset through its own synchronizer and
       drops the waiting word
   * - the status word changed under the fabric's copy in a core reset
     - ``status_core_reset`` (24 offsets by 4 fabric phases, ``DROPS``
       read every fabric cycle)
     - ``DROPS read 6.9 ns after rst_core_n fell ... returned 00000000;
       the word before the reset held 00000014``, 20 failures
     - the word is loaded and requested only from a registered copy of
       the core reset

The longest ``MAT_ADDR`` wait measured out of reset was 14 fabric
cycles in 24 tries, against the bound of 14 fabric plus 14 core cycles
(20 fabric cycles at the rated clocks) that the specification derives.
The record watchdog runs simulate about 1.22 million core cycles and
take 7 to 15 s each. All 14 new runs stand in ``tb/runs.txt`` (``make
sim``, which CI now runs: 26 runs, 0 failed, 105 s in the CI run on
761cd4b). Sign-off's design check takes at most 12 runs (``fail
bench/runs: 17 runs (at most 12)`` in that CI run, with five of the new
runs added), so its list keeps the 12 earlier runs. Short forms of four
new cases were folded into four of those runs in 1f61b85, but that
bench's C++ build outlasted sign-off's 60-minute time-out in CI, and the
bench went back to the earlier one ("Bench: tests for the surviving
mutants", sections "Survivors of the mended RTL" and "Taken out again").
Sign-off's bench, coverage and mutants therefore still run none of the
new tests.

Review and what it changed
--------------------------

The change was reviewed by working cases through the RTL (DR-31 to DR-36
in the design review). The one medium fault: an ``END`` drop still in
the command pipes when the next start sample is taken reaches the slice
after that sample, so the slice dropped the new occasion while the top
kept its record (shown in a reduced simulation of the command and sample
pipes). Slices with a drop pending or in the command register are now
refused. No bench run places a start in those two cycles.

Two steps of the status channel were undone or redone on the way:

- The first version gated only the status word's load. ``make
  check-reset-x`` then read unknown ``STATUS``, ``ERROR`` and ``DROPS``
  after power-up, because the request rose a cycle before the first
  load. The request now takes the same registered reset.
- ``reset_core`` failed at the default seed (``occasion after the core
  reset: occasion 1 of 2 has 0 of 1024 tap beats``): a monitor showed the
  next occasion beginning with no slice ready, because the bench's poll
  of ``STATUS`` right after a core reset read the last word of before the
  reset. Clearing the fabric's copies during a core reset hid that, and
  it also hid the changing word that ``status_core_reset`` looks for at
  the ports, so it was taken out again. The interface now states the
  stale window (5 core plus 4 fabric cycles after ``rst_core_n`` rises),
  and the bench waits that long before a poll that follows a core reset
  (``status_settle``). ``reset_core`` passes at the default seed and at
  seeds 1 to 3.

Not run
-------

- No run starts an occasion in the two cycles in which an ``END`` drop is
  in flight (DR-31), and none writes ``MAT_ADDR`` in the two or three
  fabric cycles after ``rst_core_n`` rises (DR-34).
- The bench cannot see a word that mixes old and new bits, since it
  copies the whole word at once. ``status_core_reset`` sees the changing
  word as ``DROPS`` reading zero during the reset.

CI on the mended RTL
--------------------

``.ci/run`` on a clean clone of 790c25c with an empty ``HOME``
(``CI_THREADS=8``, beside the release build): 9 passed, 0 failed, in
50 minutes. Sign-off's function groups on the new RTL with the earlier 12
bench runs: top coverage 99.04% of lines and 97.90% of branches (99.35
and 98.17 before), mutants 90% (27 of 30) and control 90% (18 of 20);
slice coverage 98.79% and 96.45%, mutants 90% and control 95%. Two of the
top's survivors sit in logic that the change touched:

- ``srs_slice_seq.v``: bit 0 of ``pair_busy & ~pair_freed`` stuck at 0.
  Now that the top refuses a slice whose pairs are held, the slice's own
  pair check is a second guard that no run of the 12 reaches.
- ``srs_reg_mirror.v``: ``~status_request`` stuck at 1 in
  ``status_start``, so the word reloads while its request is up.

"Bench: tests for the surviving mutants" gives the outcome for these two
on the folded bench of 1f61b85, which is not in the tree, and for the
other three (``srs_tap_merge.v`` row_complete, a constant in
``srs_fit_engine.v``, a replay bit in ``srs_slice_ctrl.v``).
