Flat timing of the hierarchy
============================

Sign-off times the top against the slice's Liberty view, so it can't see
a path that crosses the slice edge as the layout has it, nor hold inside a
slice under the top's tree. ``make check-flat-timing`` therefore links the
top's final netlist with the slice's final netlist in OpenSTA (``sta``),
reads the slice's SPEF once for each of the eight instances with
``read_spef -path`` and the top's own SPEF, and reads the top's SDC in
each mode through ``SIGNOFF_MODE``. Each mode and corner is a session of
its own (SS with the slow Liberty files, FF with the fast ones, the same
extraction at both, since ASAP7 has one set of rules). The slice's SRAMs
get the 10% derate that their own level's SDC gives them.

A session fails on negative setup or hold slack, and on any driver of a
loaded net that carries no parasitics, because a wrong instance path
would leave a slice unannotated and its timing optimistic. In ``func`` it
also holds each slice's mean register arrival within 50 ps of the top
registers that exchange data with it, and the latest slice register
within 500 ps of insertion, for the reasons given in the record of the
physical checks.

Not run on the hierarchy
------------------------

The top never reached a final netlist in this round. Its last database
is the clock tree (``4_cts``), and a later tree run stopped on RSZ-0060
in hold repair. Without ``6_final.v`` and ``6_final.spef`` of the top,
every session of ``make check-flat-timing`` fails at once::

   FAIL setup: no file .../srs_chest/base/6_final.v

so the flat figures of the hierarchy, and the boundary items that only a
flat session measures, are still open.

Slice alone
-----------

Until the top's final netlist exists the same script runs on the slice
alone with its own SDC and SPEF (``make check-flat-timing
FLAT_SLICE_ONLY=1``). Each session took 25 to 31 s and under 1 GB, and the
six took 2 min 51 s on one thread.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - TNS
   * - func
     - SS
     - +3.6
     - +2.3
     - 0
   * - func
     - FF
     - +308.1
     - +8.9
     - 0
   * - scan_shift
     - SS
     - +5,489.4
     - +40.0
     - 0
   * - scan_shift
     - FF
     - +5,684.7
     - +10.1
     - 0
   * - scan_capture
     - SS
     - +3.6
     - +2.3
     - 0
   * - scan_capture
     - FF
     - +308.1
     - +8.9
     - 0

Setup agrees with the slice's sign-off run (+3.6 ps). Hold at SS reads
+2.3 ps against sign-off's +2.7 ps over all corners. The 382 drivers
without parasitics are the tree's dummy loads and four tie cells, which
drive no load.

Slice ECO variant
-----------------

Once the slice's ECO variant had a final database (``eco/6_final``,
02:35 UTC), the six sessions ran again on it, in 3 min 35 s. Setup holds,
and hold fails at FF in ``func`` and ``scan_capture`` on one endpoint::

   u_rotator/u_cmul/ri_high[14]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  218.1  215.9   -2.2 (VIOLATED)
   flat_timing func fast: 1 failed

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func, scan_capture
     - SS
     - +3.5
     - +12.5
     - 0
   * - func, scan_capture
     - FF
     - +307.4
     - -2.2
     - -2.2
   * - scan_shift
     - SS
     - +5,490.3
     - +40.0
     - 0
   * - scan_shift
     - FF
     - +5,684.8
     - +10.2
     - 0

The path is a chain link from ``adj_data_q[1]`` through two buffers
(``hold17389``, ``place15627``) into the scan input of a multiplier
register. Its launch clock arrives at 152.9 ps and its capture clock at
213.6 ps at FF, so 61 ps of skew nearly cancel 63 ps of data path. The SDFH
library hold check on SI carries no condition on SE, so it is timed with
``scan_en`` held low too. In the base variant the worst hold at FF was
+8.9 ps. The ECO database therefore misses hold by 2.2 ps, and the miss
is left to the ECO, which can add one delay cell on that net.

Failure on bad inputs
---------------------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - slice SDC copy with a 900 ps period and 40 ps of hold uncertainty
     - setup -113.6 ps (TNS -17,662.7 ps), hold -29.7 ps, both fail
   * - slice SPEF copy with every second net removed
     - 33,900 loaded drivers without parasitics, fail. Setup read +8.3 ps,
       better than the true +3.6 ps, which is the hazard the item guards.

Stitched parasitics
-------------------

Each flat session read the slice's SPEF once per instance with ``-path``
and the top's SPEF apart. The timer does not join the two halves of a net
that crosses a slice port, so the top's loads of a slice output, and the
slice's loads of a top driver, had no parasitics: 3,025 loaded drivers on
the routed top of a88d353. ``checks/spef_stitch.py`` (9527cc5) writes one
flat SPEF instead, with every slice net under its instance path and each
crossing net merged at one node per slice pin. The parasitics verdict now
counts loads through the block ports, since a driver inside a slice
reaches only the port on its own net; with the old count, a stitched file
with one merged net removed still passed.

.. list-table::
   :header-rows: 1

   * - func, slow (a88d353 top, eco slice)
     - split reading
     - stitched
   * - loaded drivers without parasitics
     - 3,025
     - 0
   * - setup WNS
     - -40.5 ps
     - -59.8 ps
   * - hold WNS
     - -24.3 ps
     - -6.0 ps

The same file with the merged net ``slice_cor_data[0]`` removed fails the
verdict (1 loaded driver without parasitics), and a missing or truncated
top SPEF stops the check before any session. On the routed top of
9d21812 every session reads 0 loaded drivers without parasitics
(``runs/closure.rst``).
