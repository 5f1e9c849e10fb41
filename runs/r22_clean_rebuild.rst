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

4. Own checks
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

5. State
========

The ECO read R21's routed database bit for bit and printed R21b's 16
lines (13 rounds, -10.6 ps on 3 endpoints to -1.6 ps on 1; no hold
endpoint below 0, no swap taken back for hold, hold at FF 8.5 ps in
build/flow/reports/eco.rpt). The clock stage kept the same swap
(clk_skew_20 from LVT to RVT, setup +0.2 ps, hold at FF 8.5 ps), and the
final database and netlist equal R21c's in bytes. R22 has so far rebuilt
R21c exactly from an empty build folder, and every own check passed on
it. The sign-off command started at 21:56 UTC. The run goes on, and this
record is renewed as its stages end; the sign-off command
and the own checks take about 85 minutes after the views. Until this
``make signoff`` ends, the rebuild of the whole chain from an empty build
folder stays open, and nothing here is read as a sign-off of R22.

A ``make signoff THREADS=8`` started again in the same clone and build
folder goes on from the last finished stage, since each stage reruns
only when its key or its input database is newer than its product.
