Scan flush of the slice and top netlists
========================================

Sign-off does not trace scan chains, so ``make check-scan-flush`` does it
for both levels (``LEVEL=slice`` or ``LEVEL=chest`` runs one). It was run
on the slice's ECO netlist and on a netlist of the top's database after
its clock tree.

The check has two parts:

- ``checks/scan_flush.py`` reads the netlist and follows each chain from
  ``scan_in[i]`` through SI and QN pins, buffers and inverters to
  ``scan_out[i]``. It fails on a chain that does not close, forks, loops
  or ends on another port, on a flop that is on two chains, on a scan flop
  on no chain, on a flop without scan and on a chain over 2,000 flops. At
  the top, a chain passes a slice as a block whose four chains are traced
  first, and chain c must enter slice c / 4 on ``scan_in[c % 4]``, as the
  interface gives.
- Icarus then simulates the netlist in shift mode (``scan_en`` and
  ``scan_mode`` high, both clocks from one 100 MHz source through their
  gates). A one walks across the chains, and a random stream follows, for
  the longest chain's length plus 200 cycles. Every ``scan_out`` is
  compared with its input delayed by the chain's length and inverted once
  for each SDFH and inverter on the way, from its first known bit. An X
  counts as a mismatch.

The kit's combinational models are read in place, with every flavor's cell
names mapped onto the RVT models in a run-time copy of the netlist. The
sequential cells come from ``checks/scan_flush_cells.sv``, because the
clock tree has no delay in this simulation and a flop on a deeper branch
would otherwise take its neighbour's new value. Their outputs change 100 ps
after the clock edge. The SRAMs use the bench's models.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - chains
     - flops a chain
     - time
     - result
   * - ``srs_slice``
     - ``eco/6_final.v``
     - 4
     - 1,225 to 1,227
     - 2 min
     - pass
   * - ``srs_chest``
     - written from ``4_cts.odb`` (clock tree built), with the slice's ``eco/6_final.v``
     - 38
     - 929 to 1,604
     - 27 min
     - pass

The top's chains 0 to 31 are the slices' own chains, each 1,225 or 1,227
flops. Chains 32 to 36 hold the top's core flops (1,601 to 1,604) and chain
37 its 929 fabric flops, so every chain is inside the 2,000-flop limit.
Each chain inverts once for each SDFH and nowhere else, so a chain of odd
length delivers its input inverted and one of even length (1,604) delivers
it as it went in.

The top's own lines, shortened::

   chain  0:  1227 flops,  1227 inversions, through g_slice[0].u_slice.scan_in[0]
   chain 31:  1225 flops,  1225 inversions, through g_slice[7].u_slice.scan_in[3]
   chain 32:  1604 flops,  1604 inversions
   chain 37:   929 flops,   929 inversions
   38 chains, 48194 flops, 929 to 1604 a chain
   chain 0: 1227 flops, 578 bits checked, 0 mismatches
   chain 32: 1604 flops, 201 bits checked, 0 mismatches
   simulation 1592 s, 1804 shift cycles
   SCAN FLUSH PASS

The slice took 12 s to compile and 106 s to simulate 1,427 shift cycles.
The top, with its eight slices, took 46 s and 27 minutes for 1,804 cycles
in 2.3 GB. The routed slice before its ECO (``base/6_final.v``) passed in
the same way in about 70 s, and so did the top with it on three databases:
``4_cts.odb`` (21 minutes), ``3_place.odb`` and the resized placement of a
run that stopped in detailed placement. The chains were the same in every
run.

Failure on bad inputs
---------------------

We ran the check on three copies of the slice netlist before its ECO, under
``build/scan_flush/bad/``, each with one edit, passing the copy with
``SCAN_FLUSH_ARGS="--netlist ..."``. Every run failed, with make's exit
status 2.

.. list-table::
   :header-rows: 1

   * - edit
     - result
   * - SI pins of the 601st flops of chains 0 and 1 swapped
     - trace fails: ``chain 0 ends on scan_out[1]``
   * - SI of ``u_store/projection_word[251]`` tied low, which cuts chain 2
     - trace fails: ``chain 2 does not close: nothing after
       u_store/projection_word[253]$_DFFE_PP_``
   * - SE of ``u_engine/g_lane[0].u_lane/row[45]`` tied low, in chain 3
     - trace passes, the flush fails: ``chain 3: 1225 flops, 203 bits
       checked, 203 mismatches``, with X on ``scan_out[3]``

The last case shows that the simulation catches what the trace can't see,
here a flop that captures its functional input during shift.

At the top, a copy of its netlist in which slices 0 and 1 swap the nets on
``scan_in[0]`` and ``scan_out[0]`` closes every chain, but the trace fails
with ``chain 0 passes g_slice[1].u_slice.scan_in[0], the interface gives
slice 0 on scan_in[0]``.

What was not checked
--------------------

- The top has no ``6_final.v`` yet, so it was checked on a netlist written
  from its database after the clock tree, without the repairs of routing.
  The check takes the top's ``6_final.v`` as soon as the flow writes it.
- The simulation has no delays, so shift-mode hold is left to sign-off's
  timing in the ``scan_shift`` mode.
- Capture mode and the clock gates' functional enables are not simulated.

Top's final netlist
-------------------

``make check-scan-flush LEVEL=chest`` on the top's final netlist of
1cf0878 (route of e105bb1, its ECO's pads and repeaters included) with the
slice's ``eco/6_final.v``: 38 chains, 48,342 flops, 928 to 1,627 a chain,
1,827 shift cycles in 1,475 s of simulation: ``SCAN FLUSH PASS``. The
chains through the slices count 1,226 to 1,228 flops here (chain 0:
1,228 flops, 1,229 inversions, 600 bits checked, 0 mismatches), against
1,225 to 1,227 in the run above; chain 32 holds 1,627 and chain 37 928.
