.. ============================================================================
.. r21_clean_chain.rst    Clean chain with the FIR operands fixed, a legalized
..                        global route and the ECO in sessions; R21c closes
..                        setup with the capturing registers and a clock stage
.. ============================================================================

==========================================================================
R21 Clean chain, and R21c: the ECO's capturing registers and a clock stage
==========================================================================

1. Run
======

R21 rebuilt the block from an empty build folder on a new machine, from
synthesis on, with the flow of commit f5144c2: the FIR taps and samples
fixed beside the FIR blocks before global placement (``FIR_OPERANDS=1``,
the default since commit 5fe677b), global route with each repair
legalized before the next and a setup recovery by sizing, Vt and pin swaps
after the hold repair (section 3), and the ECO's Vt swaps on the five worst
paths into each failing endpoint, in sessions of six rounds (commit
049fe3b). Stages ran on the pinned thread counts of the Makefile: four up
to global route, eight from detailed route on. The chain was built to
detailed route in one session and went on from the routed database in the
next, whose ``make eco``, ``make gds``, ``make handoff``, ``make
release-views`` and ``make signoff THREADS=8`` gave R21's sign-off
(section 4).

Two changes then went on from R21's routed database, each judged on the
last failing path (section 5):

- R21b (commit 4af53cc): the ECO's rounds take the capturing register of
  each failing path as a candidate too. Its ECO ran from the routed
  database, with the Makefile's rounds and thread count, in a second
  folder (a worktree of that commit) while R21's sign-off ran.
- R21c (commit 88c51aa): a stage after the ECO, flow/eco_clock.tcl, gives
  the useful-skew delay buffer of a register that still fails setup the
  next slower flavor. It ran on R21b's ECO database in the same folder,
  followed by the final stage, the GDS and the hand-off views, and these
  were copied into the build folder with the stage keys written as make
  writes them, so that make took them as built (sections 6 and 8). The
  sign-off command and the own checks of ``make signoff`` then ran on
  them side by side (section 8).

2. Stages
=========

.. table:: Stages of R21

   ============  ==========  =================================================================
   Stage         Threads     Result
   ============  ==========  =================================================================
   synthesis     4           105,425 cells, 17,277.6 um2, as R17
   global        4           the database is bit-identical to the second operand trial's of
   placement                 R20's record, section 6 (same checksum), so placement and the
                             tree repeat that trial
   place         4           WNS -13.2 ps, TNS 0.07 ns (R17 -34.1 ps, 0.40 ns)
   clock tree    4           useful skew: 651 registers later on 167 delay buffers, latest
                             register on a plain leaf buffer 306.2 ps; WNS -19.1 ps, TNS
                             0.25 ns, hold +11.9 ps, 6,186 hold buffers
   global route  4           no overflow, 805,105 um; setup repair -76.2 to -27.5 ps by its own
                             estimate, -65.6 ps once legalized and routed; 5,379 hold
                             buffers; recovery to -27.1 ps, TNS 1.06 ns, hold +11.0 ps
                             (section 3)
   detail route  8           0 violations after five repair passes (32,403 after the
                             first), 613,762 um, 1 h 16 min, 34.7 GB peak
   extraction    8           -24.8 ps, TNS 0.19 ns, 25 endpoints, hold +8.5 ps at FF,
                             SLVT 22.9%, no slew or capacitance miss (build/flow/reports/
                             eco.rpt, before the ECO); R20 -38.4 ps, 0.51 ns, 54 endpoints
   ECO           8           13 rounds in 3 sessions, 105 cells to SLVT, none taken back:
                             -9.5 ps on 1 endpoint, TNS 9.5 ps, hold +8.5 ps, SLVT 22.9%
                             (build/flow/reports/eco.rpt); no hold repair was needed
   final, GDS    8           filler, netlist, extraction: -9.5 ps, hold +8.5 ps
   sign-off      8           SIGNOFF OPEN, 28 passed; open: slack (setup at SS, -9.5 ps on
                             1 endpoint); every own check passed (section 4)
   ============  ==========  =================================================================

Wall times: synthesis to the grid 16 min, global placement 43 min,
detailed placement 40 min, stitching and the tree 17 min, global route 1 h 54 min,
detailed route 1 h 25 min in all, extraction and the ECO 68 min (beside a
global-route trial on four threads), final 3 min, GDS 7 min, hand-off
20 min, sign-off 76 min and the own checks 25 min.

3. Global route: a legalization after each repair
==================================================

The stage's previous script repaired setup, then hold, and legalized and
routed the changes once, at the end. The second operand trial of R20's
record (section 6) read -27.5 ps after its setup repair and -65.6 ps at
the stage's end, and R21's global placement is bit-identical to that
trial's. So that the loss could be placed, flow/grt.tcl now legalizes and
routes the changed nets after each repair and reads the slack there, and
after the hold repair takes setup back by sizing, Vt and pin swaps only
(``repair_timing -setup -skip_buffering -skip_gate_cloning
-skip_buffer_removal``), legalized and routed the same way. The previous
script ran beside it on a copy of R21's tree database (four threads each,
a worktree of the commit before, build folder of its own):

.. table:: Global route of R21's tree database, at SS with route estimates

   ===================================  ==========================  ==========================
   Point in the stage                   previous script             R21 (commit f5144c2)
   ===================================  ==========================  ==========================
   setup repair, its own estimate       -76.2 to -27.5 ps, 2,789    the same
                                        cells resized (2,692 Vt),
                                        157 buffers, 2 clones
   after its legalization and route     (not read)                  -65.6 ps, hold -10.7 ps
   after the hold repair                5,396 hold buffers          5,379 hold buffers;
                                                                    -65.6 ps, hold +11.0 ps
   setup recovery                       --                          2,953 cells resized (268
                                                                    up, 2,684 Vt), 131 pin
                                                                    swaps
   end of the stage                     -65.6 ps, TNS 5.29 ns,      -27.1 ps, TNS 1.06 ns,
                                        hold +9.8 ps                hold +11.0 ps
   wall time                            1 h 44 min                  1 h 54 min
   ===================================  ==========================  ==========================

The loss appears with the setup repair's own legalization and route, before
any hold buffer: the repair's estimate of the nets that it changes is
about 38 ps better than their route. The comment above the new steps in
flow/grt.tcl puts the loss on the hold buffers' legalization; this
section corrects it, and the comment is corrected with the stage's next
change, since a new comment alone would rerun the stage. The previous
script's worst path (build/flow/reports/grt.rpt of that copy) runs from
``u_prepare.x2[18]`` to ``u_prepare.square_i[29]``:

::

     4   19.4   28.3   32.8  397.5 v rebuffer18490/Y (BUFx6f_ASAP7_75t_L)
     4    3.2   24.9  116.0  513.4 v clone25222/Y (BUFx4_ASAP7_75t_R)
    ...
                      294.1  294.1   clock network delay (propagated)   launch
                      251.7 1140.7   clock network delay (propagated)   capture
                             -65.6   slack (VIOLATED)

A clone made by the setup repair stands 70 um from its driver (at (16.5,
156.3) against (86.6, 156.9) um in that copy's database) and its stage takes 116 ps, and
the launching register is clocked 42.4 ps after the capturing one. The
next endpoints were ``square_i[28]`` (-50.5 ps), ``square_i[30]``
(-48.3 ps) and the spline's bank products (-39.7 and -33.8 ps). After the
recovery R21's five worst groups are within 1.6 ps of each other: the
gradient's ``delta_q[225]`` (-27.1 ps), the FIR's ``entry_q[71]`` of paths
1, 0 and 3 (-26.6 to -25.5 ps) and ``fir_conj_product_q[51]`` (-25.8 ps).
Gate cloning in the first setup repair (the clone above) was then
tried at this stage (section 7).

4. Sign-off of R21
==================

``make signoff THREADS=8``, after ``make handoff`` and ``make
release-views`` had put R21's views in views/, ran ``signoff run
signoff/pimc.toml --record`` and every own check (build/signoff/full):

::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  rtl          7 of 7 items passed, 1262 s
    OPEN  slack        35 of 36 items passed, 1930 s
          fail setup/func/SS: -0.009549 ns (at least 0),
          u_loop.u_fir.fir_conj_product_q[57]$_DFF_P_/QN to
          u_loop.u_fir.fir_sum_q[5][21]$_DFF_P_/D; 1 of 27893 endpoints miss
    PASS  clocks       10 of 10 items passed, 2613 s
    PASS  ir           2 of 2 items passed, 3088 s
    PASS  routing      6 of 6 items passed, 4070 s
    SIGNOFF OPEN pimc (not signed off): 28 passed; open: slack;
      not applicable: frozen, antenna, levels, faults, record
    signoff: the command and every own check passed

.. table:: Sign-off figures of R21 (build/signoff/full/report.json)

   ===================================  ===========================================================
   Item                                 R21
   ===================================  ===========================================================
   setup, func, SS                      -9.5 ps, 1 of 27,893 endpoints (pending; R20 -24.9 ps on 9)
   setup, func, TT and FF               +130.3 ps and +195.0 ps
   setup, shift, SS                     +466.7 ps
   hold, FF, func and shift             +8.5 ps (R20 +7.3 ps)
   port skew, func, SS / TT / FF        25.9 / 21.9 / 22.6 ps of 44.45; none of 531 over
   clock-pin slew, TT                   55.5 ps of 60
   slew, worst at SS                    0.316 ns of 0.32, no pin over
   static drop at SS                    VDD 2.28%, VSS 2.33%
   workload power at SS                 121.2 mW (clock 10.6 mW, leakage 3.5 mW)
   placed instances                     120,717
   wire                                 613,763 um, 0 router violations
   DRC, LVS, routing                    clean
   rtl, equiv, gatesim                  pass (11,902 of 13,943 proved, 0 differences in 64
                                        random runs); 13,609 of 13,609; 22 of 22
   ===================================  ===========================================================

The own checks of ``make signoff`` all passed: slices after the ECO,
scan shift (16 chains, 850 or 851 flip-flops) and its broken chain, the
netlist bench (11 of 11) and its broken copy, the four-state reset check,
the clock check (CLOCK PASS at SS, TT and FF, latest flip-flop 322.7 ps at
SS) and its failing copy, cells, floorplan and its broken chain, and loop
latency. The sign-off's setup figure equals the flow's own after the ECO
(-9.5 ps).

5. The last failing path and the capturing register
====================================================

R21's ECO ended when its thirteenth round found no cell to swap. The one
path left (build/flow/reports/eco.rpt) runs from
``fir_conj_product_q[57]`` to ``fir_sum_q[5][21]`` through 23 cells, all
SLVT, and ends on an LVT capturing register whose setup time was 34.9 ps
at a D slew of 54.8 ps:

::

     8.2   52.1   43.5 1062.4 ^ u_loop.u_fir._35798_/Y (XNOR2x2_ASAP7_75t_SL)
           54.8    6.7 1069.2 ^ u_loop.u_fir.fir_sum_q[5][21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                      218.1 1107.1   clock network delay (propagated)
                      -34.9 1059.6   library setup time
                             -9.5   slack (VIOLATED)

The rounds take the cells that drive the path's pins, so a capturing
register was never a candidate. A trial of the rounds with the capturing
register added (ECO_IN set to R21's ECO database, three threads, a
worktree) swapped that register alone in its first round and read -1.6 ps
on the same endpoint; its second round found nothing more. Commit 4af53cc
makes the capturing register a candidate in the chain, and R21b ran the
ECO again from the routed database with it:

.. table:: ECO rounds on R21's routed database: worst setup at SS (ps) and failing endpoints

   =====  ==============  ==============
   Round  R21             R21b
   =====  ==============  ==============
   1      -18.5, 7        -10.6, 3
   2      -16.9, 3        -8.9, 2
   4      -14.9, 2        -8.1, 2
   6      -14.3, 2        -6.3, 1
   8      -12.7, 1        -4.8, 1
   10     -10.7, 1        -2.7, 1
   12     -9.5, 1         -1.6, 1
   13     no candidate    no candidate
   =====  ==============  ==============

R21b swapped 118 cells (R21 105), none taken back for hold, and ended at
-1.6 ps on the same endpoint, hold +8.5 ps, SLVT 23.0%. Its last path is
R21's with the register swapped: every cell on it is SLVT.

6. Later capture by the delay buffer's flavor (R21c)
=====================================================

``fir_sum_q[5][21]`` hangs on a delay buffer of its own, ``clk_skew_20``
(BUFx2, LVT), from the useful-skew step. The capturing side of the path
arrives 29 ps earlier than the launching side (218.1 against 247.1 ps of
clock network delay). A slower flavor of that buffer delays its one
register, and the paths that the register launches have slack to spare
(the useful-skew step placed it there for that reason). flow/eco_clock.tcl
makes that change as a stage after the ECO and keeps it only if setup
improves in worst and total slack, hold at FF stays at 4 ps or above and
the buffer's registers stay under the latest register on a plain leaf
buffer (build/flow/reports/eco_clock.rpt of R21c):

::

    start: setup -1.6 ps, TNS -1.6 ps, 1 endpoints; hold at FF 8.5 ps
    cap: latest register on a plain leaf buffer at SS, 293.3 ps
    kept     clk_skew_20 (BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, 1 registers,
             latest at 261.4 ps, from u_loop.u_fir.fir_sum_q[5][21]$_DFF_P_):
             setup 0.2 ps, TNS 0.0 ps, 0 endpoints; hold at FF 8.5 ps
    buffers swapped: 1
    end: setup 0.2 ps, TNS 0.0 ps, 0 endpoints; hold at FF 8.5 ps

The stage took 6 minutes on eight threads. The margin it leaves, 0.2 ps
in the flow's timing, is thin; the sign-off of R21c (section 8) is the
judge.

7. Trial: global route without gate cloning
===========================================

Section 3 found that the previous worst path at global route ran through
a clone that the first setup repair placed 70 um from its driver. A copy
of flow/grt.tcl with ``-skip_gate_cloning`` in that first repair ran on a
copy of R21's tree database (four threads, a worktree, build folder of
its own) beside R21's ECO:

.. table:: Global route of R21's tree database, first setup repair legalized and routed

   ==================================  ===========================  ===========================
   Point in the stage                  R21 (commit f5144c2)         without gate cloning
   ==================================  ===========================  ===========================
   setup repair, its own estimate      -76.2 to -27.5 ps, 2,789     -76.2 to -27.5 ps, 2,807
                                       resized, 157 buffers, 2      resized (2,701 Vt), 161
                                       clones                       buffers, no clone
   after its legalization and route    -65.6 ps, hold -10.7 ps      -29.6 ps, hold -10.7 ps
   ==================================  ===========================  ===========================

Without cloning, the setup repair's estimate held once its changes were
legalized and routed (-29.6 against -27.5 ps), where R21 lost 38 ps. That
trial was stopped early in its hold repair.

A second run of the same copy went to the stage's end (four threads, a
clean clone with one line changed, build folder of its own, 1 h 55 min,
beside R22):

.. table:: Global route of R21's tree database, to the stage's end

   ==================================  ===========================  ===========================
   Point in the stage                  R21 (commit f5144c2)         without gate cloning
   ==================================  ===========================  ===========================
   after the first setup repair        -65.6 ps, hold -10.7 ps      -29.6 ps, hold -10.7 ps
   after the hold repair               5,379 hold buffers; -65.6    5,379 hold buffers; -28.1
                                       ps, hold +11.0 ps            ps, hold +11.0 ps
   after the recovery (stage end)      2,953 resized, 131 pin       2,915 resized, 135 pin
                                       swaps; -27.1 ps, TNS 1.064   swaps; -26.6 ps, TNS 1.055
                                       ns, hold +11.0 ps            ns, hold +11.0 ps
   ==================================  ===========================  ===========================

The recovery step of R21 takes back all but 0.5 ps of what the clone
cost, so at the stage's end the two differ by 0.5 ps of WNS and 9 ps of
TNS, with the same hold. The worst path at the trial's end runs from
``scaled_q[9]`` to ``path[1].entry_q[71]`` in the FIR. A gain of 0.5 ps
at global route does not justify a new chain through detailed route and
the ECO, so the stage stays as it is, and the trial was not routed.

8. Sign-off of R21c
===================

R21c's final stage read +0.2 ps of setup at SS, TNS 0, hold +8.5 ps at FF
(build/flow/reports/final.rpt). A first ``signoff run --record`` on it
found setup at SS met and failed the slack group only because
signoff/pending still listed it:

::

    FAIL  slack        36 of 37 items passed, 1414 s
          fail pending/setup/func/SS: nothing fails under the pending row
          pimc:slack:setup/func/SS: remove the row

The row was removed, that run stopped, and ``signoff run signoff/pimc.toml
-j 8 --record --out build/signoff/full`` ran again on the same database,
with the own checks of ``make signoff`` side by side (the same commands as
its recipe, whose hand-off step was done):

::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  rtl          7 of 7 items passed, 1101 s
    PASS  drc          3 of 3 items passed, 1595 s
    PASS  electrical   13 of 13 items passed, 1772 s
    PASS  slack        36 of 36 items passed, 1783 s
    PASS  ir           2 of 2 items passed, 2571 s
    PASS  clocks       10 of 10 items passed, 2612 s
    PASS  routing      6 of 6 items passed, 3606 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, levels,
      faults, record

Every group of the command passed (build/signoff/full.log), and the run
renewed runs/signoff.csv. It took 61 minutes on eight threads. Its rebuilt
check ran in its first seconds, while views/ still held R21's views, which
the tool found equal to R21c's build; ``make release-views`` then copied
R21c's own views, and a run of rebuilt alone passed on them (section 9).

.. table:: Sign-off figures of R21c (build/signoff/full/report.json)

   ===================================  ===========================================================
   Item                                 R21c
   ===================================  ===========================================================
   setup, func, SS                      +0.2 ps, 0 of 27,893 endpoints; worst path
                                        ``u_loop.u_fir.sample_q[98]`` to ``scaled_q[320]``
   setup, func, TT and FF               +130.3 ps and +195.0 ps
   setup, shift, SS                     +466.7 ps
   hold, FF, func and shift             +8.5 ps (SS +27.1 ps, TT +15.5 ps)
   insertion at SS (check-clock)        218.8 / 256.5 / 322.7 ps at the flip-flops, none over 350
   SLVT share (check-cells)             23.0% of cells (27,808), at most 28%
   port skew, func, SS / TT / FF        25.9 / 21.9 / 22.6 ps of 44.45; none of 531 over
   clock-pin slew, TT                   55.5 ps of 60
   slew, worst at SS                    0.316 ns of 0.32, no pin over
   static drop at SS                    VDD 2.28%, VSS 2.33%
   workload power at SS                 121.2 mW (clock 10.6 mW, leakage 3.5 mW)
   placed instances                     120,717
   wire                                 613,763 um, 0 router violations
   DRC, LVS, routing                    clean
   rtl, equiv, gatesim                  pass (11,902 of 13,943 proved, 0 differences in 64
                                        random runs); 13,609 of 13,609; 22 of 22
   ===================================  ===========================================================


The own checks all passed (build/signoff/own_*.log): slices after the
ECO, scan shift (16 chains, 850 or 851 flip-flops) and its broken chain,
the netlist bench (11 of 11) and its broken copy, the four-state reset
check, the clock check (CLOCK PASS at SS, TT and FF) and its failing copy,
cells (SLVT 23.0%), floorplan (utilization 59.3% of the core) and its
broken chain, and loop latency. Each failing demonstration failed as it
must. The sign-off's worst setup path at SS is no longer the one that
the clock stage moved: the swap took that endpoint over 0 ps, and the
worst now ends on the FIR's ``scaled_q[320]`` at +0.2 ps, the flow's own
figure.

9. Hand-off views and read-back
===============================

``make release-views`` copied R21c's abstract, three timing models and
clock latency table to views/, and ``signoff run --only rebuilt``
(build/signoff/rebuilt) found them equal to the build (5 of 5). The
abstract and the latency table equal R21's; the models differ from
R21's in a few arc values by at most 0.03 ps.

.. table:: Clock insertion delay of R21c (views/pimc_clock_latency.rpt)

   ======  ===========  ========  ========  ========  ==========
   Corner  Port driver  Min (ps)  Mean      Max       Flop skew
   ======  ===========  ========  ========  ========  ==========
   SS      6.3          214.4     256.5     322.7     103.9
   TT      4.3          170.7     204.8     263.0     90.1
   FF      3.5          148.8     179.2     235.0     85.2
   ======  ===========  ========  ========  ========  ==========

At SS the 12 macro clock pins arrive at 214.4 to 228.0 ps and the 156
clock gates at 214.3 to 297.8 ps.

``make readback THREADS=3`` read the abstract and each corner's model
back into the top netlist of scripts/readback.tcl (build/flow/readback,
ps):

.. table:: Read-back figures of the R21c views

   ====================  ======  ======  ======
   Figure                SS      TT      FF
   ====================  ======  ======  ======
   ref input setup       125.3   229.2   284.3
   rx input setup        95.4    199.6   255.6
   res output setup      304.5   361.7   395.5
   stat output setup     216.4   287.2   327.4
   input hold, worst     156.4   123.8   98.2
   output hold, worst    136.8   95.2    71.8
   clock path min rise   196.9   156.9   136.2
   clock path max rise   307.3   250.5   223.8
   ====================  ======  ======  ======

Every port group meets its budget at the top. The model's longest clock
path at SS, 307.3 ps, is the block's latest sink without the 5% late
derate (307.3 x 1.05 = 322.7 ps, the clock check's figure). The shortest,
196.9 ps against the block's 214.3 ps, is not explained, as in R17 to
R20. Against R20's views the input setup slack at SS fell by 8.7 ps (ref)
and 20.8 ps (rx), and stays positive. Only the functional mode was read
back, and the views were not checked inside a real chip.

10. Release run
===============

``signoff run signoff/pimc.toml --release`` was not run on R21c in the
session of this record: its time went to the second sign-off run of
section 8. It ran later on the same database and ended SIGNOFF PASS,
30 passed; release 1.0 is recorded in runs/release_1_0.rst.

11. Open
========

- Release 1.0: ``signoff run --release`` did not run in this record's
  session; it passed later (section 10).
- The whole chain with commits 4af53cc and 88c51aa has not run in one
  piece from an empty build folder: R21 ran it to the sign-off before
  them, and R21c's ECO, clock stage, final stage, GDS and views ran in a
  second folder and were copied in (section 1). A ``make signoff`` from a
  clean checkout is the next full run.
- Setup at SS holds by 0.2 ps; the FIR's product and scaling paths are the
  worst.
- Global route without gate cloning (section 7) ended 0.5 ps better
  than R21 at the stage's end and was not taken. The comment in
  flow/grt.tcl on the cause of the loss after the first legalization
  names the hold buffers of R20's chain; section 3 places R21's loss on a
  clone. It stays as it is until the stage changes for another reason,
  since any edit of flow/grt.tcl reruns the chain from global route.
- The spline's product logic stays outside the slice column (S1); it no
  longer fails setup.
