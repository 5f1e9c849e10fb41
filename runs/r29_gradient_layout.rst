.. ============================================================================
.. r29_gradient_layout.rst    Run R29: release 1.2 with the gradient truncated
.. ============================================================================

========================================================
R29: release 1.2, gradient truncated toward zero, layout
========================================================

1. Run
======

R29 is the layout of release 1.2 from synthesis on: ``make gds`` at commit
``d8a6929``, started at 08:31 UTC with R28's build folder in place, so every
stage ran again from synthesis, with the stages pinned at four threads up to
global route and eight from detailed route on. The RTL differs from R28's
only in cycle 9 of the gradient (rtl/pimc_gradient.sv), where the quotient
by 2^17 now truncates toward zero (specification, section 5.6). The flow
scripts, constraints, floorplan and core are R28's, with the hold stage of
commit ``3280f74``. Its first sign-off failed on one DRC marker and on the
clock slew of three registers (section 8). The layout-mend stage of commit
``8450838`` then ran on the same build folder from the hold stage on
(section 9), and the sign-off of its result passed (section 10).

2. The change in the model
==========================

With a floor, a gradient sum within 2^17 of zero gives g = -1 when it is
negative and 0 when it is positive. At k = 0, Delta = tz(g * S_b, 14) then
takes -1 or -2 on about half of the updates of a quiet path, whatever the
sign of the error, so the points walk down until the error makes g positive
as often. With the gradient truncated toward zero as well as Delta and the
energy step, every update has zero mean for an uncorrelated residual.

The model's step sweep (``make step-sweep``, 16,000 line-rate sample pairs
on each path, D = 17, adaptation on, clear-engine points) now plays receive
noise alone at eight levels of reference and noise, and a third-order term
of 1,600 LSB rms over 4 LSB of noise. The worst figure of each noise level,
the residual power of the last tenth of a path's samples over the receive
power of the same samples, is given in the following table. Every worst
figure lies at k = 0.

.. table:: Worst residual over receive power, noise alone, k = 0 to 15 (dB)

   ==============  ===========  =======  ===========================
   Reference       Receive      R29      Gradient floored (R28's
   sigma (LSB)     noise (LSB)           arithmetic, scratch copy)
   ==============  ===========  =======  ===========================
   300             5            +0.00    +32.09
   300             20           +0.00    +20.00
   1,000           20           +0.03    +13.79
   1,000           50           +0.03    +6.64
   3,000           20           +0.19    +6.86
   8,000           5            +0.35    +10.79
   8,000           20           +0.75    +2.82
   8,000           200          +1.34    +1.39
   ==============  ===========  =======  ===========================

``make step-sweep`` prints ``STEP SWEEP PASS: 0 of 144 figures over their
limit``, and ``make step-sweep-floor``, which floors the gradient, Delta and
the energy step, ``STEP SWEEP FAIL: 133 of 144``. The third-order term is
never left above the receive power. The right-hand column was computed by a
model copy outside the tree with only the gradient floored. It is not
reproduced by a make target.

The new case ``quiet`` follows ``drift`` in the run ``loop,drift,quiet``
(tb/README.rst, section 4.3). Its first part plays receive noise of 20 LSB
under a reference of 1,000 LSB on four paths at k = 0, 1, 0 and 1 and
bounds the same figure by +3 dB. The generator gives +0.02, +0.00, -0.01
and +0.00 dB, and +10.06, +0.00, +10.53 and -0.05 dB with the gradient
floored, which it requires to fail. Its second part puts the gradient's
sums exactly on a negative multiple of 2^17 and one above it. The RTL before
commit ``d8a6929`` fails the run with 14,763 mismatches, and copies of the
new RTL with 2^17 or 2^17 - 2 in place of 2^17 - 1 fail it with 1,930 and
1,590. Those two copies passed every run before the second part was added.

3. Synthesis
============

The sign of the gradient's sum is its last bit to settle, so the correction
of a negative quotient cannot start before the sum ends. Three forms of the
same function were synthesized beside R28's netlist, each in a build folder
of its own, and timed with ideal wires at SS (``make synth-timing``). The
worst setup slack of the loop's register groups is given in the following
table.

.. table:: Synthesized slack at SS by register group (ps)

   ==================  =======  ============  ===========  ============
   Register group      R28      Increment     Second sum   Correction
                                after the     and sign     added as R
                                sum           select (R29) in cycle 10
   ==================  =======  ============  ===========  ============
   error_product_q     +17.3    +20.6         +67.8        +1.6
   gradient_q          +51.9    +16.9         +65.0        +56.5
   product_value       +40.4    +30.5         +66.3        +16.0
   delta_q             +39.4    +33.0         +56.6        +13.6
   scatter added_q     +44.0    +42.2         +19.3        +43.5
   truncate carry      +339.0   +317.4        +350.2       +337.1
   cells               106,821  107,842       108,095      107,396
   ==================  =======  ============  ===========  ============

The gradient unit is mapped by ABC on its own, and its mapping moves by 20
to 50 ps on paths whose RTL did not change, so the table compares mappings
more than forms. The second sum with a select on the sign was kept: every
group of the gradient gained, and the worst group, the scatter's added_q at
+19.3 ps, runs from the step exponent register through five BUFx2 of the
synthesized shift-amount fanout, which placement buffers again. R29's
netlist is byte-identical to that trial's.

4. Floorplan
============

The floorplan stage prints ``floorplan: cells and macros 18619.7 um2, core
212.706 x 157.680 um, utilization 55.5%``, and the floorplan check in the
CI rehearsal of commit ``cf86e80`` gives ``starting utilization 55.52%``
(R27: 55.07%) and ends FLOORPLAN OPEN on the pending row
start_utilization, whose figure was updated to the new netlist.

5. Stages
=========

Stage results are compared with R27, the same flow on the tree before
commit ``d8a6929``, in the following table.

.. table:: Stages of R29

   ==============  ========  ====================================================
   Stage           Written   Result
   ==============  ========  ====================================================
   synthesis       08:38     108,095 cells, worst synthesized slack +19.3 ps
                             (R27: 106,821, +17.3 ps)
   scan to grid    08:41     utilization 55.5% at the floorplan
   global          09:14     timing-driven, 33 min (R27: 29 min)
   placement
   place           09:39     WNS -51.8 ps, TNS 0.83 ns, 39 endpoints (R27: -49.6
                             ps, 0.62 ns, 28), 110,639 cells, SLVT 17.9%, 56.6%
   clock tree      09:49     useful skew: 640 registers later on 177 delay
                             buffers; setup -35.1 ps, TNS 0.69 ns after its
                             repair, 6,018 hold buffers (R27: -54.8 ps, 1.08 ns,
                             5,931)
   global route    11:18     no overflow, 831,123 um, 121,699 cells; setup -45.3
                             ps after its repair, 5,276 hold buffers, recovery to
                             -45.1 ps, TNS 2.35 ns, hold +12.0 ps (R27: -44.6
                             ps, 2.12 ns, +14.3 ps), 1 h 29 min
   detail route    12:30     0 violations, 636,055 um (R28: 617,440 um), 1 h 3
                             min of detailed routing at eight threads, peak
                             35.5 GB
   ECO             13:54     routed block -34.7 ps, TNS 0.85 ns, 79 endpoints
                             (R28: -26.0 ps); after the ECO +1.8 ps, TNS 0,
                             hold at FF +4.5 ps (R28: +0.1 and +2.2 ps)
   ==============  ========  ====================================================

The failing register groups after placement are listed in the following
table (placement parasitics at SS, ideal clock, a script outside the tree
on a copy of 6_place.odb). The gradient's own registers (gradient_q,
delta_q) do not fail. The worst group is again the product g x R of cycle
10 into the copies of the scaled gradient beside the banks, as in R27.

.. table:: Failing register groups of R29 after placement

   ==================================  ==========  =========
   Register group                      WNS (ps)    Endpoints
   ==================================  ==========  =========
   u_gradient.product_value            -49.4       36
   u_spline.product_bank2_q            -10.9       6
   u_spline.spline_conj                -10.0       4
   u_spline.product_bank0_q            -6.1        3
   u_spline.product_bank1_q            -4.4        1
   u_spline.product_bank3_q            -2.3        1
   u_fir.fir_conj_product_q            -1.8        4
   u_fir.fir_direct_product_q          -1.7        4
   u_spline.spline_direct              -1.6        3
   u_prepare.square_i                  -0.4        1
   ==================================  ==========  =========

The global-route database is drawn in runs/r29_global_route.png
(flow/picture.tcl on 9_grt.odb): the outline, macros, pin groups and slice
column of R27.

6. ECO
======

The ECO (flow/eco.tcl, ``make eco``) started at 12:31 on the routed
block's own extraction. Its swap rounds, sizing and useful skew printed the
lines below (build/flow/logs/10_eco.log).

.. code-block:: text

   eco: round 1, 383 failing paths, 17 failing endpoints, 190 cells to SLVT, worst setup -19.6 ps, TNS -168.2 ps
   eco: round 6, 65 failing paths, 13 failing endpoints, 3 cells to SLVT, worst setup -13.1 ps, TNS -134.0 ps
   eco: round 14, 62 failing paths, 13 failing endpoints, 2 cells to SLVT, worst setup -13.1 ps, TNS -123.6 ps
   eco: before sizing -13.1 ps
   eco: after sizing -1.4 ps
   eco: 15 resized, 0 new cells, 37 nets to route again
   eco: skew pass 1, 1 groups kept, 0 taken back, setup 1.8 ps, TNS 0.0 ps (before -1.4, -1.4)
   eco: skew step moved 1 registers onto 1 delay buffers

The routed block read -34.7 ps (TNS 0.85 ns, 79 endpoints) before the
first round, against -26.0 ps for R28, and -19.6 ps after it. After the
swap rounds, ten endpoints of the scatter's
added_q failed by 10.1 to 13.1 ps, and three others by less than 2 ps. A
timing report on the swap rounds' database (a script outside the tree,
routed extraction at SS) shows the cause, which the synthesized slack of
that group (+19.3 ps, section 3) already pointed to. The path runs from the
step exponent register ``u_gradient.exponent_q[0]`` through the buffer
chain that synthesis built for its fanout to the 16 shifters of cycle 12
(BUFx2, BUFx3, BUFx6f, BUFx4f and BUFx4f, 222 ps from the flop's output to
the first shifter gate), then into the saturating add of the scatter. The
BUFx3 drives 25.6 fF at 75.6 ps of slew. The sizing step resized nine cells
on these paths in its first ten iterations and took the worst setup to
-1.4 ps (``u_fir.fir_sum_q[5][46]``), which the skew step then closed to
+1.8 ps with one register on a delay buffer. These figures are the ECO's
own estimate. Its report (build/flow/reports/eco.rpt) gives after the
incremental route:

.. code-block:: text

   == after the ECO
   setup WNS at SS                 1.8 ps
   setup TNS at SS                 0.0 ps
   setup endpoints below 0           0
   hold WNS at FF                  4.5 ps

7. Clock and hold stages, final database
========================================

The ECO clock stage extracted the ECO database again and swapped no delay
buffer (+1.8 ps). The hold stage, with the fast corner alone, found no
endpoint under its 3 ps margin and changed no cell; its check with both
corners gave setup at SS +1.8 ps and hold at FF +4.5 ps. The final database
and the GDS were written at 14:09 and 14:13, then ``make handoff`` and
``make release-views``.

8. First sign-off
=================

``make signoff`` on that database (14:35 to 15:06) ended ``SIGNOFF FAIL
pimc``, 27 checks passed, with drc and clocks failed. Setup at SS held by
+1.768 ps and hold at FF by +4.489 ps, port skew was 30.9, 25.5 and 23.4 ps
at SS, TT and FF, and workload power 122.21 mW. The two findings, from
build/signoff/full/report.json:

.. code-block:: text

   rule/V1.S.2  fail  1 of 'Min. corner-to-corner spacing between two V1 instances-both
                      with a 5 nm M2 end-cap : 23nm' at (102.23, 147.05) in pimc
   slew/func/TT fail  78.381 ps (at most 60), u_loop.u_scatter.carried_q[0][109]$_DFF_P_/CLK;
                      3 of 13629 pins over

The deck ran on 75 of the die's 374 windows. Both findings are outside what
the router and the flow's timing check: the router's technology view has no
V1.S.2 rule, and the flow repairs clock slew against the library's limit at
SS and FF, not the specification's 60 ps at TT.

The causes, read from the final database, its DEF and GDS (scripts outside
the tree):

- V1.S.2. At (102.204 to 102.222, 147.060 to 147.078) the trunk tap net
  ``clk_tap_23_out`` dropped a V1 on the M1 of the clock pin of the clock
  gate ``u_prepare.g_queue[1].u_queue.g_entry[1].u_x_gate.u_icg``
  (ICGx8DC). The cell draws a V1 of its own in that pin, at (102.232 to
  102.250, 147.024 to 147.042), 20.6 nm away corner to corner.
- Clock slew. The leaf ``clknet_leaf_333_clk_trunk`` (BUFx16f, 21 sinks)
  had three registers, ``u_loop.u_scatter.carried_q[0][109]`` and
  ``write_bank1_q[5]`` and ``[8]``, at x = 90.7 um, to the right of the
  bank 1 register file (x 80.2 to 88.5 um, y 32.0 to 60.0 um), which
  blocks M1 to M4, while its driver and other sinks stand at x = 71 to 77
  um. The leaf, routed on M2 and M3 like every leaf, ran down to y = 19 um
  round the macro's lower end and back: 103.5 um of wire, 17.9 fF, and 78.4
  ps of slew at those three pins at TT against 13 to 33 ps at the others. A
  global route of the net alone, on the ECO database, chose the same detour.
  The leaf ``clknet_leaf_332_clk_trunk`` (BUFx16f, 30 sinks) stands at
  (91.0, 52.6) um, beside them; its sinks arrived at 262.1 to 264.3 ps at
  SS, the three registers at 269.0 to 269.1 ps, and none of the three has
  a path with less than 15 ps of slack at either corner.

A timing session at TT (a script outside the tree) also shows the clock
pins of the 16 ingress clock gates, two for the reference and two for the
receive samples of each path, at 65 to 140 ps of slew; the four worst, at
133 to 140 ps, hang on the trunk net ``clknet_5_27_0_clk_trunk`` (167.5
um, 19 loads). They are the 16 worst of the block's CLK pins. The
sign-off's slew item counts the 13,629 register clock pins, which the
gates' outputs drive within it.

9. Layout mends
===============

The stage flow/eco_mend.tcl (``make eco-mend``, commit ``8450838``) takes
a list of mends between the hold stage and the final database. Each entry
is checked against the database first, and the stage stops on one that
does not match (seen on its first run, which named the registers without
the database's escapes). It moves the three registers to
``clknet_leaf_332_clk_trunk``, puts a V1 blockage over the clock pin's M1 at
(102.150 to 102.229, 147.046 to 147.110), clear of the cell's own V1,
destroys the wires of the three nets, and routes them again incrementally.
The blockage is removed before the database is written. The result is
extracted, and flow/eco_hold.tcl repairs hold at FF with the fast corner
alone and checks setup at SS with both corners on that extraction.

The hold stage ran again first, since its script changed, and printed the
same lines as before (no cell changed, setup +1.8 ps, hold +4.5 ps). The
mend stage ran from 16:01 to 16:46 at eight threads (build/flow/logs/10_eco_mend.log);
its detailed route took 20 min 20 s at a peak of 35.7 GB and ended with 0
violations.

.. code-block:: text

   Total wire length = 635964 um.
   # Layout mends on the routed block, by flow/eco_mend.tcl
   registers moved to another leaf   3
   nets routed under a blockage      1
   nets routed again                 3
   check with both corners: setup at SS 1.7 ps, hold at FF 4.5 ps

The final database's DEF gives the leaf 28.8 um of wire (M2 and M3) and
``clknet_leaf_332_clk_trunk`` 13.3 um; the GDS has no route V1 on the clock
gate's pin now, which the tap net reaches through a V2 onto the pin's own
M2 at (102.307 to 102.335, 147.024 to 147.042). The timing session at TT
gives 16.7 ps of slew at the three moved registers' clock pins, and the
final stage's report setup at SS +1.7 ps and hold at FF +4.5 ps.

10. Sign-off
============

``make gds``, ``make handoff``, ``make release-views`` and ``make signoff``
ran at commit ``8450838`` from 16:47, the sign-off command from 17:02 to
17:30 with ``THREADS=8`` beside the own checks. The command printed::

   SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, levels,
   faults, record

and ``make signoff`` ended "signoff: the command and every own check
passed". Every own check printed its pass line, and each failing copy its
expected failure: SLICES PASS, SCAN PASS (16 chains, 852 or 851 flops a
chain), NETLIST BENCH PASS 12 of 12 on the final netlist, XCHECK PASS after
400 cycles, CLOCK PASS, CELLS PASS, FLOORPLAN OPEN on its pending row, BENCH
PASS of the loop-latency test, STEP SWEEP PASS (0 of 144) and the hand-off's
stop on a clock driven by a cell.

.. table:: Sign-off figures of R29 after the mends (worst slack in ps)

   ===========================  ==========  ==========  ==========
   Check                        SS          TT          FF
   ===========================  ==========  ==========  ==========
   setup, functional            +1.7        +145.6      +204.0
   hold, functional             +23.7       +13.1       +4.5
   setup, scan shift            +468.7      +478.2      +484.6
   hold, scan shift             +23.7       +13.1       +4.5
   port registers from mean     30.8        25.5        23.3
   ===========================  ==========  ==========  ==========

The worst setup path at SS runs from ``u_loop.u_gradient.error_product_q[168]``
to ``gradient_q[13]``, and the worst hold path at FF from
``u_prepare.u_weights.power[3]`` to a result entry of the first queue.
Register clock slew at TT is 50.3 ps at most (limit 60), at
``u_config.g_path[1].delay_q[5]``. The drc group ran its 258 rules on the
75 of the die's 374 windows with no marker outside the 19 rules that stock blocks
break. Worst data slew 0.293 ns at SS (limit 0.32), workload power 122.2 mW
at SS, static IR drop VDD 2.42% and VSS 2.46%, 99,817 cells without buffers
and ties, 635,965 um of wire, SLVT share 22.1% (make check-cells), clock
insertion at SS 205.9 to 321.2 ps over every sink (views/1.2's latency
table), equivalence to the synthesized netlist on 13,629 registers, and the
committed views/1.2 equal to the built ones (5 of 5). runs/signoff.csv
holds the command's recorded figures.

``make readback`` (17:58 to 18:03) read the hand-off back at each corner in
a session of its own: the abstract and timing view in a top netlist with
the budget constraints, and the routed netlist with its parasitics and the
block constraints of each mode. The routed netlist gives the sign-off's
worst slacks at every corner and mode (setup +1.7, +146.2 and +204.4 ps,
hold +23.7, +13.1 and +4.5 ps in functional mode at SS, TT and FF). The
timing views in the top netlist give the data ports:

.. code-block:: text

   SS  timing  func  all  setup_slack   71.9  rx_valid[1]>u_pimc/rx_valid[1]
   SS  timing  func  all  hold_slack    89.4  ref_data[12]>u_pimc/ref_data[12]
   TT  timing  func  all  setup_slack  178.9  rx_valid[1]>u_pimc/rx_valid[1]
   TT  timing  func  all  hold_slack    57.5  u_pimc/res_valid[3]>res_valid[3]
   FF  timing  func  all  setup_slack  232.4  rx_valid[3]>u_pimc/rx_valid[3]
   FF  timing  func  all  hold_slack    37.3  u_pimc/res_valid[3]>res_valid[3]

11. Source groups and weaknesses
================================

The bench, coverage and mutant groups of the sign-off above ran on the RTL
of ``d8a6929``: 15 of 15 bench items, 100% of lines and branches, mutants
29 of 30 and 20 of 20 (the survivor is the W0 numerator bit). The CI
rehearsal of ``cf86e80`` in a clean clone with an empty HOME printed ``ci:
11 passed, 0 failed`` in 18 min 34 s.

- Setup at SS holds by 1.7 ps and hold at FF by 4.5 ps. A flat chip-level
  analysis can read hold inside a block a few ps worse than the block
  alone.
- The mends are a list for this database. A new layout needs its own list,
  and the stage stops on an entry that does not match.
- The deck ran on a fifth of the die's windows. A V1 of the router beside
  a cell's own V1 can stand in the windows that it did not draw.
- The clock tree builder put three registers across a macro from their
  leaf's driver, and leaves route on M2 and M3; the flow does not look for
  such leaves before routing.
- The clock pins of the 16 ingress clock gates see 65 to 140 ps of slew at
  TT (section 8); the sign-off's slew item counts register clock pins.
- Synthesis leaves the step exponent's fanout as a chain of five buffers
  (section 6).
- The ECO's incremental detailed route peaks at about 42 GB of the
  machine's 48 GB, and the mend stage's at 35.7 GB.
