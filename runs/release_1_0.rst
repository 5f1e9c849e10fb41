.. ============================================================================
.. release_1_0.rst    Record of release 1.0 of pimc
.. ============================================================================

===========
Release 1.0
===========

1. Release
==========

Release 1.0 of ``pimc`` is the signed-off database of run R21c
(runs/r21_clean_chain.rst) with the views built from it:

.. table:: What the release is

   ====================  =====================================================
   Item                  Value
   ====================  =====================================================
   Commit judged         ``e2aeaeb``: RTL of ``391abdc``, flow of ``88c51aa``,
                         views/ and runs/signoff.csv of R21c. The commit that
                         carries this record changes documents only.
   Database              R21c: R21's routed block (commit ``f5144c2``) through
                         the ECO of ``4af53cc`` and the clock stage of
                         ``88c51aa``, then the final stage and GDS
   Release run           ``signoff run signoff/pimc.toml --release -j 8 --out
                         build/signoff/release``, signoff 1.6d, 60 minutes
                         on eight parallel checks
   Verdict               SIGNOFF PASS pimc: 30 passed; not applicable:
                         frozen, antenna, levels, faults
   signoff/pending       empty
   ====================  =====================================================

The release run is a run of its own on the same build folder as R21c's
sign-off (section 8 of R21c's record), and ``--release`` adds its bars
on top: nothing may be open. It also compared the figures with
runs/signoff.csv (record: 18 of 18 within 2%, the slack within 2% of
the period), which R21c's ``--record`` run had written.

2. Verdict lines
================

The check lines of build/signoff/release (the log as printed; times are
from the start of the run):

.. code-block:: text

   signoff 1.6d: pimc (block, asap7)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  bench        14 of 14 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 103 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  placement    4 of 4 items passed, 194 s
   PASS  crossings    6 of 6 items passed, 248 s
   PASS  mutants      2 of 2 items passed, 302 s
   PASS  grid         7 of 7 items passed, 313 s
   PASS  gatesim      22 of 22 items passed, 610 s
   PASS  lvs          7 of 7 items passed, 769 s
   PASS  macros       11 of 11 items passed, 1131 s
   PASS  rtl          7 of 7 items passed, 1223 s
   PASS  power        3 of 3 items passed, 1368 s
   PASS  drc          3 of 3 items passed, 1523 s
   PASS  electrical   13 of 13 items passed, 1700 s
   PASS  parasitics   3 of 3 items passed, 1704 s
   PASS  slack        36 of 36 items passed, 1712 s
   PASS  corners      11 of 11 items passed, 1714 s
   PASS  ir           2 of 2 items passed, 2568 s
   PASS  exceptions   3 of 3 items passed, 2600 s
   PASS  clocks       10 of 10 items passed, 2601 s
   PASS  constrained  19 of 19 items passed, 2601 s
   PASS  sdc          20 of 20 items passed, 2602 s
   PASS  routing      6 of 6 items passed, 3564 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_workload_msps=245.76 bench_dropped_samples=0
     bench_residual_latency_cycles=12 synth_cells=1.0542e+05 die_area_um2=35158
     core_area_um2=33539 cell_area_um2=16134 wire_length_um=6.1376e+05
     power_mw=121.21 period_ns=0.889 setup_slack_ns=0.000181
     hold_slack_ns=0.008476 timed_endpoints=69855 exceptions=7
     excepted_endpoints=4 max_delays_ns=0.5
   SIGNOFF PASS pimc: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal those of R21c's ``--record`` run, as they must on the
same database.

3. What the run left out or estimated
=====================================

The command's notes, in short; each is a limit of what was judged, and
none is a waiver of the project's:

* equiv and rtl compare with ``scan_en`` and ``scan_mode`` at 0 and leave
  the 16 scan outputs out; the chains are flushed by the own check
  ``make scan-shift``. rtl proves 40,499 of 42,540 compare points and
  rests 2,041 (FIR branch and conjugate-product bits among them) on
  20,000 random cycles.
* crossings takes the scan inputs and ``scan_en`` as 0 and judges
  structure only.
* mutants: 16 draws were set aside by rule (a RAM's idle pins, unused
  reads, word order, scan mode) and redrawn. The two survivors are the
  two of the testbench notes (tb/README.rst, "Surviving mutants").
* lvs and drc take the SRAM and register-file macros as black boxes with
  their LEF pins; the kit has no LVS deck, so the GDS's metal and vias
  were traced to the cells' pins and no device was extracted. The deck
  ran on 75 of the die's 374 windows, and 49,028 markers in 18 rules
  that stock blocks break too were not judged.
* power and IR drop: activity from a run without cell delays (no glitch
  power); the macros' power only as their Liberty states, so both are
  estimates. The drop is static, with ideal supplies at the 280 VDD and
  324 VSS points of the bump array.
* slack: paths that touch the macros are estimates, since their timing
  views are typical only. One set of RC rules serves SS and FF.
* electrical: neither Liberty nor the SDC limits fanout.
* constrained: ``rst_n`` is timed by ``set_max_delay`` alone.
* routing: nets with a non-default rule were held to the LEF's spacing,
  not to that rule's.

4. Views
========

``make handoff`` wrote the views from R21c's final database, one corner a
session, and ``make release-views`` copied the committed ones to views/.
The rebuilt check (5 of 5) found the committed views equal to that build.

.. table:: Views of release 1.0

   ============================  ====================  =====================  ==================
   View                          Where                 Generator              sha256 (first 16)
   ============================  ====================  =====================  ==================
   LEF abstract                  views/pimc.lef        flow/handoff.tcl       4db81d3fa0fea77b
   Liberty, SS                   views/pimc_SS.lib     flow/handoff.tcl       fcb70887fef42f72
   Liberty, TT                   views/pimc_TT.lib     flow/handoff.tcl       99340df0286a8091
   Liberty, FF                   views/pimc_FF.lib     flow/handoff.tcl       47cccaed3bedd191
   Clock latency table           views/                scripts/check_clock    16f8829838567ef4
                                 pimc_clock_latency    .tcl
                                 .rpt
   GDS                           build/flow/handoff/   make handoff (copy of  build product
                                 pimc.gds              11_final.gds)
   Routed netlist, SDC of both   build/flow/handoff/   flow/handoff.tcl       build products
   modes, SPEF of SS, TT, FF
   ============================  ====================  =====================  ==================

The views were read back in a top-level session at SS, TT and FF (R21c's
record, section 9): every port group meets its budget, and the clock
paths of the models match the block's latency table within the 5% late
derate. The shortest clock path of the models, 196.9 ps at SS against the
block's 214.3 ps, is not explained. Only the functional mode was read
back, and the views were not checked inside a real chip.

5. Exit criteria
================

.. table:: Exit criteria of the requirements at release 1.0

   ================================================================  ============================================
   Criterion                                                         State
   ================================================================  ============================================
   The full sign-off run passes                                      met: SIGNOFF PASS, 30 passed (this run);
                                                                     29 passed in R21c's ``--record`` run
   ... together with the slice-placement check                       met: SLICES PASS after the ECO (R21c)
   ... and the loop-latency test                                     met (R21c's own checks)
   The four-path workload fills every occupied slot, none dropped    met: 245.76 Msps on every path, 0 dropped
   The residuals match the model bit for bit                         met: bench 14 of 14, gatesim 22 of 22
   Release bars (``signoff run --release``)                          met: SIGNOFF PASS (this run)
   ================================================================  ============================================

6. Open at release
==================

* Setup at SS holds by 0.2 ps. Any change to the layout needs the whole
  sign-off again.
* When the release run ran, the whole chain with the ECO's capturing
  registers and the clock stage had not yet run in one ``make signoff``
  from an empty build folder. Run R22 (runs/r22_clean_rebuild.rst) did so
  afterwards at the same commit, rebuilt R21c bit for bit and ended
  SIGNOFF PASS with every own check passed.
* The spline's product logic stays outside the slice column (review
  finding S1), the scan-enable tree is a chain of 22 buffers (1,985 ps at
  SS), two mutants survive with no output effect, and the block resets
  only with its clock running.
