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
commit ``3280f74``.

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

7. Not run
==========

When this record was written, R29 was in the ECO clock stage, which
extracts the ECO database again. That stage, the hold stage, the final database, the GDS, the hand-off
and the sign-off had not run on it, so no sign-off figure of the tree exists
and views/1.2 still holds R28's views. ``make signoff`` in a build folder
that holds R29's products resumes at the first stage whose key changed or
whose product is missing.

The bench, coverage and mutant groups of the sign-off ran on the RTL of
``cf86e80`` in a scratch checkout without the lock beside it (lock N/A
there): 15 of 15 bench items, 100% of lines and branches, mutants 29 of 30
and 20 of 20. The CI rehearsal of ``cf86e80`` in a clean clone with an
empty HOME, which runs the same groups with the lock, printed ``ci: 11
passed, 0 failed`` in 18 min 34 s.
