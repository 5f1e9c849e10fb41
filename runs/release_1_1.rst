.. ============================================================================
.. release_1_1.rst    Record of release 1.1 of pimc
.. ============================================================================

===========
Release 1.1
===========

1. Release
==========

Release 1.1 of ``pimc`` is the ECO database of run R23
(runs/r23_eco_1_1.rst) on release 1.0's final database, with the views
built from it. It adds the saturated-residual alarm (specification,
section 7.3) and changes nothing else in functional mode.

.. table:: What the release is

   ====================  =====================================================
   Item                  Value
   ====================  =====================================================
   Commit judged         ``d023f57``: the flow, patches and configuration of
                         ``9824013``, views/1.1 and the ``pimc_eco`` rows of
                         runs/signoff.csv of R23
   Database              R23: release 1.0's final database (R21c, rebuilt
                         bit for bit by R22) through the ECO stages of
                         eco/eco.mk
   Release run           ``signoff run signoff/pimc_eco.toml --release -j 8
                         --out build/signoff/eco-release``, signoff 1.6d,
                         52 minutes on eight parallel checks
   Verdict               SIGNOFF PASS pimc_eco: 31 passed; not applicable:
                         antenna, levels, faults
   signoff/pending       empty
   ====================  =====================================================

The release run is a run of its own on the same build folder as R23's
sign-off, which wrote the record that it compares with (section 8 of
R23's record).

2. Verdict lines
================

The check lines of build/signoff/eco-release (the log as printed; times
are from the start of the run):

.. code-block:: text

   signoff 1.6d: pimc_eco (block, asap7); logs in build/signoff/eco-release
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  bench        15 of 15 items passed, 88 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 125 s
   PASS  design       14 of 14 items passed, 207 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 311 s
   PASS  crossings    6 of 6 items passed, 312 s
   PASS  mutants      2 of 2 items passed, 342 s
   PASS  gatesim      24 of 24 items passed, 515 s
   PASS  frozen       7 of 7 items passed, 532 s
   PASS  lvs          7 of 7 items passed, 728 s
   PASS  rtl          7 of 7 items passed, 939 s
   PASS  grid         7 of 7 items passed, 1122 s
   PASS  placement    4 of 4 items passed, 1272 s
   PASS  macros       11 of 11 items passed, 1276 s
   PASS  drc          3 of 3 items passed, 1288 s
   PASS  power        3 of 3 items passed, 1327 s
   PASS  electrical   13 of 13 items passed, 1540 s
   PASS  parasitics   3 of 3 items passed, 1545 s
   PASS  slack        36 of 36 items passed, 1551 s
   PASS  corners      11 of 11 items passed, 1552 s
   PASS  ir           2 of 2 items passed, 1685 s
   PASS  exceptions   3 of 3 items passed, 2270 s
   PASS  constrained  19 of 19 items passed, 2271 s
   PASS  clocks       10 of 10 items passed, 2271 s
   PASS  sdc          20 of 20 items passed, 2272 s
   PASS  routing      6 of 6 items passed, 3082 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_workload_msps=245.76 bench_dropped_samples=0
     bench_residual_latency_cycles=12 synth_cells=1.0546e+05 die_area_um2=35158
     core_area_um2=33539 cell_area_um2=16145 wire_length_um=6.1641e+05
     power_mw=121.27 period_ns=0.889 setup_slack_ns=0.000133
     hold_slack_ns=0.008482 timed_endpoints=69875 exceptions=7
     excepted_endpoints=4 max_delays_ns=0.5
   SIGNOFF PASS pimc_eco: 31 passed; not applicable: antenna, levels, faults

3. Notes of the command
=======================

The command's notes say what a check left out or estimated:

.. code-block:: text

   unread inputs that are listed: 1
   8 points in constant functions, or in code that constants switch off, are
     not counted
   compared only with scan_en = 0, scan_mode = 0
   outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3],
     scan_out[4] and 11 more
   scan_en is taken as 0, so paths along the scan chains are not searched
   scan_in[0] is taken as 0, so paths along the scan chains are not searched
   scan_in[1] is taken as 0, so paths along the scan chains are not searched
   scan_in[2] is taken as 0, so paths along the scan chains are not searched
   scan_in[3] is taken as 0, so paths along the scan chains are not searched
   scan_in[4] is taken as 0, so paths along the scan chains are not searched
   scan_in[5] is taken as 0, so paths along the scan chains are not searched
   scan_in[6] is taken as 0, so paths along the scan chains are not searched
   scan_in[7] is taken as 0, so paths along the scan chains are not searched
   scan_in[8] is taken as 0, so paths along the scan chains are not searched
   scan_in[9] is taken as 0, so paths along the scan chains are not searched
   scan_in[10] is taken as 0, so paths along the scan chains are not searched
   scan_in[11] is taken as 0, so paths along the scan chains are not searched
   scan_in[12] is taken as 0, so paths along the scan chains are not searched
   scan_in[13] is taken as 0, so paths along the scan chains are not searched
   scan_in[14] is taken as 0, so paths along the scan chains are not searched
   scan_in[15] is taken as 0, so paths along the scan chains are not searched
   an input that the SDC times against a clock is taken as synchronous unless
     a [[crossing]] names it
   structure only: Gray coding, pulse widths and the data's stability are
     left to the bench
   all: set aside by rule, without proof, and redrawn: 16. Each changes only
     a RAM's idle pins, unused reads or order of words, or scan mode
   survivor 23 (all): ../../var/cache/pimc-
     build/eco/tree/rtl/pimc_weights.sv:68: bit 8 of '24'd2097152 - 24'd49152 *
     fraction_wide' inverted in '24'd2097152 - 24'd49152 * fraction_wide +
     24'd384 * square_wide', in the logic of u_prepare.u_weights.numerator
     (Yosys's $add, pin A, bit 8 of 24)
   survivor 92 (control): ../../var/cache/pimc-
     build/eco/tree/rtl/pimc_config.sv:142: u_loop.u_fir.history_clear[0] stuck
     at 0
   placement: frozen.except allows 40 changes
   clock_tree: frozen.except allows 4 changes
   black boxes with no layout, taken as their LEF pins: fakeram_256x64,
     fakeregfile_64x64
   asap7 has no LVS deck: the GDS's metal and vias were traced to the cells'
     pins, and no device was extracted
   compared only with scan_en = 0, scan_mode = 0
   outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3],
     scan_out[4] and 11 more
   not a full proof: 2027 of 42552 compare points rest on 20000 random cycles
     (u_loop.u_fir.fir_conj_product_q[100],
     u_loop.u_fir.fir_conj_product_q[101], u_loop.u_fir.fir_conj_product_q[102]
     and 2024 more)
   black boxes with no layout, taken as their LEF pins: fakeram_256x64,
     fakeregfile_64x64
   the deck ran on 75 of the die's 374 windows; --seed draws others
   49091 markers lie in 18 rules that stock blocks break too, and are not
     judged
   activity comes from a run without cell delays, so glitch power is left out
   the power of fakeram_256x64, fakeregfile_64x64 is only what Liberty and
     power.macro_mw state, if anything, so power and IR drop are estimates
   neither Liberty nor the SDC limits fanout
   paths that touch fakeram_256x64, fakeregfile_64x64 are estimates: the
     timing views are typical only
   one set of RC rules serves the slow and the fast corner
   static, with ideal supplies: VDD at the 280 points of power.sources; VSS
     at the 324 points of power.sources
   timed by set_max_delay alone, with no port budget: rst_n
   nets with a non-default rule were held to the LEF's spacing, not to that
     rule's

4. Views
========

The views of release 1.1 are committed under views/1.1, each naming its
generator in its first lines. The abstract equals release 1.0's byte for
byte, which the rebuilt check holds in both folders.

.. table:: Released views of 1.1

   ====================  ================================  =======================  ================
   View                  File                              Generator                md5 (first 16)
   ====================  ================================  =======================  ================
   LEF abstract          views/1.1/pimc.lef                flow/handoff.tcl         abb2f7cc646cb101
   Liberty, SS           views/1.1/pimc_SS.lib             flow/handoff.tcl         2a95d416a1fbba75
   Liberty, TT           views/1.1/pimc_TT.lib             flow/handoff.tcl         417aaade8259da08
   Liberty, FF           views/1.1/pimc_FF.lib             flow/handoff.tcl         c1f627bc350d7445
   Clock latency table   views/1.1/pimc_clock_latency.rpt  scripts/check_clock.tcl  f6bf752ea39764b0
   ====================  ================================  =======================  ================

5. Bars not met
===============

Every bar of the release run was met. Two bars of the requirements were
not reached in this release's run and stay open in the README: the clean
``make signoff`` from an empty build folder, which has not run for 1.1
(R23 ran the ECO's stages on the build folder that holds release 1.0's
database), and the setup margin at SS, which holds by 0.1 ps.
