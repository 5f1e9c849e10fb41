.. ============================================================================
.. r22_clean_rebuild.rst    Run R22: make signoff from an empty build folder
.. ============================================================================

================================================
R22: ``make signoff`` from an empty build folder
================================================

1. Run
======

R22 is ``make signoff THREADS=8`` in a clean clone of commit ``e2aeaeb``
with an empty build folder, started at 15:30:54 UTC: every stage from
synthesis to GDS, the ECO and the clock stage included, then the hand-off
views, the sign-off command with ``--record`` and the own checks. Each
stage runs on its pinned thread count (four up to global route, eight from
detailed route on), so its result can be compared with the same stage of
R21 and R21c.

Every stage key of the clean clone (flow/stamp.sh: the checksum of the
stage's settings and input files) equals the key of the build folder that
holds R21 up to the routed database and R21c from the ECO on. The inputs
are therefore the same, and a stage whose product differs would show a
stage that does not repeat.

2. Stages
=========

Each product is compared by its checksum (md5) with the product of the
same stage in R21's build folder.

.. table:: Stages of R22 against R21 and R21c

   ==============  ========  ==================================================
   Stage product   Written   Against R21 / R21c
   ==============  ========  ==================================================
   1_synth.v       15:39:41  identical
   2_scan.odb      15:40:04  identical
   3_floorplan     15:40:21  identical
   4_pdn.odb       15:42:23  identical
   5_gpl.odb       16:21:59  identical
   6_place.odb     16:53:04  identical
   7_stitch.odb    16:53:09  identical
   8_cts.odb       17:08:23  identical
   9_grt.odb       18:50:27  8 bytes longer; cells, nets and guides identical
   10_route.odb    20:28:32  identical
   10_eco.odb      21:27:57  identical to R21c's (13 rounds, -1.6 ps)
   10_eco_clock    21:35:52  identical to R21c's (clk_skew_20 L to R, +0.2 ps)
   11_final.odb    21:36:32  identical to R21c's
   11_final.v      21:36:43  identical to R21c's
   11_final.spef   21:37:57  equal but for its ``*DATE`` line
   11_final.gds    21:42:47  equal but for the time stamps of its headers
   handoff views   21:56:53  LEF, three Liberty models, latency table identical
                             to views/
   ==============  ========  ==================================================

Global route's database is the first that is not equal in bytes: R22's
is 8 bytes longer, and the first difference lies 63.8 MB into the file.
scripts/dump_db.tcl wrote both as text (every instance with its master,
location, orientation and status; every net with its pins, route guides
and non-default rule) and the two dumps are identical; a dump of R21's
tree database differs from its global-route database from line 5 on, so
the dump sees a changed database. The stage's report
(build/flow/reports/grt.rpt: -27.1 ps, TNS -1,064.3 ps, hold +11.0 ps
and the worst paths) and its log, but for the router's run times, equal
R21's. The 8 bytes lie outside what the dump reads; whether detailed
route reads them is shown by its product: the routed database is
identical in bytes to R21's, and so are the router's violation counts of
every iteration (32,403 after the first, 0 after the last). The router
took 1 h 28 min of detailed routing against R21's 1 h 16 min, on the
same eight threads, with 35.2 GB at its peak.

The GDS was compared by scripts/gds_compare.py, record by record: all
21,069,783 records are equal but the BGNLIB record and the 220 BGNSTR
records, which carry the time of writing. Against R21's GDS (before
R21c's ECO) the same script reports 5,245,802 differing records, most of
them boundaries, paths and cell references, and exits 1.

3. Own checks
=============

The own checks of ``make signoff`` ran on R22's final database from
21:39 to 22:08 UTC, in the clean clone, by the same make targets and with
the same databases as the recipe's loop, beside the views and the
sign-off command, so that their result was known before the recipe's own
loop reached them (six threads for the checks that take a count, against
the recipe's eight; these checks read timing and layout only and do not
depend on it):

.. code-block:: text

   SLICES PASS
   SCAN PASS 16 chains, 4351 shift cycles, lengths 851 851 851 851 851 851 851 850 850 850 850 850 850 850 850 850
   scan-shift-bad: the shift simulation failed on the broken chain, as it must
   NETLIST BENCH PASS 11 of 11 tests on build/scan-shift/pimc_sim.v
   netlist-bench-bad: the bench failed on the netlist with a broken residual flop, as it must
   XCHECK PASS after 400 cycles
   CLOCK PASS
   check-clock-bad: the clock check failed on the placed database, which has no tree, as it must
   SLVT cells        27808, 23.0% against at most 28.0%
   CELLS PASS
   FLOORPLAN PASS
   check-floorplan-final-bad: the chain trace failed on the broken chain, as it must
   BENCH PASS
   own checks failed:[]

The hand-off's latency table, written by the same clock script, equals
views/pimc_clock_latency.rpt byte for byte, and the own clock check
printed the same figures at SS (flops 218.8 to 322.7 ps, skew 103.9 ps).

4. Sign-off command
===================

``signoff run signoff/pimc.toml -j 8 --record --out build/signoff/full``,
started by the recipe at 21:56 UTC after the views, printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  bench        14 of 14 items passed, 87 s
   PASS  structure    7 of 7 items passed, 119 s
   PASS  coverage     3 of 3 items passed, 135 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  crossings    6 of 6 items passed, 354 s
   PASS  grid         7 of 7 items passed, 408 s
   PASS  mutants      2 of 2 items passed, 444 s
   PASS  gatesim      22 of 22 items passed, 521 s
   PASS  placement    4 of 4 items passed, 636 s
   PASS  lvs          7 of 7 items passed, 756 s
   PASS  rtl          7 of 7 items passed, 939 s
   PASS  power        3 of 3 items passed, 1107 s
   PASS  drc          3 of 3 items passed, 1301 s
   PASS  macros       11 of 11 items passed, 1366 s
   PASS  parasitics   3 of 3 items passed, 1631 s
   PASS  electrical   13 of 13 items passed, 1631 s
   PASS  slack        36 of 36 items passed, 1640 s
   PASS  ir           2 of 2 items passed, 1641 s
   PASS  corners      11 of 11 items passed, 1642 s
   PASS  exceptions   3 of 3 items passed, 2250 s
   PASS  constrained  19 of 19 items passed, 2251 s
   PASS  clocks       10 of 10 items passed, 2251 s
   PASS  sdc          20 of 20 items passed, 2252 s
   PASS  routing      6 of 6 items passed, 3108 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_workload_msps=245.76 bench_dropped_samples=0 bench_residual_latency_cycles=12 synth_cells=1.0542e+05 die_area_um2=35158 core_area_um2=33539 cell_area_um2=16134 wire_length_um=6.1376e+05 power_mw=121.21 period_ns=0.889 setup_slack_ns=0.000181 hold_slack_ns=0.008476 timed_endpoints=69855 exceptions=7 excepted_endpoints=4 max_delays_ns=0.5
   SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, levels, faults, record

5. State
========

The ECO read R21's routed database bit for bit and printed R21b's 16
lines (13 rounds, -10.6 ps on 3 endpoints to -1.6 ps on 1; no hold
endpoint below 0, no swap taken back for hold, hold at FF 8.5 ps in
build/flow/reports/eco.rpt). The clock stage kept the same swap
(clk_skew_20 from LVT to RVT, setup +0.2 ps, hold at FF 8.5 ps), and the
final database and netlist equal R21c's in bytes. R22 rebuilt R21c
exactly from an empty build folder.

The sign-off command of ``make signoff`` ended SIGNOFF PASS, 29 passed,
at 22:50 UTC (53 minutes), and every own check passed on the same final
database (section 3). The runs/signoff.csv that its ``--record`` wrote is
identical to the committed one (R21c's). The chain with the ECO's
capturing registers and the clock stage has therefore run in one ``make
signoff`` from an empty build folder and signed off.

The recipe's own loop of the same checks then ran after the sign-off
command and ended at 23:13 UTC with ``signoff: the command and every own
check passed``; ``make signoff`` exited 0.
