Release 1.0
===========

Release 1.0 of Thionvel-SCE is the layout of the release run, in a clean
checkout beside the main one: the slice, and the top through its
detailed route, built on d82d461; the top's ECO, both levels' sign-off
and every own check run on e2c72f2, which adds only the ECO's route in
sessions of its own and the stamps of each step's inputs. The release
commit is e2c72f2. The run and each of its steps are in the
release record (``runs/release.rst``); this note gives the state of each
level against the specification's targets. Timing and power figures
that touch the SRAMs rest on their abstract, typical-only views and are
estimates.

**State.** ``srs_slice`` is signed off: SIGNOFF PASS with 29 checks,
and ``signoff run --release`` on the same layout also ends SIGNOFF
PASS with 29 checks. ``srs_chest`` is not signed off: its sign-off ends
SIGNOFF FAIL with 27 checks passed, failing slack (setup -5.8 ps at SS
on one path) and electrical (one pin over the slew limit). Release 1.0
therefore hands the top over as a layout that is not signed off, with its misses and
their causes below.

How it was run
--------------

``make signoff THREADS=12`` started on d82d461 in an empty build folder
beside the main checkout, so that sign-off compared the lock. The run
is longer than a working session, and each build step leaves a stamp of
its inputs (``flow/release_key.sh``), so it was taken up again with
``make release-build`` in later sessions. On d82d461 the top's ECO
stopped in its first route (DRT-1231, then a retry that could not clear
the stopped attempt's markers); e2c72f2 changes only the ECO's route
sessions and the stamps, and ``make release-restamp
RESTAMP_FROM=d82d461`` carried the stamps of every step up to the top's
detailed route, whose inputs are the same on both commits. The ECO, the
bump feed points, both levels' sign-off and every own check ran on
e2c72f2.

Per level
---------

.. list-table:: srs_slice, sign-off on the release run
   :header-rows: 1

   * - item
     - target
     - release 1.0
   * - setup, func and scan_capture
     - met at SS, TT and FF
     - +8.9 / +256.3 / +306.1 ps
   * - setup, scan_shift
     - met
     - +5,548.7 / +5,646.0 / +5,695.8 ps
   * - hold, every mode
     - met
     - +24.3 / +17.2 / +6.6 ps
   * - router, DRC, LVS
     - clean
     - 0 violations; 0 DRC violations (18,159 markers in 14 rules that
       stock blocks break too, not judged); LVS pass
   * - clocks
     - port registers within 50.9 ps of their mean; own: skew 101.7 ps,
       insertion 500 ps
     - sign-off clocks pass; own: skew 69.6 ps, insertion 351.0 ps at SS
       (50.4 and 223.5 ps at FF)
   * - power and IR
     - IR at most 0.4% at full load
     - 25.39 mW at TT, 16.06 mW of it in the SRAMs; IR 0.239% (estimates)
   * - cells, utilization, SLVT, gated flops
     - 53%, at most 32% SLVT, at least 90% gated
     - 66,759 placed (56,838 logic); 53.41%; 2.13%; 90.24%
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks, lock and record included; with
       ``--release`` also SIGNOFF PASS, 29 checks

.. list-table:: srs_chest, sign-off on the release run
   :header-rows: 1

   * - item
     - target
     - release 1.0
   * - setup, func and scan_capture
     - met at SS, TT and FF
     - **-5.8 ps at SS** on one endpoint (``tap_tready`` to
       ``u_align_ctrl/merge_active``); +82.2 ps TT, +130.5 ps FF
   * - setup, scan_shift
     - met
     - +6,457.5 / +6,552.4 / +6,607.6 ps
   * - hold, every mode
     - met
     - +8.3 / +8.5 / +3.7 ps
   * - router, DRC, LVS
     - clean
     - 0 violations; 0 DRC violations (450,193 markers in 19 rules that
       stock blocks break too, not judged); LVS pass
   * - electrical
     - slew at most 320 ps
     - **one pin over**, ``u_tap_merge/place18666/A``: 375.4 ps SS,
       346.4 ps TT, 330.6 ps FF
   * - clocks
     - port registers within 50.9 ps of their mean, clock-pin slew 60 ps
     - clk_core 39.4 / 37.0 / 44.6 ps, clock pins 52.06 ps at TT: pass
   * - own clock check
     - skew 101.7 ps, insertion 500 ps, slices within 50 ps of the
       registers facing them
     - **skew 136.1 ps, insertion 742.8 ps at SS**; 87.2 and 456.6 ps at
       FF; slices -4.6 to +23.5 ps at SS, -6.9 to +33.9 ps at FF
   * - hold buffers
     - a small share of the top's cells
     - 10,570 of 57,342 placed cells (18.4%)
   * - power and IR
     - IR at most 2.0% at full load
     - 215.95 mW at TT, 208.66 mW of it in the slices and SRAMs; IR 1.114% VDD, 1.349% VSS (estimates)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL: 27 checks pass; slack and electrical fail

Own checks
----------

Our own checks ran on e2c72f2 in the release's build folder
(``make release-check-*``), at two or three threads beside the sign-off
runs.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``phys-slice``
     - pass: utilization 53.41%, SLVT 2.13%, gated flops 90.24%, clk_core
       skew 69.6 ps and insertion 351.0 ps at SS
   * - ``scan-flush-slice``, ``flat-timing-slice``
     - pass
   * - ``reset-x-slice``, ``reset-x-slice-netlist``
     - pass: no unknown control value, from RTL and from the final netlist
   * - ``phys-chest``
     - **fails** at SS: clk_core skew 136.1 ps (bar 101.7) and insertion
       742.8 ps (bar 500), clk_fabric insertion 608.3 ps, each slice's
       latest register 686.3 to 725.2 ps; passes at FF; utilization,
       SLVT 3.30%, gated flops 91.80%, layers, channels (9.984 to
       9.990 um) and the slices' offsets (-4.6 to +23.5 ps at SS) pass
   * - ``scan-flush-chest``
     - pass: the scan chains flush on the final netlist
   * - ``flat-timing``
     - **fails**: func setup -7.3 ps at SS, scan_capture -5.6 ps, func
       hold -11.1 ps at FF; 0 loaded drivers without parasitics
   * - ``reset-x-chest``, ``reset-x-chest-netlist``
     - pass
   * - ``loop``, ``loop-corner``
     - pass: longest alignment loop 28 cycles
   * - ``power-ratios``
     - pass: idle 9.4% and partial 54.6% of 86.0 mW at full load
       (standard cells; slices 1.3% and 50.7%, the top's own cells 96.9%
       and 98.2% of 7.2 mW), estimates
   * - ``sram-idle``
     - pass: none of the 50 SRAMs enabled in the idle window
   * - ``ir-125``
     - pass: at 1.25 times full load, top 1.221% VDD and 1.333% VSS,
       slice 0.311% and 0.324%, together 1.533% and 1.657% against 3%
       (estimates)

Hand-off views
--------------

``make handoff THREADS=4`` ran in the release's build folder after the
release summary and wrote 52 files, 767 MB, into ``build/handoff``: the
top's GDS with the slices merged, the slice's LEF and its slow, typical
and fast Liberty views, the final netlists of both levels, sign-off's
SPEF of each level at SS, TT and FF, the SDC of func, scan_shift and
scan_capture at both levels, the power reports of the three workloads
for the top and each slice with the ratio table and the drop analyses at
1.25 times full load, and both sign-off reports with the summary. None
of it is committed. The views hand over a top that is not signed off:
its two sign-off misses and our two failing checks go with it, as listed
here and in the integration notes.

What stays open
---------------

- the top's setup miss at SS: the tap merge's ``merge_done`` is
  combinational from the input port ``tap_tready``, and reaches
  ``merge_active`` and ``occasion_done_q`` in the hub in the same cycle.
  A registered ``merge_done`` removes the path; ``merge_active`` then
  holds one cycle longer, and a Gram command due in that cycle would be
  discarded, so that case needs its test first. It is an RTL change and
  needs the whole top built again
- the top's one slew pin, on a 182 um net across the hub's corner with
  no free site for a repeater in its box
- our clock check at SS and our flat timing, as in the pending list
- global route overflow 235 ahead of the detailed route (DR-2)
