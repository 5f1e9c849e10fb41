.. ============================================================================
.. r25_resumed_signoff.rst    Run R25: make signoff resumed after release 1.0
.. ============================================================================

===========================================================
R25: ``make signoff`` of release 1.1 resumed at release 1.0
===========================================================

1. Run
======

R25 is ``make signoff`` (THREADS = 8) in a clean clone of commit
``d2721fe``, started at 09:08:19 UTC, whose build folder is a copy of the
one that R22 built from empty on commit ``e2aeaeb``
(runs/r22_clean_rebuild.rst). It is the second half of a clean run that
stops at release 1.0's final database and goes on in a later session, as
the stage keys allow. Every key of release 1.0's thirteen stages in the
clone (flow/stamp.sh) equals R22's, so make ran none of them again. It ran
the patched synthesis, the ECO's stages, the hand-offs of both releases,
the sign-off command on signoff/pimc_eco.toml with ``--record`` and the
own checks on the ECO's database.

Every ECO key of the clone also equals the key of the build folder that
holds R23 (runs/r23_eco_1_1.rst), so R25 repeats R23's stages from the
same inputs in a folder of its own.

2. Stages
=========

Each product was compared by checksum with R23's. The SPEF files were
compared without their ``*DATE`` line, and the GDS by scripts/gds_compare.py.
The products and their times are listed in the following table.

.. table:: Stages of R25 against R23

   ==============  ==================  ========  ============================================
   Stage           Product             Written   Against R23
   ==============  ==================  ========  ============================================
   release 1.0     11_final.gds        --        R22's, not run again (keys equal)
   eco-synth       1_synth.v           09:16:01  identical (7.7 min)
   eco-cones       12_cones.odb        09:16:26  identical, cones_list.tcl too
   eco-place       12_place.odb        09:17:43  identical
   eco-stitch      12_stitch.odb       09:17:58  identical
   eco-route       12_access.odb       09:29:25  identical (11.5 min)
                   12_route.odb        09:41:05  identical (11.7 min)
   eco-timing      12_route.spef       09:42:11  equal but for ``*DATE``
                   12_eco.odb          09:52:43  identical (10.5 min, 6 swaps)
   eco-final       13_final.odb        09:53:11  identical, .v and .def too
                   13_final.spef       09:54:09  equal but for ``*DATE``
   eco-gds         13_final.gds        09:57:51  ``GDS EQUAL: 21127303 records, differing
                                                 only in time stamps: BGNLIB 1, BGNSTR 220``
   handoff 1.0     build/flow/handoff  10:16:40  18.8 min
   handoff 1.1     build/eco/handoff   10:35:54  19.2 min
   sign-off        build/signoff/      11:27:44  51.8 min, from 10:35:55
                   eco-full
   own checks      eco-checks.log      11:00:09  24.2 min, beside the sign-off
   ==============  ==================  ========  ============================================

The ECO took 49 minutes from the start to its GDS, the patched synthesis
included, and the run 2 h 19 min 25 s in all. Added to R22's 6 h 12 min
from an empty build folder to release 1.0's GDS, a clean run of both
releases takes about 8 h 31 min on this machine.

3. Hand-off
===========

The LEF abstract, the three Liberty models and the latency table of each
hand-off are identical to the committed views (views/1.0 and views/1.1),
and every constraint file of both hand-offs (pimc_func.sdc, pimc_shift.sdc
and the three budget files) is identical to the one of R22's and R23's
hand-offs.

Beside the run, one timing view was written again on R23's database to
see whether the driving cell of the data inputs enters it. A copy of
flow/handoff.tcl with ``set_drive 0 [all_inputs]`` in place of the clock
port's alone was run for FF (HANDOFF_DB=build/eco/13_final.odb) into a
scratch folder. Its pimc_FF.lib is identical to views/1.1/pimc_FF.lib, so
only the clock port's driving cell mattered, and the views leave it out.
TT and SS were not tried.

4. Sign-off command
===================

``signoff run signoff/pimc_eco.toml -j 8 --record --out
build/signoff/eco-full``, started by the recipe at 10:35:55 UTC, printed
(the notes are left out):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  size         2 of 2 items passed, 73 s
   PASS  bench        15 of 15 items passed, 79 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  structure    7 of 7 items passed, 118 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  mutants      2 of 2 items passed, 334 s
   PASS  grid         7 of 7 items passed, 344 s
   PASS  frozen       7 of 7 items passed, 552 s
   PASS  gatesim      24 of 24 items passed, 558 s
   PASS  placement    4 of 4 items passed, 641 s
   PASS  rtl          7 of 7 items passed, 982 s
   PASS  lvs          7 of 7 items passed, 1096 s
   PASS  crossings    6 of 6 items passed, 1185 s
   PASS  power        3 of 3 items passed, 1320 s
   PASS  macros       11 of 11 items passed, 1329 s
   PASS  drc          3 of 3 items passed, 1344 s
   PASS  electrical   13 of 13 items passed, 1447 s
   PASS  parasitics   3 of 3 items passed, 1450 s
   PASS  slack        36 of 36 items passed, 1456 s
   PASS  corners      11 of 11 items passed, 1457 s
   PASS  exceptions   3 of 3 items passed, 2071 s
   PASS  constrained  19 of 19 items passed, 2072 s
   PASS  clocks       10 of 10 items passed, 2072 s
   PASS  sdc          20 of 20 items passed, 2072 s
   PASS  ir           2 of 2 items passed, 2240 s
   PASS  routing      6 of 6 items passed, 3082 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.000133 hold_slack_ns=0.008482 timed_endpoints=69875 ...
   SIGNOFF PASS pimc_eco: 30 passed; not applicable: antenna, levels, faults, record

The runs/signoff.csv that ``--record`` wrote in the clone is identical to
the committed one (R23's rows), and the [frozen] check read R22's final
database as its start.

5. Own checks
=============

The recipe's ``make eco-checks`` ran beside the sign-off command and ended
with ``eco-checks: every own check passed on build/eco/13_final.odb``:

.. code-block:: text

   SLICES PASS
   SCAN PASS 16 chains, 4351 shift cycles, lengths 851 851 851 851 851 851 851 851 851 851 851 850 850 850 850 850
   scan-shift-bad: the shift simulation failed on the broken chain, as it must
   NETLIST BENCH PASS 12 of 12 tests on build/scan-shift-eco/pimc_sim.v
   netlist-bench-bad: the bench failed on the netlist with a broken residual flop, as it must
   XCHECK PASS after 400 cycles
   CLOCK PASS
   check-clock-bad: the clock check failed on the placed database, which has no tree, as it must

``make signoff`` then printed ``signoff: the command and every own check
passed on release 1.1`` and exited 0 at 11:27:44.

6. What R25 does not show
=========================

R25 did not build release 1.0. Its first half is R22, a run of the
Makefile of commit ``e2aeaeb`` that ended with release 1.0's own sign-off.
The run that builds both releases from one empty build folder with this
commit's Makefile is R24 (runs/r24_clean_signoff.rst). The bench of R25 is
that of commit ``d2721fe``, without the hold rounds that the run ``load``
gained afterwards (runs/r26_load_hold.rst).
