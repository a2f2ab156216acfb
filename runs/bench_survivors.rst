Bench: tests for the surviving mutants
======================================

The mutant check passed its bars at both levels, with thirteen survivors
between them. We read the RTL around each one, worked out which behaviour
of the specification it breaks and extended an existing run to show it at
an output. The bench still has twelve runs.

The draws come from ``signoff run signoff/srs_chest.toml -D slice_views=rtl
--only mutants`` and ``signoff run signoff/srs_slice.toml --only mutants``
on the RTL of commit 8fade67. To check each new test we built the bench
against the mutated design of those runs (the ``mutated.v`` that the check
writes, with the changed ``tb/srs_chest_tb.sv``) and ran the survivor's
run with ``+signoff_mutant=N``, and once with no mutant on. The slice's
check runs only ``full_load`` and mutates slice 0 alone, so every slice
survivor has to be caught there.

New stimulus
------------

- ``full_load`` gets three more occasions after its judged ones and its
  figures. The first takes bank pair 1, the second is received during its
  projection, and the third once that projection has freed pair 1. The
  second and third then wait for the engine together (``ready_count`` of
  2 in every slice), and the third must be fitted from pair 1. The tap
  port is held low from 1,000 cycles into the first one's output until
  the second one's projection has written eight rows. The first two
  occasions are judged whole, the third on its first two rows, then a
  core reset cuts it short. ``ERROR``, ``DROPS`` and ``OCCASIONS`` are read
  before the reset.
- ``hop_offsets`` clears ``ERROR`` after its judged occasion and then sends
  three copies of it at the minimum gap. The third needs a bank pair while
  both are held, so every slice must drop it whole: ``OVERRUN`` in all
  eight slices and ``DROPS`` of eight times the occasion's samples. A core
  reset then ends the run.
- ``tap_stall`` runs stream 5 two cycles behind the other seven. Its
  bursts reach the hub inside the correlation window of 3 cycles, so the
  slice stays in every occasion and the taps are unchanged. The bench
  delays the stream's valid, data and tags in a three-stage line.

Outcome per survivor
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - change
     - outcome
   * - top
     - 4
     - ``srs_slice_seq.v:228``, bit 0 of ``pair_busy & ~pair_freed`` stuck
       at 0 (slice 4)
     - caught by ``hop_offsets``. Pair 0 never stays busy, so slice 4
       receives the third copy into the pair being projected: no
       ``OVERRUN`` from slice 4 and a lower drop count.
   * - top
     - 12
     - ``srs_fit_engine.v:252``, ``antenna == l + 1`` becomes
       ``antenna == 0`` (slice 7)
     - not caught, see below
   * - top
     - 19
     - ``srs_reg_mirror.v:127``, ``!clear_flight`` stuck at 0
     - caught by ``hop_offsets``. After the clear the error copy is held
       for good, so ``ERROR`` stays 0 when the overruns come.
   * - top
     - 98
     - ``srs_reg_mirror.v:265``, ``~status_request`` stuck at 1
     - not caught, see below
   * - top
     - 99
     - ``srs_slice_ctrl.v:162``, bit 1 of the settle count stuck at 0
       (slice 7)
     - not caught, see below
   * - top
     - 110
     - ``srs_corr_sum.v:134``, ``accept[5]`` stuck at 1 in the beat count
     - caught by ``tap_stall``. Slice 5's beat count runs while the other
       slices' beats are taken, so its late burst is buffered out of
       order and the sums, corrections and taps are wrong.
   * - slice
     - 2
     - ``srs_fit_lane.v:124``, bit 0 of ``operand_antenna_q`` inverted
     - equivalent at the ports, see below
   * - slice
     - 16
     - ``srs_slice_seq.v:248``, ``ready_pairs[1]`` stuck at 0
     - equivalent at the ports, see below
   * - slice
     - 20
     - ``srs_slice_seq.v:254``, ``ready_count == 1`` stuck at 1
     - unreachable, see below
   * - slice
     - 31
     - ``srs_correlator.v:72``, ``z_antenna[1]`` inverted
     - equivalent at the ports, see below
   * - slice
     - 90
     - ``srs_fit_engine.v:280``, ``drain_gram`` stuck at 1 in
       ``drain_to_taps``
     - caught by ``full_load``. Projection rows are written into the tap
       store and replace the first occasion's rows that wait behind the
       stalled port.
   * - slice
     - 103
     - ``srs_slice_seq.v:102``, the engine's ``wide`` stuck at 0
     - not caught, see below
   * - slice
     - 112
     - ``srs_slice_seq.v:79``, ``cfg_valid_q`` stuck at 1
     - not observable in the block, see below

The new tests with each mutant on, from the bench built against the
top's mutated design::

   hop_offsets, mutant 4: OVERRUN in every slice for an occasion with no free bank pair:
      010 expected 000000ff under mask ffffffff, still 00ef00ef after 400 reads
   hop_offsets, mutant 19: OVERRUN in every slice for an occasion with no free bank pair:
      010 expected 000000ff under mask ffffffff, still 00000000 after 400 reads
   tap_stall, mutant 110: tap_tdata at occasion 0 beat 0 (row 0, slice 0, antennas 0 to 3)
      expected ff780182ff7101e7ffefff720086ff21 got ff760177ff8701e8fff1ff4c008cff2b

With mutant 4 the seven other slices drop the occasion and miss the
window that slice 4's bursts open (``WINDOW_MISS`` 0xEF). From the bench
built against the slice's mutated design::

   full_load, mutant 90: tap_tdata at occasion 3 beat 34 (row 2, slice 1, antennas 0 to 3)
      expected ff53fdc3025700e9005400e9ff37fde6 got 1d3eded519350bde34bd06b713c62fea
   full_load, mutant 16: BENCH PASS

With no mutant on, ``hop_offsets``, ``tap_stall`` and ``full_load`` pass
on both mutated designs.

Survivors left
--------------

Mutant 12 moves the coefficient capture of lane 0 one cycle earlier, to
antenna 0 of the slot before. The slice's coefficient register loads only
with ``coef_valid`` and holds its value for the whole slot. The top's
broadcast puts each coefficient there early enough that both cycles read
the same word, so every tap stays exact. The bench cannot move the top's
coefficient timing. It would show with a driver that meets the fit timing
contract to the cycle, which only a bench of the slice alone could be.

Mutant 98 lets the core refresh the status snapshot every cycle until the
fabric acknowledges it, instead of freezing it when the request rises. The
copy that the fabric takes is then a few core cycles younger. The
specification bounds how old a status read may be, not how young, and in
simulation the snapshot is stable when it is sampled. What is lost is the
held data of the crossing, which is a clock-domain hazard that RTL
simulation cannot show.

Mutant 99 shortens slice 7's settle time after the configuration replay
from 8 cycles to 6, so it may join an occasion two cycles sooner than the
other slices. To see it, an occasion's first sample would have to land in
exactly those two core cycles, whose place the host learns only through
the register crossings. A sweep of the start across a few hundred cycles
after each enable would find it, at a cost of about one enable sequence
and reception a try. We have not built that sweep.

Mutant 2 stores each projection with the two antennas of a pair swapped,
and the Gram product reads them back through the same swap, so the taps
are unchanged. Mutant 31 inverts one bit of the index under which the
correlator keeps each antenna's previous lag-0 term, and uses the same
index to read it back. Both only permute internal storage.

Mutant 16 clears the second entry of the ready queue when an occasion is
pushed into an empty queue. We first read it as a stuck second entry and
built the two ready occasions of ``full_load`` for it, and the run still
passes with it. That entry is always written by the next push before a
``FIT`` can read it, so the clear is never seen. The new stimulus stays,
because it is the only one that reaches a queue of two and it catches
mutant 90.

Mutant 20 matters only when an occasion becomes ready in the same cycle
as a ``FIT`` while two occasions are already ready. Both bank pairs are
then held by the ready occasions, and a third occasion cannot be received
without a free pair, so no input reaches that case.

Mutant 103 makes the engine read positions 256 to 511 of a wide occasion
from the occasion's first pair. It shows only in the taps of an occasion
with N > 256, which come 262,000 cycles into its fit. ``full_load`` would
need that whole projection, about 4 s more on a loaded machine, which
takes the bench past its 40 s. The ``n512`` run catches it at the top
level.

Mutant 112 makes the sequencer load its configuration registers every
cycle from the slice's configuration input register. That register loads
only with ``cfg_valid``, so the repeated write carries the last value
again. After a slice reset it rewrites the last replayed register with its
old value, but the top replays all fourteen registers before the slice is
ready, and the slice is not given samples before then. No output of the
block changes.

Scores and time
---------------

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
   * - ``srs_chest``
     - all
     - 27 of 30
     - 29 of 30
   * - ``srs_chest``
     - control
     - 17 of 20
     - 18 of 20
   * - ``srs_slice``
     - all
     - 26 of 30
     - 26 of 30
   * - ``srs_slice``
     - control
     - 17 of 20
     - 18 of 20

The scores after count the mutants shown caught above against the same
draw. The mutant check itself was not run again on the new bench, so the
figures after are ours and not the check's.

``make sim`` passes all twelve runs in 27.2 s together, with a load
average of about 3. ``full_load`` takes 4.3 s, and its wide occasion now
starts in core cycle 381,000 instead of 213,000. The other runs gained
under 0.2 s each. The old bench took 42.3 s on the same machine an hour
earlier, under a load average of 7, so the margin to 40 s depends on the
load.

Not checked
-----------

- ``full_load`` is the power workload of both levels, and neither
  configuration sets a window. The activity now includes the three new
  occasions, the tap stall and one more core reset. A window from
  ``full_load_start_ns`` to ``full_load_end_ns`` would keep the figure to
  the judged occasions.
- ``make check-loop`` was not rerun. With stream 5 late the other seven
  slices wait two cycles more in each window of ``tap_stall``, which gives
  a loop of about 27 cycles, and ``hop_offsets`` now has more loops.
- Coverage was not rerun. The two ready occasions and the drop for a busy
  bank pair were listed as uncovered before and are now reached.

Survivors of the mended RTL
---------------------------

The mutant check of the top on 790c25c left five survivors, and its bench
still ran none of the directed runs of the mends, since its list holds
only twelve runs. The RTL is the same up to 4195b1c, on which the figures
below were taken. In 1f61b85 we folded short forms of those runs into
four runs of the list and added one stimulus for mutant 4, with the
standalone runs in ``tb/runs.txt`` sharing the code. That bench is not in
the current tree: its C++ build outlasts sign-off's time-out (see "Taken
out again" at the end of this section). What follows describes the bench
of 1f61b85.

- ``hop_offsets``, after its core reset: three copies of its occasion, the
  stimulus for mutant 4 described below, ended by a core reset. Then
  ``RUN`` is cleared, a one-hop layout of N = 24 is configured, and the
  three occasions of ``pair_refused +variant=n24`` follow with their
  checks, including ``RUN`` cleared and set again.
- ``gap_violation``: a core reset clears the counts, then the one-hop
  layout of N = 13 and the three occasions of ``window_miss_one_hop
  +variant=n13``.
- ``reset_core``: slice 0 alone, then the sweep of ``status_core_reset``
  at 24 trials, offsets 0 to 22 core cycles in steps of two at two fabric
  phases. The standalone run keeps 96.
- ``enables_resets``, after both resets: the two ``MAT_ADDR`` writes in a
  row with ``rst_core_n`` falling in the second one's wait, then rows 0
  and 1 written in a 4 us core reset, once with ``clk_core`` running and
  once with it stopped. Word 2 is altered before and restored after, and
  the occasion that the run already sends next is judged against the
  loaded matrix. The standalone run holds the reset for 20 us.

Each folded scenario fails on d82d461, the RTL before the mends, with the
new bench built against it::

   reset_core: DROPS read 5.8 ns after rst_core_n fell (trial 4, offset 8), with the core
      still in reset, returned 00000000; the word before the reset held 00000014
      (4 of 24 trials fail; the standalone sweep fails 20 of 96 there)
   hop_offsets: STATUS at rest: 00c expected 000100ff under mask 0003ffff, still 0000ffff
      every slice off after RUN cleared: 00c expected 00010000 under mask 0003ffff, still 0000ff00
   gap_violation: STATUS at rest: 00c expected 000100ff under mask 0003ffff, still 000140ff
   enables_resets: MAT_ADDR wait in progress when rst_core_n fell went on for 827 fabric
      cycles after it, at most 3
      MAT_ADDR write of word 1 during the core reset held for 1589 fabric cycles, at most 3
      tap_tdata at occasion 4 beat 0 (row 0, slice 0, antennas 0 to 3) expected
      ff87ff90ff8200eb00150009fee1ff94 got 2c655d5f33828834eec1ffc67fff1a8a

Mutant 4 holds pair 0 of slice 4 busy for one cycle only. The top counts
the pairs that its ready and fit records hold and refuses a slice that is
in both, so no input reaches a slice with both pairs busy. The fit's pair
is counted until the engine reaches the end of the projection, three
cycles after the slice frees it, and a slice with an ``END`` drop pending
or in the command register is refused too. The mutant also feeds the
slice's choice of pair, though. A slice takes the pair after its last one
unless that pair is busy, and with the mutant it never sees pair 0 busy.
The new stimulus reaches that choice. Copy A goes to pair 0 of every
slice. Copy B follows at the minimum gap into pair 1, and the last sample
of hop 1 on stream 4 comes 10 cycles late, so slice 4 leaves B at the
window and drops it. Copy C comes while A is projected. The other slices
hold A and B and refuse C, while slice 4 holds only A and takes C, which
must go to pair 1. With the mutant it goes to pair 0 and overwrites A
under its projection.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - run
     - outcome
   * - 4
     - ``srs_slice_seq.v:250``, bit 0 of ``pair_busy & ~pair_freed`` stuck
       at 0 (slice 4)
     - ``hop_offsets``
     - caught: ``tap_tdata at occasion 1 beat 8 (row 0, slice 4, antennas
       0 to 3) expected fed000b2ffc8ff87ffb2ff59fea8014b got
       00fe0028ffba021401690173007ffffa``
   * - 100
     - ``srs_reg_mirror.v:299``, ``~status_request`` stuck at 1 in
       ``status_start``
     - ``reset_core``, ``status_core_reset``
     - not caught by the folded sweep or by the standalone one, see below
   * - 5
     - ``srs_tap_merge.v:183``, ``row_complete`` stuck at 0 in the
       ``2'b01`` arm
     - none
     - not reachable, see below
   * - 13
     - ``srs_fit_engine.v:252``, bit 0 of the constant in ``antenna == l +
       1`` inverted (slice 7, lane 0)
     - none
     - as mutant 12 above
   * - 99
     - ``srs_slice_ctrl.v:165``, bit 1 of the settle count after the replay
       stuck at 0 (slice 7)
     - none
     - as mutant 99 above

With no mutant on, every changed run passes on the mutated design.

Mutant 100 reloads the status word in every cycle from the request until
the acknowledge is seen, rather than once at the request. Every field of
the word comes from a register with a synchronous reset, and the send
takes the reset from a register a cycle late. At the first edge of a core
reset the extra load therefore takes the values of the cycle before it,
the same values that the counters hold up to that edge, and from the next
edge on no load starts. Out of reset the reload only makes the fabric's
copy a few cycles younger, and the interface bounds a copy's age from
above alone. In RTL simulation the fabric samples the word between core
edges, or at a core edge that meets its own and then takes the value
before that edge, so it never sees a word that changes under it. What the
mutant removes is the hold of the data while it crosses, which a
simulation without timing cannot show. The folded sweep stays because it
catches the fault that ``status_core_reset`` was written for.

Mutant 5 keeps the first expected row when a row completes with no pull in
the same cycle. With one row expected the count drops to zero, and the
next pull overwrites that entry before anything reads it. A row completes
with two expected only if the next row is pulled before the eighth word of
the current one. A pull takes two credits. The first credit returns when
the row's first beat leaves the port, and counts from the fourth cycle
after the row's fourth word. With the words of a row on consecutive
cycles, the earliest second pull falls in the cycle of the eighth word and
takes the ``2'b11`` arm. A display added to a copy of the RTL saw no
second row expected in ``full_load`` or ``tap_stall``.

Mutant 13 changes lane 0's capture from ``antenna == 1`` to ``antenna ==
0``, the change of mutant 12 in the earlier draw, and the argument there
holds. For mutant 99 we again built no sweep of the first sample across
the cycles after an enable.

Times of sign-off's twelve runs, in seconds, from two passes of ``make
sim`` style runs of the new bench at a load average of 9 to 11, against
the earlier ``make sim`` of the same runs before the folds:

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after, ``make sim``
     - after, second pass
   * - ``full_load``
     - 4.8
     - 4.9
     - 4.5
   * - ``idle``
     - 2.4
     - 2.3
     - 1.9
   * - ``partial``
     - 1.3
     - 1.3
     - 1.2
   * - ``n512``
     - 3.7
     - 3.8
     - 3.9
   * - ``hop_offsets``
     - 1.0
     - 2.8
     - 2.9
   * - ``bad_tag``
     - 2.6
     - 2.4
     - 2.6
   * - ``one_hop``
     - 3.8
     - 3.7
     - 3.4
   * - ``gap_violation``
     - 1.8
     - 3.3
     - 3.0
   * - ``tap_stall``
     - 2.8
     - 2.6
     - 2.7
   * - ``reset_core``
     - 2.0
     - 2.0
     - 2.0
   * - ``reset_fabric``
     - 2.7
     - 2.7
     - 2.6
   * - ``enables_resets``
     - 5.5
     - 5.0
     - 4.8
   * - total
     - 34.4
     - 36.8
     - 35.5

``make sim`` passes all 26 runs in 110.9 s. ``hop_offsets`` gains about
1.8 s with the copies for mutant 4 and the refused occasion, and
``gap_violation`` about 1.4 s, mostly in the engine periods of their
occasions. The status sweep and the ``MAT_ADDR`` resets do not show
against the spread from the load. The margin to the bench's 40 s is
about 3 s at this load.

Not checked
~~~~~~~~~~~

- The mutant check itself was not run again, so the verdicts above come
  from the bench built against its mutated design with each mutant on,
  not from the check.
- Coverage was not rerun.
- ``make sim-clock`` was run only for the four changed runs, from a build
  at ``-O0``. All four pass.
- The pass on d82d461 was built with the options of ``make sim``, and the
  build against the mutated design with those of the mutant check, both
  with C++ at ``-O0``.

Taken out again
~~~~~~~~~~~~~~~

CI on fb2cf81, the first commit with the folds, failed its top sign-off
job: sign-off's C++ build of the bench did not end within its 60-minute
time-out in any of its three builds::

   ERROR bench        0 of 1 items passed, 3614 s
           error run: make had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR coverage     1 of 2 items passed, 3616 s
   ERROR mutants      0 of 1 items passed, 3672 s

The slice's sign-off job failed the same way, since its bench is the
top's. The machine was loaded (CI at four threads beside the top's
sign-off and the release checks, load average about 20), but the earlier
bench check already took 2,204 s of that hour in the CI run on 790c25c,
and the folds add call sites of long test tasks to the one generated C++
file that takes most of the build. How much of the overrun is the bench
and how much the load was not measured. The bench went back
to the 4195b1c version, so the folds, the stimulus for mutant 4 and
their failures on d82d461 stand only in 1f61b85. Sign-off's bench again
runs none of the directed runs of the mends (``make sim`` runs all 26),
and survivors 4 and 100 stay open with the three older ones. A bench
whose C++ build fits the time-out with the folds in (fewer call sites
of the long test tasks, or the folded cases in runs of their own in place of a second
pass of an existing one) is the next step.
