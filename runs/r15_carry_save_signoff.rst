.. ============================================================================
.. r15_carry_save_signoff.rst    Carry-save gradient sum, from a clean build
..                               to sign-off
.. ============================================================================

=====================================================
R15 Carry-save gradient sum, clean build to sign-off
=====================================================

1. Run
======

A clean clone with an empty build folder ran ``make grt THREADS=4`` (RTL of
commit 391abdc) and then ``make signoff THREADS=8``, which kept the stages
up to global route by their keys and built detailed route, the ECO, the
final stage and the GDS, then ran the whole
``signoff run signoff/pimc.toml --record`` and every own check. The stage
files are those of commit a9ff129; section 4 gives the ECO that was tried
at commit 3e87991 and taken back. The same
stages had run once before at commit 6a3b4ea, up to the ECO's route, when
the machine was replaced. The rebuild gave the same figures to the last
digit at every stage that both reached (synthesis to detailed route), as
the flow repeats at a fixed thread count. The stages are listed below.

.. table:: Stages of R15

   ============  ==========  =================================================================
   Stage         Time        Result
   ============  ==========  =================================================================
   synthesis     5 min       105,425 cells, 17,278 um2, 13,609 flops
   floorplan     1 min       core 212.7 x 157.7 um, aspect 1.35, 54.7%
   global place  19 min
   place         14 min      107,829 cells, WNS -34.4 ps, TNS -0.44 ns, SLVT 18.9%, 55.8%
   stitch        1 min       13,607 scan flops on 16 chains of 850 or 851
   clock tree    7 min       setup skew 112.6 ps, WNS -48.9 ps, TNS -4.15 ns, hold +11.5 ps
   global route  55 min      no overflow, 803,288 um, WNS -70.4 ps, TNS -16.2 ns, hold
                             +14.3 ps, 661 hold buffers
   detail route  54 min      0 violations, 618,187 um, 34.6 GB peak
   ECO           63 min      extracted: setup -58.6 ps, hold +5.3 ps; one hold buffer, every
                             signal net routed again: 0 violations, 618,256 um; setup
                             -57.0 ps, hold +7.4 ps
   final, GDS    4 min       filler, extraction, GDS merged
   ============  ==========  =================================================================

Stage times are those of the rebuild, read from the dates of the logs and
databases; synthesis to global route ran on four threads, the rest on
eight.

2. Placement
============

Placed setup at SS met the -44 ps target, with scan flip-flops, clock gates,
5% OCV and 27 ps uncertainty in (build/flow/reports/place.rpt):

::

    worst slack max -34.4
    tns max -444.3
    Endpoint: u_loop.u_fir.fir_direct_product_q[24]$_DFF_P_      -34.4   slack (VIOLATED)
    Endpoint: u_loop.u_gradient.scaled_gradient_q[23]$_DFF_P_   -34.3   slack (VIOLATED)

The gradient sum that ended R14's worst path (-45.6 ps) no longer leads: the
two carry-save steps of commit 391abdc took it out of the worst paths, and
the FIR tap product and the scaled gradient now share the worst slack.

3. Global route
===============

The route estimate read -70.4 ps after the repair at global route, on the
spline's products of bank 0:

::

    Startpoint: u_loop.u_spline.read_bank0_q[6]$_DFF_P_
    Endpoint: u_loop.u_spline.product_bank0_q[17]$_DFF_P_
         2   23.9   55.1   34.9  381.5 ^ rebuffer17336/Y (BUFx6f_ASAP7_75t_L)
         1   22.8  133.2   66.2 1109.2 ^ u_loop.u_spline._17334_/Y (XOR2x2_ASAP7_75t_SL)
                                -70.4   slack (VIOLATED)

Both ends of the path drive about 23 fF of wire: the read register sits in
its slice at the bank's data pins, the product logic between the banks, and
the product register far from its last gate. The repair at global route
left the path at -70.4 ps (RSZ-0062). Once extracted after detailed
route it read -58.6 ps (section 4).

4. ECO
======

The flow's extraction of the routed block (build/flow/reports/eco.rpt) read
setup -58.6 ps at SS, on 421 endpoints with 4.93 ns of endpoint TNS, and
hold +5.3 ps at FF with no endpoint below 0. The worst setup endpoint was
``u_loop.u_spline.product_bank1_q[39]``, the same spline product as at
global route.

Commit 3e87991 repaired the worst setup path at SS on those extracted wires
ahead of the hold repair. On this database the repair stopped at its first
buffering move:

::

    [WARNING RSZ-0075] makeBufferedNet failed for driver u_loop.u_spline.read_bank1_q\[13\]$_DFF_P_/QN
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_loop.u_fir.taps_q\[17\]$_DFF_P_/QN'
      and net 'u_loop.u_fir._00894_' at grid (45315, 86355): found route to 1 pins, expected 4

Two trials in a scratch session on the same database settled the choice. A
further ``global_route`` call before ``global_route -start_incremental``
gave the same error. Sizing and Vt moves alone (``-skip_buffering
-skip_gate_cloning``) without the incremental router crashed on the first
resize:

::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
     6# rsz::SizeUpMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

Setup is therefore not repaired on the routed database in this flow, and
commit a9ff129 takes the ECO back to hold repair alone. The worst hold,
+5.3 ps, lies under the stage's margin of 6 ps, so the stage ran.
It added one hold buffer, removed the wires of all 120,651 signal nets and
routed the block again from the guides, which ended with no violations:

::

    == after the ECO
    setup WNS         -57.0 ps
    hold WNS          7.4 ps
    hold endpoints below 0 ps   0

The ECO took 63 minutes, with 37 GB of the machine in use at its 0th
optimization iteration, against 54
minutes for the first detailed route, to mend one endpoint that was
already above 0 ps. After the ECO the worst setup paths at SS, by the
flow's extraction (build/flow/reports/final.rpt), are the FIR conjugate
tap products and the spline's bank-0 products:

::

    Endpoint: u_loop.u_fir.fir_conj_product_q[51]$_DFF_P_       -57.0   slack (VIOLATED)
    Endpoint: u_loop.u_fir.fir_conj_product_q[24]$_DFF_P_       -52.3   slack (VIOLATED)
    Endpoint: u_loop.u_fir.fir_sum_q[5][46]$_DFF_P_             -51.7   slack (VIOLATED)
    Endpoint: u_loop.u_spline.product_bank0_q[17]$_DFF_P_       -51.5   slack (VIOLATED)

5. Sign-off of the ECO's GDS
============================

``signoff run signoff/pimc.toml --record`` on the GDS built from the ECO's
database passed equiv, gatesim (22 of 22), rtl, crossings, placement, grid,
macros and power, and matched the flow's setup figure to the picosecond
(setup -57.0 ps at SS, 349 of 27,893 endpoints). The layout checks failed,
the routing check's own rule pass too:

::

    FAIL  routing      5 of 21 items passed, 3580 s
            fail rules/Corner_Spacing/M2: 1139 ...
            fail rules/Corner_Spacing/M3: 6907 ...
            fail rules/Corner_Spacing/M4: 1177 ...
            fail rules/Corner_Spacing/M5: 43 ...

    FAIL  lvs          6 of 7 items passed, 461 s
            fail gds/wires: 17 wires, vias or pins of the database are missing from the GDS:
              on M2 at 46.734 35.523 um, on M2 at 46.734 38.457 um, ... and 12 more
    FAIL  drc          2 of 7 items passed, 790 s
            fail rule/M2.S.6: 335 of 'Min. corner-to-corner spacing between two M2 : 20nm'
            fail rule/M3.S.6: 1683 of 'Min. corner-to-corner spacing between two M3 : 20nm'
            fail rule/V1.M2.EN.2: 25861 of 'enclosure of V1 by M2 on one side : 5nm'
            fail rule/V1.S.3: 13 of 'Min. corner-to-corner spacing between two V1 instances ...'

The markers lie all over the core. At the first one, (93.72, 23.57), the
GDS holds a V1 cut stacked under a V2 cut with only the via's own
28 x 18 nm M2 pad and no M2 wire; the router's log reported no violation.
The first detailed route of the same block had passed DRC and LVS in every
earlier sign-off, and R16 below shows it still does. The cause inside the
ECO's reroute was not found in this run. The run's own checks were
stopped after the scan shift, once R16 had been started in their place. Commit 9825f27 therefore builds
the final stage from the routed database, and ``make eco`` stays as a
stage of its own, out of the chain.

6. R16: final stage and sign-off on the routed database
=======================================================

A clean clone of commit 9825f27 took R15's build folder up to detailed
route (the stage keys were unchanged, so make kept those stages) and ran
``make signoff THREADS=8``: the final stage from 10_route.odb, the GDS, the
whole sign-off with ``--record`` and every own check. The command ended:

::

    SIGNOFF FAIL pimc (not signed off): 24 passed; failed: clocks; open: ir, slack,
      electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks check failed only because two pending rows (clock-pin slew and
port skew) had nothing left to cover; both are removed. The figures are
listed in the following table, beside R12.

.. table:: Sign-off of R16 against R12

   ======================================  ======================  =====================================
   Figure                                  R12                     R16
   ======================================  ======================  =====================================
   Synthesized cells (signoff's count)     96,610                  105,417
   Placed cells at sign-off                --                      119,888
   Cell area (um2)                         14,787                  16,070
   Wire length (um)                        586,280                 618,187
   Setup at SS, extracted                  -264.3 ps, 1,898 ep.    -58.6 ps, 343 of 27,893 ep., 4.93 ns
   Worst setup path                        ``path_q`` to           ``read_bank1_q[13]`` to
                                           ``fir_conj_product_q``  ``product_bank1_q[39]``
   Setup at TT and FF                      --                      +122.3 ps and +182.4 ps
   Hold at FF, func and shift              -3.3 ps, 3 endpoints    +5.3 ps
   Clock-pin slew                          77.7 ps, 5 pins         40.7 ps (PASS)
   Clock skew, port skew                   --                      77.1 ps, 42.3 ps (PASS)
   Slew at SS                              --                      53 pins over 0.32 ns, worst 0.444 ns
   Static drop at SS                       --                      3.59% VDD, 3.55% VSS at bank 1
   Workload power at SS                    --                      120.6 mW (49.5 mW macros)
   DRC, LVS, routing, placement, grid      PASS                    PASS
   Equiv, gatesim, rtl, crossings          not run (tap names)     PASS (gatesim 22 of 22)
   ======================================  ======================  =====================================

The own checks on the final database (``make signoff``'s second part) all
passed, and the loop-latency bench too; ``make signoff`` then reported the
command's failure alone:

::

    SLICES PASS
    SCAN PASS 16 chains, 4351 shift cycles, lengths 851 851 851 851 851 851 851 850 850 850 850 850 850 850 850 850
    scan-shift-bad: the shift simulation failed on the broken chain, as it must
    XCHECK PASS after 400 cycles
    CLOCK PASS
    check-clock-bad: the clock check failed on the placed database, which has no tree, as it must
    CELLS PASS    (SLVT cells 26538, 22.1% against at most 28.0%; utilization 59.5%)
    FLOORPLAN PASS    (13607 scan flops on 16 chains of 850 to 851)
    check-floorplan-final-bad: the chain trace failed on the broken chain, as it must
    signoff: failed: signoff

The insertion delay at SS runs from 214.4 to 303.9 ps, mean 251.3 ps, with
87.0 ps of flop skew (build/flow/reports/clock_latency.rpt). runs/signoff.csv
holds the run's recorded figures.

7. Open after R15 and R16
=========================

* Setup at SS, -58.6 ps after extraction. Its worst paths start at the
  sliced read registers at the bank data pins and end on the spline's
  products, about 23 fF of wire at each end; the FIR conjugate tap products
  follow within 7 ps. The placement of the spline's product logic between
  its read slices and its product registers is the next thing to read.
* 53 slew pins, the worst on scatter register inputs.
* The static drop, 3.59% against 3%, at bank 1.
* The ECO's reroute and its layout markers.
* The size: 105,425 cells synthesized against about 50,000 planned.


