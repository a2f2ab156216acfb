Interface
=========

This document gives what is seen at the ports and registers of
``srs_chest`` and at the ports of ``srs_slice``. The processing behind them
is in the SRS channel estimator specification.

Top ports
---------

Every port is timed against its clock in every mode. Inputs are driven by
``BUFx4_ASAP7_75t_L`` and outputs load 10 fF.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 
     - 983.04 MHz core clock
   * - ``clk_fabric``
     - in
     - 
     - 400 MHz fabric clock, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - async
     - core reset, low for at least 32 ``clk_core`` cycles
   * - ``rst_fabric_n``
     - in
     - async
     - fabric reset, low for at least 8 ``clk_fabric`` cycles
   * - ``fft_valid[7:0]``
     - in
     - core
     - sample valid, one bit a stream (slice s gets stream s)
   * - ``fft_iq[255:0]``
     - in
     - core
     - stream s in bits ``32s+31:32s``, ``{Q, I}``
   * - ``fft_antenna[23:0]``
     - in
     - core
     - antenna within the slice, 3 bits a stream
   * - ``fft_hop[15:0]``
     - in
     - core
     - hop index, 2 bits a stream
   * - ``fft_comb[71:0]``
     - in
     - core
     - comb position from the occasion's first, 9 bits a stream
   * - ``tap_tvalid``, ``tap_tready``
     - out, in
     - core
     - AXI4-Stream handshake
   * - ``tap_tdata[127:0]``
     - out
     - core
     - four taps, tap j in bits ``32j+31:32j``, ``{Q, I}``
   * - ``tap_tlast``
     - out
     - core
     - last beat of a packet (one row of one slice)
   * - ``tap_tuser``
     - out
     - core
     - first beat of an occasion
   * - ``ahb_*``
     - 
     - fabric
     - AHB-Lite slave: ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hwdata[31:0]``, ``hready`` in; ``hreadyout``, ``hrdata[31:0]``,
       ``hresp`` out
   * - ``scan_en``, ``scan_mode``
     - in
     - 
     - scan shift enable and test mode
   * - ``scan_in[37:0]``, ``scan_out[37:0]``
     - in, out
     - 
     - chains 0 to 31 pass through slice ``c / 4``, 32 to 36 are the top's
       core chains, 37 the fabric chain

Tap stream
~~~~~~~~~~

Each non-discarded occasion leaves as ``64 x S`` packets of two beats,
where S is the number of slices in its set. Packets come in the order of
rows tau = 0 to 63, and within a row in increasing slice order. Beat 0
holds antennas 0 to 3 of the slice, beat 1 antennas 4 to 7. The receiver
knows S from ``SLICE_EN`` and the ``WINDOW_MISS`` flags. ``tap_tvalid``
stays high until accepted, and the beat is held stable.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave supports 32-bit word transfers (``hsize`` 2) of any burst type.
Other sizes and unmapped addresses give an ``OKAY`` response, reads return
zero and writes are ignored and set no flag. ``hprot`` is not used. The
slave inserts wait states only on a ``MAT_ADDR`` write while the previous
matrix word is still on its way to the core: at most 14 ``clk_fabric``
plus 14 ``clk_core`` cycles (20 fabric cycles at the rated clocks). It
inserts none while the fabric sees ``rst_core_n`` low.

Registers
---------

All registers are 32 bits at word addresses. Fields not listed read zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5343_4501
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``
   * - 0x008
     - ``SLICE_EN``
     - RW
     - 0xFF
     - [7:0] slice enables
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [7:0] slice ready, [15:8] slice busy (the slice holds an occasion,
       or an occasion record of the top holds the slice), [16] core idle
       (no occasion record of the top in use), [17] matrix word pending
   * - 0x010
     - ``ERROR``
     - W1C
     - 0
     - [7:0] ``OVERRUN`` per slice, [15:8] ``TAG_ERROR`` per slice,
       [23:16] ``WINDOW_MISS`` per slice, [24] ``TAP_OVERRUN``,
       [25] ``CFG_LOCKED``, [26] ``ABANDON``
   * - 0x014
     - ``DROPS``
     - RO
     - 0
     - [15:0] samples dropped for overrun, all slices, saturating;
       [31:16] occasions whose taps were discarded, saturating
   * - 0x018
     - ``OCCASIONS``
     - RO
     - 0
     - [15:0] occasions whose last tap has left, wrapping
   * - 0x020
     - ``NUM_POS``
     - RW, locked
     - 64
     - [9:0] N
   * - 0x024
     - ``NUM_HOPS``
     - RW, locked
     - 1
     - [2:0] H
   * - 0x028 to 0x034
     - ``HOP_START0`` to ``3``
     - RW, locked
     - 0
     - [8:0]
   * - 0x038 to 0x044
     - ``HOP_END0`` to ``3``
     - RW, locked
     - 63
     - [8:0]
   * - 0x048
     - ``COVER_ROOT``
     - RW, locked
     - 0
     - [15:0]
   * - 0x04C
     - ``COVER_SHIFT``
     - RW, locked
     - 0
     - [15:0]
   * - 0x050
     - ``TAP_STEP``
     - RW, locked
     - 0
     - [15:0] phase step a position and a tap
   * - 0x054
     - ``SHIFTS``
     - RW, locked
     - 0x0F16
     - [4:0] ``PROJ_SHIFT`` (22), [12:8] ``GRAM_SHIFT`` (15)
   * - 0x100 to 0x11C
     - ``MAT_DATA0`` to ``7``
     - RW
     - 0
     - coefficient j of the staged matrix word, ``{Q, I}``
   * - 0x120
     - ``MAT_ADDR``
     - RW
     - 0
     - [8:0] word address; a write commits the staged word; [31] pending
       (read only)

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CTRL``, ``SLICE_EN``, the configuration registers, ``MAT_DATA`` and
``MAT_ADDR`` are held on the fabric side. ``STATUS``, ``ERROR``, ``DROPS``
and ``OCCASIONS`` are copies that the status channel brings from the core,
so they show the core's values as of the last status transfer. A change in
the core reaches them within 9 ``clk_fabric`` plus 6 ``clk_core`` cycles
(28.6 ns), except as the ``ERROR`` rows below give. The matrix pending bit
(``STATUS`` [17], ``MAT_ADDR`` [31]) and ``CFG_LOCKED`` are kept on the
fabric side.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a read of a fabric-side register in the transfer after a write to it
       that was taken
     - returns the new value
   * - a write to a locked register while ``RUN`` is 1
     - ignored, ``CFG_LOCKED`` set, ``OKAY``. The lock follows the fabric's
       ``RUN``, so a write in the transfer after the one that clears
       ``RUN`` is taken.
   * - a configuration write taken after ``RUN`` is cleared, while accepted
       occasions still drain
     - those occasions finish with the N, H and slice configuration that
       they started with. The slices get the new values in the replay of
       their next enable.
   * - ``RUN`` set in the transfer after configuration writes
     - the mirror sends every written configuration register to the core
       before ``RUN`` rising, and ``RUN`` falling before any configuration
       register, so the core never runs on old values
   * - ``SLICE_EN`` or ``RUN`` changed during an occasion
     - takes effect at the next occasion start; occasions already
       accepted finish in their own set
   * - a slice's ``SLICE_EN`` bit (or ``RUN``) cleared and set again before
       the slice has stopped
     - a draining slice finishes draining, is reset and stopped, and then
       runs its whole enable sequence with a new configuration replay. A
       slice that is still enabling is reset and stopped without reaching
       ready, and then enabled again.
   * - a matrix write during a Gram product
     - the store's reads come first and the word is written in the first
       cycle without a read, within 64 core cycles of its arrival. The
       occasion in progress may use old and new coefficients in a free
       order.
   * - two ``MAT_ADDR`` writes in a row
     - the second waits (``hreadyout`` low) until the first has reached the
       core
   * - a ``MAT_ADDR`` write while the fabric sees ``rst_core_n`` low
       (from the second or third ``clk_fabric`` edge after it falls), or
       in the two ``clk_fabric`` cycles after it rises
     - taken without wait states. Its word is lost, except that in the two
       cycles after the rise it takes effect or is lost. A word waiting,
       on its way or committed after the fall when the fabric sees the
       reset is lost too, and the pending bit clears. Words written before
       the reset stay in the matrix store.
   * - a ``MAT_ADDR`` write after another while ``clk_core`` is stopped
       and ``rst_core_n`` is high
     - waits until ``clk_core`` runs, so the host writes the matrix only
       with the core clock running or the core in reset
   * - a ``MAT_DATA`` write while the previous matrix word is pending
     - changes only the staged word. The word in flight was copied when its
       ``MAT_ADDR`` write was taken and is not affected.
   * - a matrix word, an ``ERROR`` clear and a register update waiting for
       the mirror channel together
     - the matrix word goes first, then the clear, then the register
   * - a sample while the slice's pass runs, or for a busy bank pair
     - dropped, ``OVERRUN`` set, drop count raised
   * - a sample with an unexpected hop tag or position
     - dropped, ``TAG_ERROR`` set
   * - overruns in several slices in one cycle
     - the drop count rises by one for each slice and stops at 65,535
   * - an occasion start while the reception record still holds an
       occasion that has been fully received but has not moved on to the
       ready record (it moves once it is ready and the ready record is
       free)
     - the new occasion is not received and no stream is forwarded. Up to
       the next start sample, each of its samples on the stream of a
       slice that was ready at its start is dropped, sets that slice's
       ``OVERRUN`` and raises the drop count by one. The received
       occasion goes on to its fit.
   * - an occasion start while a ready slice has no free bank pair (its
       two pairs held by the ready and fit records, or one with N > 256)
     - the occasion is received by the other ready slices, and the
       slice's samples are dropped and counted as above. With no slice
       left the top keeps no record.
   * - an occasion whose streams stop, or whose hops can't all arrive
     - after 2^20 cycles with no forwarded sample and no correlation
       burst the occasion is abandoned, ``ABANDON`` set, and its slices
       drop what they received of it
   * - a start sample on the lowest slice's stream of the occasion in
       reception, in the cycle in which a hop's correlation window closes
     - the new occasion takes the reception record with every ready slice.
       No ``WINDOW_MISS`` is raised for the abandoned hop, and its pending
       ``CORRECT`` is dropped. ``ABANDON`` is set.
   * - a slice's correlation burst outside the window
     - the slice leaves the occasion and drops what it received of it,
       ``WINDOW_MISS`` set
   * - a Gram product while the taps of any earlier occasion are still
       leaving
     - the new occasion's taps are discarded, ``TAP_OVERRUN`` set. The top
       decides in the ``GRAM``'s slot at its command register, 12 cycles
       before the Gram product starts (T_g - 12), also when a ``CORRECT``
       takes that slot. The earlier taps count as leaving up to and
       including the cycle in which their last beat is accepted.
   * - an ``ERROR`` clear and a new error of the same bit in one cycle
     - the bit stays set
   * - an error raised in the core while an ``ERROR`` clear is on its way
       there
     - an error raised before the clear reaches the core is cleared with
       it. One raised in that cycle or later stays set.
   * - a read of ``ERROR`` after a W1C write to it
     - a read whose address phase is the write's data phase still returns
       the bits that the write clears, except ``CFG_LOCKED``, which clears
       at once. Any later read returns them cleared. Errors raised in the
       core after the clear show only from the third status transfer
       received after the clear has completed, because the first two may
       carry a status taken before the clear.
   * - a W1C write to ``ERROR`` while an earlier clear is still crossing
     - both take effect, in order. Clears written while one waits for the
       channel are merged into one.
   * - an AHB access during a fabric reset, or in the two or three
       ``clk_fabric`` cycles after ``rst_fabric_n`` rises
     - ignored, ``hreadyout`` high, ``OKAY``; the slave leaves reset on the
       second or third rising edge after ``rst_fabric_n`` rises, and the
       first transfer whose address phase follows the third edge is served
   * - samples during a core reset, or in the two or three ``clk_core``
       cycles after ``rst_core_n`` rises
     - ignored; the core leaves reset on the second or third rising edge
       after ``rst_core_n`` rises
   * - a read of ``STATUS``, ``ERROR``, ``DROPS`` or ``OCCASIONS`` during a
       core reset, or after it before the first status transfer
     - returns the last word that the core sent before the reset, whole.
       The first word after the reset has landed 5 ``clk_core`` plus 4
       ``clk_fabric`` cycles after ``rst_core_n`` rises, so a host polls
       ``STATUS`` for the slices only after that.
   * - a register write in flight across a core or fabric reset
     - takes effect with its data or is lost

Slice ports
-----------

All slice ports are registered inside the slice and are on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - gated clock from the top, synchronous reset from a top register
   * - ``fft_valid``, ``fft_iq[31:0]``, ``fft_antenna[2:0]``,
       ``fft_hop[1:0]``, ``fft_comb[8:0]``
     - in
     - one sample stream
   * - ``cor_valid``, ``cor_data[41:0]``
     - out
     - correlation burst, four beats: C0.re, C0.im, C1.re, C1.im
   * - ``adj_valid``, ``adj_cmd[1:0]``, ``adj_data[31:0]``
     - in
     - commands: 0 ``CORRECT`` (``{a1, a0}``), 1 ``FIT``, 2 ``GRAM``
       ([0] discard), 3 ``END`` ([0] keep)
   * - ``coef_valid``, ``coef_data[31:0]``
     - in
     - matrix coefficient for the Gram product, ``{Q, I}``
   * - ``cfg_valid``, ``cfg_addr[3:0]``, ``cfg_data[15:0]``
     - in
     - configuration write
   * - ``tap_avail``, ``tap_valid``, ``tap_data[31:0]``
     - out
     - tap rows waiting, tap word valid, tap ``{Q, I}``
   * - ``tap_pull``
     - in
     - request for the oldest waiting row
   * - ``sts_overrun``, ``sts_tag_error``, ``sts_busy``
     - out
     - one-cycle pulses a dropped sample. ``sts_busy`` is high from the
       third cycle after a start sample that the slice takes is at its
       ``fft_`` port, until the cycle after the slice holds no occasion
       (its engine finished and its last row's eighth word sent).
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - scan

Outcomes at the slice ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top sends one command a cycle on ``adj_`` to all slices, with a mask
for each. Its own schedule keeps most of the cases below from arising,
and the table gives what the slice does if they do.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``GRAM``, ``CORRECT`` and ``FIT`` due in the same cycle at the top
     - ``CORRECT`` keeps its slot, so the alignment loop is not lengthened.
       ``GRAM`` follows in the next cycle and is at the ``adj_`` port in
       T_g - 7, which the slice takes in time (the engine first reads its
       discard flag in T_g - 1). ``FIT`` waits for a cycle in which
       neither is due.
   * - a sample other than a start sample after hop h >= 1 has ended and
       before its correction pass has finished (the pass waits for
       ``CORRECT`` or runs)
     - dropped, ``sts_overrun`` pulse
   * - a start sample while a correction pass runs
     - dropped as an overrun, and the slice does not start the new
       occasion. Its later samples are dropped as overruns while the pass
       runs and are then checked against the occasion that the slice still
       holds (tag errors when it holds none).
   * - samples of an occasion whose start sample was dropped for busy bank
       pairs
     - dropped as overruns until the next start sample
   * - a start sample while an occasion is in reception and no pass runs
     - the occasion in reception is abandoned, and the new one takes its
       bank pair
   * - ``CORRECT`` while the slice awaits no pass, or in the cycle in which
       it takes a start sample
     - ignored
   * - ``END`` keep while no one-hop occasion waits for it, or ``END`` drop
       while no occasion is in reception or in the cycle in which the
       slice takes a start sample
     - ignored
   * - a sample other than a start sample while a one-hop occasion waits
       for ``END`` keep
     - dropped, ``sts_tag_error`` pulse
   * - ``FIT`` while the engine runs
     - the engine starts again on the new occasion and the one in progress
       is lost. The top sends ``FIT`` no closer than ``P_e``, so this does
       not arise.
   * - ``tap_pull`` up to the sixth word of a row being sent, or with no
       row waiting
     - ignored. A pull in the seventh or eighth word requests the next
       row.
   * - two or more slices reaching their configuration replay together
     - slices that ask in the same cycle share one replay of the 14
       registers. A slice that asks while a replay runs gets the next one.

Slice configuration addresses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - register
   * - 0
     - ``NUM_POS`` [9:0]
   * - 1
     - ``NUM_HOPS`` [2:0]
   * - 2 to 5
     - ``HOP_START0`` to ``3`` [8:0]
   * - 6 to 9
     - ``HOP_END0`` to ``3`` [8:0]
   * - 10
     - ``COVER_ROOT``
   * - 11
     - ``COVER_SHIFT``
   * - 12
     - ``TAP_STEP``
   * - 13
     - ``SHIFTS``: [4:0] ``PROJ_SHIFT``, [12:8] ``GRAM_SHIFT``
