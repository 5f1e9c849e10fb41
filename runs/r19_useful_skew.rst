.. ============================================================================
.. r19_useful_skew.rst    Useful skew after the tree, rtl pairing
.. ============================================================================

==========================================
R19 Useful skew after the tree, rtl pairing
==========================================

1. Run
======

R19 restarted R18's build from the clock tree, with the useful-skew step
of commit a43c3da (flow/useful_skew.tcl, sourced by flow/cts.tcl) and the
rtl check's configuration of commit e52ccfb. Synthesis, scan, floorplan,
grid, placement and stitching are R17's (their stage keys did not change).
The tree ran once as a trial on four threads into a scratch folder; its
database, log and report were copied into build/flow and the tree's stage
key written by flow/stamp.sh over the same files, since the script and
its inputs were those of the trial. Global route ran on four threads
(``make grt THREADS=4``), detailed route and every later stage on eight
(``make gds THREADS=8``, then ``make signoff THREADS=8``).

After the run, the step was changed twice (section 6), so the next
``make signoff`` builds the tree and every later stage again.

2. The rtl check: register pairing
==================================

R18's rtl check left 1,528 registers of the RTL without a partner. Run
alone again on R18's database (``signoff run --only rtl``, this session)
it failed the same way, and its note named the cause: "if synthesis moved
or recoded them, keep their names or list them in [[retimed]]". The
unpaired registers are two unpacked arrays that synthesis flattens into
groups of other indices: the scatter's ``history_q`` (eight entries of
four 62-bit words) becomes ``history_q[0][k]`` and ``history_q[1][k]``,
and the loop's sample delay line ``x_q[1:7]`` becomes ``x_q[0]`` to
``x_q[3]``. With ``history_q`` alone listed under [[retimed]], 320 next
states still differed, all through ``x_q``; with both listed, on R18's
database:

::

    PASS  rtl          7 of 7 items passed, 404 s
        note: not a full proof: 2036 of 42540 compare points rest on 20000
              random cycles (u_loop.u_fir.branch[18], ...)

The pending row of the rtl check is removed (commit e52ccfb). R19's
sign-off passed the check too: 11,898 of 13,943 registers' next states
proved, no difference in 64 random runs of 20,000 cycles. What the two
arrays feed rests on those random runs, not on proof; equiv proves the
same flops against the synthesized netlist by name.

3. Useful skew: why and what
============================

R18's worst setup paths lost their slack to the clock, not to the logic.
A timing session on R18's final database with extracted wires at SS
(scratch scripts) read, for the 48 failing paths with slack under 20 ps:

.. table:: R18's worst internal paths at SS, clock latency of launch and capture

   ====================================================  ======  ======  =======  ===========
   Path                                                  Slack   Launch  Capture  Skew lost
   ====================================================  ======  ======  =======  ===========
   ``fir_direct_product_q[31]`` to ``fir_sum_q[5][46]``  -28.9   267.0   193.8    62.8
   ``product_bank0_q[21]`` to ``spline_direct[55]``      -19.5   266.2   184.3    71.6
   ``product_bank1_q[43]`` to ``spline_conj[13]``        -18.1   264.8   183.6    70.9
   ``scaled_q[347]`` to ``branch[15]``                   -15.1   279.2   196.9    72.0
   ``taps_q[27]`` to ``fir_conj_product_q[23]``          -24.8   239.3   205.3    23.7
   ====================================================  ======  ======  =======  ===========

The same database with ideal clocks read -13.3 ps worst and 0.22 ns TNS
against -28.9 ps and 0.33 ns with the tree. The registers on plain leaf
buffers spread from 211.8 to 288.1 ps at SS, the gated ones from 233.0 to
320.2 ps: the 32 buffers of the tree's fifth level drive 7 to 18 loads each
and reach their leaf buffers over 2 to 24 ps of wire, and the subtree of
``clkbuf_3_1_0`` (west of the column, (77, 47) um) comes 20 to 40 ps after
the east half.

The step reads, with placement estimates after the tree's slew repair, the
setup slack at each register's D pin and at its output (the worst path
that it launches). In R19 it made two moves:

- later: a register with under 20 ps at D and 45 ps more at its output
  moves to a BUFx2 delay buffer on its leaf net, at most eight within
  12 um on one buffer; no register is made later than the latest clock pin
  of all;
- earlier: a register with under 20 ps at its output and 60 ps more at D
  moves from its leaf net to the net that feeds the leaf buffer, at most
  six on one such net.

Port registers, macros and gates keep their clock. Trials of the step
alone on the tree of R18's placement, before timing repair:

.. table:: Useful-skew trials on R18's tree, placement estimates, before repair

   =================================================  =========  ==========  =========
   Step                                               Setup WNS  TNS         Hold
   =================================================  =========  ==========  =========
   none                                               -113.9 ps  14.75 ns    -56.5 ps
   later on groups of 12, earlier on up to six        -79.7 ps   6.35 ns     -98.3 ps
   a net (868 and 177 registers)
   later on groups of 8 within 12 um, capped at the   -97.5 ps   8.97 ns     -98.3 ps
   latest pin (743 and 177)
   =================================================  =========  ==========  =========

The delay buffers of the second trial took 21 to 42 ps (mean 28) with a
slew of at most 50 ps at SS. The whole tree stage with the step (the
third form, with the threshold of 45 ps) ended at -47.4 ps and 1.15 ns
TNS, against -47.7 ps and 3.43 ns in R18, with hold +11.6 ps and 7,244
hold buffers against 5,718 (``build/scratch/cts1``, commit a43c3da).

4. Main run
===========

.. table:: Stages of R19

   ============  ==========  =================================================================
   Stage         Threads     Result
   ============  ==========  =================================================================
   synthesis to  --          R17's (105,425 cells; 108,008 placed), not rebuilt
   stitching
   clock tree    4           useful skew: 837 registers later on 216 delay buffers, 177
                             earlier on 31 feeder nets; WNS -47.4 ps, TNS -1.15 ns, hold
                             +11.6 ps, 7,244 hold buffers
   global route  4           no overflow, 811,169 um; repair from -129.9 ps to -61.6 ps,
                             TNS -3.47 ns, hold +8.2 ps (estimates), 5,950 hold buffers
   detail route  8           0 violations, 622,436 um, 50 min, 35.0 GB peak
   ECO           8           extracted -36.1 ps, TNS -0.87 ns, 67 endpoints, hold +9.6 ps;
                             326 cells to SLVT in 14 rounds, none taken back, no cell
                             resized, no net routed again; -15.1 ps, TNS -0.11 ns,
                             19 endpoints, hold +9.6 ps, SLVT 21.8%
   final, GDS    8           filler, extraction, GDS merged
   ============  ==========  =================================================================

The useful skew carried through routing: global route ended 7.8 ps better
than R18's with a third of its TNS, and the extracted block before the ECO
at -36.1 ps on 67 endpoints against -66.1 ps on 217. The ECO's rounds
(build/flow/logs/10_eco.log):

::

    eco: round 1, 67 failing endpoints, 142 cells to SLVT, worst setup -34.6 ps
    eco: round 4, 24 failing endpoints, 22 cells to SLVT, worst setup -29.0 ps
    eco: round 8, 19 failing endpoints, 16 cells to SLVT, worst setup -22.6 ps
    eco: round 12, 19 failing endpoints, 6 cells to SLVT, worst setup -15.3 ps
    eco: round 13, 19 failing endpoints, 3 cells to SLVT, worst setup -15.1 ps
    eco: round 14, 19 failing endpoints, 5 cells to SLVT, worst setup -15.1 ps

5. Sign-off
===========

``make signoff THREADS=8`` ran the handoff, ``signoff run
signoff/pimc.toml --record`` and every own check:

::

    FAIL  rebuilt      1 of 5 items passed, 1 s
    PASS  rtl          7 of 7 items passed, 585 s
    OPEN  slack        35 of 36 items passed, 991 s
    FAIL  clocks       6 of 10 items passed, 1478 s
        fail slew/func/TT: 186.4 ps (at most 60), u_loop.u_fir.sample_q[69]$_DFF_P_/CLK; 43 of 13609 pins over
        fail port_skew/func/TT/clk: 0.046041 ns (at most 0.04445), u_ingress.g_hold[2].ref_sample[3]$_DFF_P_/CLK at 0.2404, mean 0.1944; 64 of 531 port registers over
        fail port_skew/func/FF/clk: 0.052636 ns (at most 0.04445), u_ingress.g_hold[3].ref_sample[7]$_DFF_P_/CLK at 0.2237, mean 0.1711; 64 of 531 port registers over
    SIGNOFF FAIL pimc (not signed off): 26 passed; failed: clocks, rebuilt; open: slack;
      not applicable: frozen, antenna, levels, faults, record
    signoff: failed: handoff signoff check-clock

.. table:: Sign-off figures of R19 (build/signoff/full/report.json)

   ===================================  ===========================================================
   Item                                 R19
   ===================================  ===========================================================
   setup, func, SS                      -15.1 ps, 19 of 27,893 endpoints, 0.11 ns (pending)
   worst setup path                     ``u_loop.u_gradient.reciprocal_q[0][67]`` to
                                        ``u_loop.u_gradient.scaled_gradient_q[47]``
   setup, func, TT and FF               +132.0 ps and +188.7 ps
   setup, shift, SS                     +469.1 ps
   hold, FF, func and shift             +9.6 ps, ``u_loop.x_q[2][2]`` to the scan input of
                                        ``u_loop.x_q[3][32]``
   port skew, func, SS / TT / FF        40.9 / 46.0 / 52.6 ps of 44.45; 64 of 531 over at TT and FF
   clock-pin slew, TT                   186.4 ps of 60, 43 pins over (failed)
   insertion at SS (check-clock)        190.9 / 262.1 / 364.3 ps, 245 sinks over 350 (failed)
   slew, worst at SS                    0.309 ns of 0.32, no pin over
   static drop at SS                    VDD 2.67%, VSS 2.44%
   workload power at SS                 121.7 mW
   placed instances                     122,133
   DRC, LVS, routing                    clean
   rtl, equiv, gatesim                  pass; 13,609 of 13,609; 22 of 22
   rebuilt                              1 of 5 (views/ holds R18's views)
   ===================================  ===========================================================

Own checks: slices, scan shift and its broken chain, the netlist bench and
its broken copy, the four-state reset check, cells (SLVT 26,668, 21.8%),
floorplan and its broken chain, and loop latency passed; the clock check
failed (245 sinks over 350 ps at SS, the latest ``write_bank1_q[0]`` at
364.3 ps with the late derate), and with it the handoff, which runs the
clock check first. The committed views stay R18's, so rebuilt compared
them with R19's and failed, as it must.

Why the clock failed. Every one of the 43 clock pins over 60 ps of slew at
TT is a register that the step moved earlier: its clock pin hangs on a
fifth-level net that runs to 15 to 25 leaf buffers and gates over tens of
microns (a timing session at TT on the final database: six pins each on
``clkbuf_5_6_0``, ``5_5_0``, ``5_27_0``, ``5_20_0``, ``5_16_0``,
``5_15_0`` and ``5_11_0``, four on ``5_26_0``, three on ``5_19_0``). The
same nets carry the gates of the port registers, which hang there without
a tap (R18): the gate of ``g_hold[2]``'s reference half saw 271 ps of slew
at TT, and its registers arrived 46.0 ps after the mean. The sinks over
350 ps are registers behind delay buffers under the late subtree of
``clkbuf_3_1_0`` (``write_bank1_q``, ``added_q``) and the gated
delay-line registers, whose feeders the earlier registers loaded
(``u_dline2.odd[29]`` 363.8 ps against 311 ps in R18). The cap of the
later moves was read with placement estimates, which put the latest pin,
a gated one, about 60 ps above the routed figure; delayed plain registers
could thus land above it once routed.

6. Changes after the run
========================

- The earlier move is removed: no register hangs on a fifth-level net.
- The later move is capped at the latest register on a plain leaf buffer
  at the time of the step, not at the latest pin of all.

The tree stage with the changed step ran as a trial on R18's placement
(``build/scratch/cts3``, four threads, eight minutes): the step found the
latest register on a plain leaf buffer at 299.1 ps and moved 677
registers later on 174 delay buffers. After the stage's repair it read
-28.8 ps, 0.68 ns TNS and hold +11.2 ps with 6,043 hold buffers, against
-47.4 ps and 1.15 ns in R19 and -47.7 ps and 3.43 ns in R18. With
placement estimates at SS, the clock pins read:

.. table:: Clock arrival at SS by driver, placement estimates after the tree stage

   ================================  =========================  =========================
   Registers                         R19's tree (both moves)    changed step (trial)
   ================================  =========================  =========================
   on plain leaf buffers             203.8 / 250.5 / 340.6 ps   229.4 / 248.1 / 299.1 ps
   behind clock gates                246.7 / 326.6 / 379.7 ps   243.2 / 309.0 / 337.3 ps
   behind delay buffers              253.0 / 285.0 / 352.2 ps   252.3 / 274.9 / 289.6 ps
   ================================  =========================  =========================

(minimum, mean and maximum). With the changed step the plain and gated
registers arrive exactly as on the tree without the step (229.4 / 248.1 /
299.1 and 243.2 / 309.0 / 337.3 ps), and the delayed ones stay under the
latest plain one; the delay buffers' output slew is at most 47.4 ps at SS.
The trial's database is the tree stage of the next run (its stage key
written over the committed scripts). Global route ran on it after R19's
sign-off (``make grt THREADS=4``, commit 151a1dd): no overflow, 805,441 um,
-53.0 ps and 3.11 ns TNS on estimates, hold +13.2 ps with 5,352 hold
buffers, against -61.6 ps and 3.47 ns in R19. It has not been routed in
detail or signed off.

7. Open
=======

- Setup at SS, -15.1 ps on 19 endpoints (pending): the gradient's scaling
  (``reciprocal_q`` to ``scaled_gradient_q``) and the spline's bank
  products (S1).
- The clocks of R19 fail (slew at TT, port skew at TT and FF, and the
  350 ps limit of the own check); the changes of section 6 are measured at
  the tree only, not routed.
- The views under views/ are R18's; R19's views are not released.
- Release 1.0: not made.
