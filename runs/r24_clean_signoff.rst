.. ============================================================================
.. r24_clean_signoff.rst    Run R24: make signoff of release 1.1 from empty
.. ============================================================================

===============================================================
R24: ``make signoff`` of release 1.1 from an empty build folder
===============================================================

1. Run
======

R24 is ``make signoff`` (THREADS = 8) in a clean clone of commit
``d2721fe`` with an empty build folder, started at 09:06:13 UTC. It builds
release 1.0 from synthesis to GDS with the patched synthesis beside it,
then release 1.1's ECO stages, the hand-offs of both releases, and the
sign-off command on signoff/pimc_eco.toml beside the own checks. Each
stage runs at its pinned thread count (four up to global route, eight from
detailed route on), so its product can be compared with the same stage of
R22 (release 1.0 from empty, runs/r22_clean_rebuild.rst) and of R23 and
R25 (the ECO).

Every key of release 1.0's thirteen stages in the clone equals R22's, and
the key of the patched synthesis equals R23's, so a product that differs
would show a stage that does not repeat.

The run needs about 8 h 31 min on this machine (R22's 6 h 12 min to 1.0's
GDS and R25's 2 h 19 min from there), more than the session in which it
started. It was stopped at the end of that session and resumes in the
next by the stage keys, from its last complete stage.

2. Stages of the first session
==============================

Each product was compared by checksum with the product of the same stage
in R22's build folder. The products and their times are listed in the
following table, with R22's time for the same stage.

.. table:: Stages of R24 against R22

   ==============  ========  ==========  ==========  ==================================
   Stage product   Written   R24 stage   R22 stage   Against R22 (R23 for eco-synth)
   ==============  ========  ==========  ==========  ==================================
   1_synth.v       09:13:51  7.6 min     8.8 min     identical
   eco 1_synth.v   09:14:04  7.7 min     --          identical to R23's
   2_scan.odb      09:14:08  0.3 min     0.4 min     identical
   3_floorplan     09:14:20  0.2 min     0.3 min     identical
   4_pdn.odb       09:16:21  2.0 min     2.0 min     identical
   5_gpl.odb       09:52:12  35.9 min    39.6 min    identical
   6_place.odb     10:19:41  27.5 min    31.1 min    identical
   7_stitch.odb    10:19:44  0.1 min     0.1 min     identical
   8_cts.odb       10:30:23  10.7 min    15.2 min    identical
   9_grt.odb       12:15:18  1 h 45 min  1 h 42 min  72 bytes shorter; cells, nets and
                                                     guides identical
   10_route.odb    13:46:07  1 h 31 min  1 h 38 min  identical
   10_route.spef   13:48:05  2.0 min     2.8 min     equal but for ``*DATE``
   10_eco.odb      14:38:13  50.1 min    56.6 min    identical
   10_eco_clock    14:45:06  6.9 min     7.9 min     identical
   11_final.odb    14:45:47  0.7 min     0.7 min     identical, .v and .def too
   11_final.spef   14:47:40  1.9 min     1.4 min     equal but for ``*DATE``
   11_final.gds    14:52:49  5.2 min     4.8 min     ``GDS EQUAL: 21069783 records, differing
                                                     only in time stamps: BGNLIB 1, BGNSTR 220``
   eco 12_cones    14:53:21  0.5 min     --          identical to R23's, cones_list.tcl too
   ==============  ========  ==========  ==========  ==================================

As in R22, global route's database is the first that is not equal in
bytes: R24's is 72 bytes shorter than R22's (which was 8 bytes longer
than R21's), and the first difference lies at byte 63,749,166 in both
comparisons. scripts/dump_db.tcl wrote both databases as text (125,763
instances and 121,516 nets, with masters, locations, orientations, pins,
route guides and non-default rules), and the two dumps are identical. The
routed database that follows it is identical in bytes to R22's, and the
router's violation counts after each iteration equal R22's (20,974, 4,141,
3,195, 100, 4 and 0).

3. Where it stands
==================

The recipe printed ``signoff: release 1.0 built 2026-12-26 14:52:53``,
5 h 46 min 40 s after its start (R22: 6 h 12 min), with every product of
release 1.0 equal to R22's. It then began release 1.1's stages: the cone
copy wrote 12_cones.odb, identical to R23's, and the run was stopped at
14:53:42 UTC during eco-place, whose database had not been written. No
stage product is left incomplete, so the next session resumes at
eco-place with ``make signoff`` in a clean clone whose build folder is
R24's. The stage keys then skip release 1.0 and the cone copy.

Because release 1.1's bench changed after commit ``d2721fe`` (run R26),
the resumed run will read a newer commit. Its tree stage is then rebuilt,
and the stages that read the RTL keep their keys, since the RTL patch is
unchanged.

4. Not yet run
==============

The ECO stages of R24 from eco-place on, its hand-offs, the sign-off
command and the own checks have not run. R25 ran the same recipe from
R22's release 1.0 and passed, with every ECO product equal to R23's.
