.. ============================================================================
.. r17_closure_round.rst    First closure round after R16
.. ============================================================================

=======================================
R17 First closure round after R16
=======================================

1. Run
======

A clean clone with an empty build folder synthesized the frozen RTL
(commit 391abdc's, TAPS = 2) and ran the physical stages on four threads up
to global route and on eight from detailed route on. Trials at placement
and at the clock tree ran beside it, each from the same inputs in a build
folder of its own, and decided the stages that the main run then took. The
trials are given first, and the main run's stages from section 6 on.

Synthesis repeated R15 to the cell (105,425 cells, 13,609 flip-flops), and
``make synth-units`` measured every unit for the planned size of the
specification (section 10.2).

2. Placement margin
===================

Setup fell by 24.2 ps from placement to the extracted routed block in R15
(-34.4 ps placed, -48.9 ps after the tree, -70.4 ps at global route,
-58.6 ps extracted). The first trial repaired setup at placement towards a
25 ps margin, with the SLVT recovery threshold raised by the same amount.
The repair then worked on every endpoint below 25 ps and ended worse on the
worst ones (build/flow/reports/place.rpt of each):

.. table:: Placement with and without a setup margin

   ============================  =============  ===============
   Figure                        Margin 25 ps   Margin 0 (R15)
   ============================  =============  ===============
   Worst setup slack             -42.9 ps       -34.1 ps
   TNS                           -9.55 ns       -0.40 ns
   Cells                         107,418        107,829
   SLVT share                    22.3%          18.9%
   ============================  =============  ===============

Placement keeps a margin of 0 ps. The 0 ps column is the main run's own
placement, on the denser grid of section 5. The same stages on R15's grid
repeated R15 to the digit (-34.4 ps, -0.44 ns), so the grid moved the
placed slack by 0.3 ps.

3. Clock gate taps
==================

With the main run's placement, the tree of R15's stages read -76.0 ps and
6.87 ns of TNS, against R15's -48.9 ps. The worst path ran from
``u_loop.u_fir.scaled_q[347]`` to ``u_loop.u_fir.path[2].entry_q[17]``,
a register behind a clock gate, and lost 114 ps to skew alone:

::

    launch   331.1  clkbuf_leaf_114_clk_trunk/Y          333.6 at the flop
    capture  1083.7 clk_tap_26/Y (fed from clkbuf_3_6_0)
             1107.1 u_history_gate.u_icg_leaf1/GCLK      1108.2 - 889 = 219.2

Each clock gate's tap hung on the input net of the buffer that fed the leaf
buffers, so the gated registers were clocked a stage ahead of the rest, and
every path into them lost that stage. A tree with the gate taps on the
feeder's output net, beside its leaf buffers, was built from the same
placement:

.. table:: Clock tree from one placement

   ============================  =====================  ======================
   Figure after the tree         Gate taps on input     Gate taps on output
   ============================  =====================  ======================
   Setup WNS at SS               -76.0 ps               -47.7 ps
   TNS                           -6.87 ns               -3.53 ns
   Hold WNS at FF                +9.0 ps                +11.4 ps
   Hold buffers                  6,489                  5,698
   Latest clock pin (estimate)   330.2 ps               340.6 ps
   ============================  =====================  ======================

Commit e8d38ef takes the taps on the output net. A setup margin of 15 ps
in the tree's repair changed the first column little (-76.0 ps, 7.53 ns of
TNS with it), and stays.

4. Spline products
==================

The worst path of R15 and R16 runs from ``read_bank1_q[13]`` to
``product_bank1_q[39]``. On the placed database its cells lie as follows
(x and y in um; bank 0 spans x 80.2 to 88.5 and y 60 to 88, bank 1 the same
x and y 32 to 60):

::

    read_bank1_q[13]     SDFHx1_L     94.0   58.6   read slice, east of bank 1
    _11533_ ... _11955_  spline gates 29.0 to 34.1, 52 to 55
    _16764_              MAJx2_SL     35.9   47.5   last gate
    product_bank1_q[39]  SDFHx1_L    100.7   57.0   product slice

The product logic of bank 1 lies 60 to 65 um west of both of its slices,
across the bank, and bank 0's in the same way at x 9 to 23 um. Its slack at
placement is +20.6 ps, so the repair there never sees it; only the routed
wires make it critical. A fence for the spline's 11,721 unsliced cells
around the column (x 66 to 151 um, y 16 to 104 um) was tried in global
placement. The timing-driven placement ran for an hour, and legalization
then failed (DPL-0036) on 88 scatter cells, which the fence kept out of the
column. The fence is not taken, and S1 stays open.

5. Power grid
=============

A drop estimate at placement (scripts/ir_estimate.tcl: OpenSTA's default
activity at SS, 489 mW, and OpenROAD's own bump array, so only the
comparison counts) read the same placement on both grids:

.. table:: Estimated drop at placement

   ==============================  =============  ==============
   Grid                            VDD            VSS
   ==============================  =============  ==============
   M7 at 21.6 um (R16)             13.22%         14.26%
   M7 at 10.8 um (main run)        11.01%         12.61%
   M7 at 5.4 um                    10.15%         11.69%
   M7 10.8, M5 2.7 um              6.02%          7.09%
   M7 10.8, M5 and M6 2.7 um       4.72%          5.90%
   ==============================  =============  ==============

M5 and M6 stand at 5.4 um unless a row says otherwise. The last three rows
rebuilt the grid on the main run's placed database in
a scratch session (``pdngen -reset``); the rebuilt main grid read 11.01%
and 12.61% again.

In both the worst drop lies at the north-west corner of bank 0 (x 77.5,
y 82 to 88 um), where the bank cuts the rails, and then over bank 2's north
end. Halving the M7 pitch took 17% and 12% off the two rails. On R16's
sign-off figures (3.59% and 3.55%) that predicts about 3.0% and 3.1%.
A 30 um bump pitch in the estimate gave the same 11.01% on VDD, so the drop
builds up in the grid below M8 rather than at the bumps. The M5 straps and
their stacks down to the rails carry it: at half the M5 pitch the estimate
fell by 45% and 44%, and a denser M7 gave only 8%. The main run keeps the
M7 change alone, since its grid was built before these trials; the M5 pitch
is the next run's change, and its cost in M5 routing tracks is unmeasured.

6. ECO trial
============

The ECO of commit 0a3c78c was run on the clock-tree database of section 3
with placement estimates in place of the SPEF (ECO_SPEF empty):

::

    == routed database, before the ECO
    setup WNS at SS               -47.7 ps
    setup TNS at SS             -3583.8 ps
    setup endpoints below 0         336
    hold WNS at FF                 11.4 ps
    == after the ECO
    setup WNS at SS               -40.3 ps
    setup TNS at SS              -677.5 ps
    setup endpoints below 0          53
    hold WNS at FF                  5.9 ps
    SLVT share                     23.1 %

Two faults of the first version showed there and were fixed before the
commit. With the constraints read once, the output ports read up to
-362.6 ps after the second round of swaps, though no swapped cell was on a
port path. The port budgets count from a register clock pin that the
constraints choose when they are read, and they are now read again after
every round, which removed the fault; its cause inside the timer was not
found. With both corners loaded, a cell name matches a library cell in
each, and the swap now takes the slow corner's explicitly.

7. Main run
===========

The main run took the stages of commits 3848647 (grid and repair margins),
4bffcc4 (placement margin back to 0 ps), e8d38ef (gate taps) and 0a3c78c
(ECO in the chain). Its stages are listed in the following table.

.. table:: Stages of R17

   ============  ==========  =================================================================
   Stage         Threads     Result
   ============  ==========  =================================================================
   synthesis     4           105,425 cells, 13,609 flops, as R15
   place         4           108,008 cells, WNS -34.1 ps, TNS -0.40 ns, SLVT 19.0%, 55.8%
   clock tree    4           WNS -47.7 ps, TNS -3.53 ns, hold +11.4 ps, 5,698 hold buffers
   global route  4           no overflow, 808,788 um; before repair -160.5 ps, after -72.2 ps,
                             TNS -11.9 ns, hold +9.0 ps, 580 hold buffers
   detail route  8           0 violations, 614,274 um, 46 min, 34.95 GB peak
   ECO           8           extracted -64.3 ps, TNS -3.29 ns, 254 endpoints, hold +5.8 ps;
                             1,555 cells to SLVT in ten rounds, none taken back, no net routed
                             again; -41.2 ps, TNS -0.39 ns, 32 endpoints, hold +5.8 ps, SLVT 24.0%
   final, GDS    8           filler, extraction, GDS merged
   ============  ==========  =================================================================

The worst path after the ECO runs from ``u_loop.u_fir.selected_q[0]`` to
``u_loop.u_fir.fir_conj_product_q[51]`` (S2). The flow's slack after the
ECO equals the sign-off's to the picosecond.

The scan-enable tree is timed in shift mode now. The flow's extraction
gives its latest arrival at a scan flop 2,147 ps after the pin at SS, through
a chain of 24 buffers that repair inserted (build/flow/reports/final.rpt):

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_prepare.g_queue[3].u_queue.backlog[10]$_SDFFE_PP0P_
     400.0  654.6 v input external delay
       1.5  656.1 v scan_en (in)
      44.3  787.9 v input16332/Y (BUFx12_ASAP7_75t_R)
     175.4 1010.0 v wire17311/Y (BUFx16f_ASAP7_75t_R)
      55.7 2801.7 v u_prepare.g_queue[3].u_queue.backlog[10]$_SDFFE_PP0P_/SE

8. Sign-off
===========

``make signoff THREADS=8`` built the ECO, the final stage and the GDS from
the routed database, ran ``signoff run signoff/pimc.toml --record`` and every
own check. The command ended:

::

    SIGNOFF FAIL pimc (not signed off): 22 passed; failed: crossings, ir, clocks,
      electrical, sdc; open: slack; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

The figures are listed in the following table, beside R16.

.. table:: Sign-off of R17 against R16

   ======================================  ========================  =====================================
   Figure                                  R16                       R17
   ======================================  ========================  =====================================
   Setup at SS, extracted                  -58.6 ps, 343 ep.,        -41.2 ps, 32 of 27,893 ep., 0.39 ns
                                           4.93 ns
   Worst setup path                        ``read_bank1_q[13]`` to   ``selected_q[0]`` to
                                           ``product_bank1_q[39]``   ``fir_conj_product_q[51]``
   Setup at TT and FF                      +122.3 and +182.4 ps      +120.8 and +180.6 ps
   Setup in shift at SS                    +469.2 ps                 +469.1 ps
   Hold at FF, func and shift              +5.3 ps                   +5.8 ps
   Slew at SS                              53 pins over 0.32 ns      none over
   Static drop at SS                       3.59% VDD, 3.55% VSS      2.63% VDD, 2.36% VSS
   Clock-pin slew                          40.7 ps                   43.8 ps
   Port registers from the mean            42.3 ps                   63.3 ps at SS, 16 of 531 over
                                                                     44.45 ps (fail)
   Insertion at SS, flop skew              214.4 to 303.9 ps, 87.0   211.7 to 337.1 ps, 120.7 ps
   Workload power at SS                    120.6 mW                  121.2 mW (49.5 mW macros)
   Placed cells, cell area                 119,888, 16,070 um2       120,007, 16,071 um2
   Wire length                             618,187 um                614,274 um
   SLVT share (check-cells)                22.1%                     24.0%
   DRC, LVS, routing                       PASS                      PASS, with the ECO's database
   ======================================  ========================  =====================================

DRC, LVS and routing pass on the GDS of the ECO's database, where R15's
ECO failed all three: the ECO no longer writes a database that extraction
has stripped. Electrical and ir failed only on their pending rows, which
had nothing left to cover, and both rows are removed. Clocks failed on the
port skew. The gate taps of section 3 clock the ingress's gated port
registers late (``u_ingress.g_hold[1].ref_sample[3]`` at 299.2 ps against a
mean of 235.9 ps at SS), and the latest sink moved from 303.9 to 337.1 ps
of the 350 ps cap; the port skew stands on the pending list. Two failures
were of the configuration: the new shift-mode budget of ``scan_en`` had no
port entry (sdc), and shift mode had no reset crossing entry (crossings),
since the constant no longer cut the synchronizer's path there. Both
entries were added after the run; ``signoff run --only sdc,crossings`` on
the same database then passed both (sdc 20 of 20, crossings 6 of 6).

Every own check passed on the final database: slices, scan shift through
16 chains of 850 or 851 and its broken copy failing, four-state reset,
check-clock at SS, TT and FF and its failing copy, cells (SLVT 24.0%),
floorplan and its failing copy, and the loop-latency bench.

9. Open after R17
=================

* Setup at SS, -41.2 ps on 32 endpoints, on the FIR conjugate tap
  products. The ECO swaps Vt only; sizing on the routed database with a
  reroute of the changed nets is the next step, and S1's placement of the
  spline products is still as in section 4.
* Port skew, 63.3 ps against 44.45 ps, from the gate taps of section 3.
  The gates that clock port registers need their taps back on the feeder's
  input, or a tree that balances gated and free registers.
* The scan-enable tree is a chain of 24 buffers, 2,147 ps long at SS.
* The M5 pitch of section 5 is not needed for the 3% limit any more and is
  not taken.
