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

3. State
========

The ECO read R21's routed database bit for bit and printed R21b's 16
lines (13 rounds, -10.6 ps on 3 endpoints to -1.6 ps on 1; no hold
endpoint below 0, no swap taken back for hold, hold at FF 8.5 ps in
build/flow/reports/eco.rpt). The clock stage kept the same swap (clk_skew_20 from LVT to RVT,
setup +0.2 ps, hold at FF 8.5 ps), and the final database and netlist
equal R21c's in bytes. R22 has so far rebuilt R21c exactly from an empty
build folder. The run goes
on, and this record is renewed as its stages end; the sign-off command
and the own checks take about 85 minutes after the views. Until this
``make signoff`` ends, the rebuild of the whole chain from an empty build
folder stays open, and nothing here is read as a sign-off of R22.

A ``make signoff THREADS=8`` started again in the same clone and build
folder goes on from the last finished stage, since each stage reruns
only when its key or its input database is newer than its product.
