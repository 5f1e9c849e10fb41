.. ============================================================================
.. r18_port_skew_views.rst    Port skew at the clock tree, ECO trials, views
.. ============================================================================

==================================================
R18 Port skew at the clock tree, ECO trials, views
==================================================

1. Run
======

R18 restarted R17's build from the clock tree: synthesis, scan, floorplan,
grid, placement and stitching are R17's (their stage keys did not change),
and the tree, global route, detailed route, ECO, final stage and GDS were
built again from commit 25cccd1. The tree and global route ran on four
threads (``make cts grt THREADS=4``), detailed route and every later stage
on eight (``make gds THREADS=8``, then ``make signoff THREADS=8``). Trials
at the clock tree and of the ECO ran beside it on R17's databases, each in
a folder of its own, and decided the changes. They are given first.

After the run, flow/eco.tcl took the legalization that its two repair
steps share into one procedure. Neither step ran in R18, but the file's
checksum is part of the ECO's stage key, so the next ``make signoff``
builds the ECO and the later stages again.

2. Port skew: where the late port registers hang
================================================

R17's sign-off failed the port skew at every corner: 16 of 531 port
registers lay more than 5% of the period (44.45 ps) from the mean clock
arrival, the latest ``u_ingress.g_hold[1].ref_sample[3]`` at 63.3 ps at SS.
A script in a scratch folder listed the clock arrival at SS of every port
register of R17's final database (a register reached from a data input, or
driving an output, through logic; clock, reset and the scan controls are
not data ports: 531 registers, as sign-off counts them), with its clock
driver. All registers over the limit, and those close to it, sit behind the
18 clock gates of the ingress (16 registers each), whose taps R17 had moved
to the feeder's output net. The script takes the latest arrival with the
5% late derate, so its figures run a little above sign-off's, which
counted only the first group over the limit:

.. table:: Port registers by clock driver, R17's final database at SS (arrival minus the mean of all 13,617 registers)

   ===================================================  ==========  ================
   Driver                                               Registers   From the mean
   ===================================================  ==========  ================
   ``g_hold[1].u_ref_gate.u_icg_leaf1``                 16          +69.7 to +71.1 ps
   ``g_hold[0].u_ref_gate.u_icg_leaf1``                 16          +44.4 to +46.3 ps
   the other 16 ingress gates                           256         +16.1 to +41.0 ps
   leaf buffers (plain port registers)                  243         -31.9 to +31.0 ps
   ===================================================  ==========  ================

A gated register behind a tap is one stage later than a plain one: feeder,
tap, gate, register against feeder, leaf buffer, register. The gate of
``g_hold[1]``'s second half sat at (84.2, 156.6) um with its tap at
(91.5, 152.6) um, 47 um from the feeder that drives the tap.

Two trials of the tree on R17's placement (``CTS_IN``/``CTS_OUT``, four
threads, seven minutes each) tried the two ways of taking that stage out
for the gates of port registers only. The port registers were measured
with placement estimates and the clock wires at M5's resistance:

.. table:: Clock tree trials on R17's placement

   ==============================  ==========  ==========  ================  ================
   Gates of port registers         Setup WNS   TNS         Latest port reg.  Earliest
   ==============================  ==========  ==========  ================  ================
   behind a tap on the feeder's    -47.7 ps    3.53 ns     +77.6 ps          -24.4 ps
   output (R17)
   on a tap on the feeder's input  -48.4 ps    4.30 ns     +42.2 ps          -25.4 ps
   on the feeder's output net,     -47.7 ps    3.43 ns     +28.7 ps          -25.2 ps
   without a tap
   ==============================  ==========  ==========  ================  ================

Taps on the feeder's input put their wire on the net one level up: the
third-level buffer above ``u_prepare.s0_use`` went from 6 loads and
33.1 fF to 11 loads and 56.1 fF, its feeder took 53.5 ps for 38.1, and
the plain port registers below it became the latest (+42.2 ps). Without a
tap, each gate stands in place of a leaf buffer, the gated registers land
among the plain ones, and setup and TNS are no worse than R17's. Commit
4a594c0 takes that form (flow/cts.tcl, gates of port registers found by
the same trace as above at the tree stage: 549 registers, 531 flops and
the 18 gates).

3. Setup on the routed block: the ECO trials
============================================

R17's ECO stopped after its tenth round of SLVT swaps at -41.2 ps with the
failing count still falling. The ECO was run again on R17's ECO database
and extracted wires (``ECO_IN``, ``ECO_SPEF``, four threads) with more
rounds and, after them, the resizer's sizing and buffering moves with the
incremental router:

::

    eco: round 1, 32 failing endpoints, 15 cells to SLVT, worst setup -37.4 ps
    eco: round 2, 30 failing endpoints, 9 cells to SLVT, worst setup -35.7 ps
    eco: round 3, 30 failing endpoints, 7 cells to SLVT, worst setup -35.0 ps
    eco: round 4, 30 failing endpoints, 6 cells to SLVT, worst setup -35.0 ps
    eco: before sizing -35.0 ps
    [INFO RSZ-0045] Inserted 166 buffers, 3 to split loads.
    [INFO RSZ-0051] Resized 104 instances: 104 up, 0 up match, 0 down, 0 VT
    eco: after sizing -28.4 ps
    eco: 90 resized, 176 new cells, 510 nets to route again

The swaps level off at -35.0 ps within four rounds, so the ECO now swaps
until neither the worst slack nor the failing count improves, up to 20
rounds (commit 149507d).

Sizing and buffering reached -28.4 ps with placement estimates on the nets
that they changed. The first attempt kept the resized cells locked and
failed legalization (DPL-0033, 45 overlaps); the second freed them. Its
detailed route then took up the whole block, not the 510 nets alone:
track assignment covered 514,072 vertical and 357,046 horizontal wires,
and the first pass stood at 645 violations at 60% after 11 minutes with
41.8 GB resident, beside global route of the main run at 3.7 GB on a
48 GB machine. It was stopped to keep the main run alive. The moves stay
in flow/eco.tcl behind ``ECO_SIZE=1`` and off in the chain, since their
route time and memory are not known to fit beside a sign-off run.

The remaining paths end on the FIR product registers, which the slice plan
fixes in two blocks at the centre of the slice column: the last gate of
``fir_conj_product_q[51]`` drives 19.4 fF of wire and that of
``fir_conj_product_q[23]`` 19.0 fF (R17, sign-off). Skewing their clocks
was read and rejected: the leaf buffers of the failing capture registers
also launch failing or near-failing paths (``clkbuf_leaf_176`` at
-26.2 ps, ``clkbuf_leaf_286`` at -7.2 ps, ``clkbuf_leaf_285`` at
-10.3 ps at SS), so a later leaf moves the miss, not removes it.

4. Main run
===========

.. table:: Stages of R18

   ============  ==========  =================================================================
   Stage         Threads     Result
   ============  ==========  =================================================================
   synthesis to  --          R17's (105,425 cells; 108,008 placed), not rebuilt
   stitching
   clock tree    4           549 port registers (531 flops, 18 gates), the 18 gates on their
                             feeders' nets; WNS -47.7 ps, TNS -3.43 ns, hold +11.9 ps,
                             5,718 hold buffers
   global route  4           no overflow, 801,210 um; repair from -100.3 ps to -69.4 ps,
                             TNS -11.06 ns, hold +3.5 ps (estimates), 5,571 hold buffers
   detail route  8           0 violations, 611,942 um, 41.5 min, 34.7 GB peak
   ECO           8           extracted -66.1 ps, TNS -2.85 ns, 217 endpoints, hold +0.6 ps;
                             1,551 cells to SLVT in twelve rounds, none taken back, no cell
                             resized, no net routed again; -28.9 ps, TNS -0.33 ns,
                             29 endpoints, hold +0.7 ps, SLVT 24.0%
   final, GDS    8           filler, extraction, GDS merged
   hand-off      8           views of section 6, each corner in a session of its own
   ============  ==========  =================================================================

The ECO's rounds (build/flow/logs/10_eco.log):

::

    eco: round 1, 217 failing endpoints, 548 cells to SLVT, worst setup -52.0 ps
    eco: round 4, 63 failing endpoints, 153 cells to SLVT, worst setup -40.3 ps
    eco: round 7, 38 failing endpoints, 54 cells to SLVT, worst setup -34.6 ps
    eco: round 10, 32 failing endpoints, 17 cells to SLVT, worst setup -28.9 ps
    eco: round 12, 30 failing endpoints, 16 cells to SLVT, worst setup -28.9 ps

Rounds 11 and 12 changed neither figure, so the ECO stopped there. The
ECO's slack equals the sign-off's to the picosecond.

5. Sign-off
===========

``make signoff THREADS=8`` built the hand-off views, ran
``signoff run signoff/pimc.toml --record`` and every own check:

::

    PASS  rebuilt      5 of 5 items passed, 1 s
    FAIL  rtl          5 of 6 items passed, 926 s
    OPEN  slack        35 of 36 items passed, 1091 s
    PASS  clocks       10 of 10 items passed, 1577 s
    SIGNOFF FAIL pimc (not signed off): 27 passed; failed: rtl; open: slack;
      not applicable: frozen, antenna, levels, faults, record
    signoff: failed: signoff

Every own check passed: slices, scan shift (16 chains of 850 or 851
flops) and its broken chain failing, the four-state reset check, the clock
check and its failing demonstration, cells (SLVT 28,818, 24.0%),
floorplan of the final database and its broken chain failing, and the
loop-latency test.

.. table:: Sign-off figures of R18 (build/signoff/full/report.json)

   ===================================  ===========================================================
   Item                                 R18
   ===================================  ===========================================================
   setup, func, SS                      -28.9 ps, 29 of 27,893 endpoints, 0.33 ns (pending)
   worst setup path                     ``u_loop.u_fir.fir_direct_product_q[31]`` to
                                        ``u_loop.u_fir.fir_sum_q[5][46]``
   setup, func, TT and FF               +135.5 ps and +192.6 ps
   setup, shift, SS                     +469.1 ps
   hold, FF, func and shift             +0.7 ps, ``u_loop.u_spline.read_bank1_q[52]`` to
                                        ``u_loop.u_scatter.carried_q[0][108]``
   port skew, func, SS / TT / FF        28.3 / 23.9 / 22.7 ps of 44.45, 0 of 531 over
   clock-pin slew, TT                   43.6 ps of 60
   slew, worst at SS                    0.295 ns of 0.32, no pin over
   static drop at SS                    VDD 2.64%, VSS 2.34%
   workload power at SS                 121.1 mW
   die, cell area                       35,158.2 um2, 16,070.7 um2
   routed instances                     120,043
   DRC, LVS, routing                    clean
   rebuilt                              5 of 5 committed views equal the built ones
   ===================================  ===========================================================

The port skew is closed: the earliest port register is now a plain one
(``u_loop.u_residual.res_data[104]``, 28.3 ps before the mean at SS) and
no gated one is outside the limit. The latest sink at SS fell from 337.1 to
320.2 ps and the flop skew from 120.7 to 108.4 ps.

Hold at FF fell from +5.8 to +0.7 ps. The path is two cells long, from a
spline read register to a scatter register, with its capture clock 49 ps
after its launch clock at FF. It meets, but leaves nothing for flat timing
at the top level (integration notes, section 9).

The rtl check failed on its register pairing, and ``signoff run --only
rtl`` alone on the same database (build/signoff/rtl-rerun) failed the same
way:

::

    fail registers: 824 of 12335 registers' next states differ from the RTL:
      u_loop.u_fir.sample_q[0], u_loop.u_fir.sample_q[100], ... and 819 more
    note: 1528 registers of the RTL have no partner: u_loop.u_scatter.history_q[2][246], ...
    note: 1560 registers of the final netlist have no partner: u_loop.u_scatter.history_q[0][248], ...

In the same run, equiv proved the final netlist equal to the synthesized
netlist (13,609 of 13,609 registers' next states) and gatesim passed 22 of
22 on it. The synthesized netlist is R17's, on whose final netlist, also
proved equal to it, the rtl check passed. The verdicts of the two checks
contradict each other, so the item stands in signoff/pending with a reason
starting 'tool:'.

An own check stands in for it, added after the run (``make netlist-bench``,
scripts/netlist_bench.sh): the bench's eleven tests built by Verilator
around the final netlist that ``make scan-shift`` writes for simulation
(every cell as its RVT twin, the kit's cell models, the project's scan
flop and macro models). On R18's netlist every test passed, in under two
seconds each after a build of about two and a half minutes:

::

    netlist bench: workload passed, BENCH 0 mismatches, 0 figure errors, 0 case errors
    NETLIST BENCH PASS 11 of 11 tests on build/scan-shift/pimc_sim.v

With the D pin of ``u_loop.u_residual.res_data[0]`` tied low in a copy
(``make netlist-bench-bad``), every test failed, as it must. It checks the
bench's cases by simulation, not every state by proof.

6. Hand-off views and release run
=================================

``make handoff`` wrote the views from R18's final database, and
``make release-views`` copied the abstract, the three timing models and
the clock latency table to views/ (commit 68c0aa3). The sign-off run's
rebuilt check found the committed views equal to the ones that
``make signoff`` built again (5 of 5).

.. table:: Clock insertion delay of R18 (views/pimc_clock_latency.rpt)

   ======  ===========  ========  ========  ========  ==========
   Corner  Port driver  Min (ps)  Mean      Max       Flop skew
   ======  ===========  ========  ========  ========  ==========
   SS      6.3          207.3     250.6     320.2     108.4
   TT      4.3          163.3     199.8     262.3     96.8
   FF      3.5          141.3     174.8     235.3     93.3
   ======  ===========  ========  ========  ========  ==========

``make readback THREADS=4`` read the abstract and each corner's model
back into the top netlist of scripts/readback.tcl (build/flow/readback,
ps):

.. table:: Read-back figures of the R18 views

   ====================  ======  ======  ======
   Figure                SS      TT      FF
   ====================  ======  ======  ======
   ref input setup       105.3   218.3   281.4
   rx input setup        113.8   207.1   256.1
   res output setup      305.5   362.5   396.9
   stat output setup     227.2   292.3   331.6
   input hold, worst     154.1   121.3   105.1
   output hold, worst    135.4   95.2    71.6
   clock path min rise   189.3   149.4   129.2
   clock path max rise   305.0   249.8   224.1
   ====================  ======  ======  ======

Every port group meets its budget at the top. The model's longest clock
path at SS, 305.0 ps, is the block's latest sink without the 5% late
derate and the port driver (305.0 x 1.05 = 320.25 ps against 320.2 ps).
The shortest, 189.3 ps against the block's 207.3 ps, is not explained,
as in R17. Only the functional mode was read back, and the views were not
checked inside a real chip.

The release run, ``signoff run signoff/pimc.toml --release --out
build/signoff/release`` on the same database and commit, ended:

::

    SIGNOFF FAIL pimc (not signed off): 28 passed; failed: rtl, slack;
      not applicable: frozen, antenna, levels, faults

The release bars count no pending row, so setup at SS and the rtl check
hold the release; every other check passed, the record among them (18 of
18 figures within their bounds of runs/signoff.csv). Release 1.0 is not
made.

7. Open
=======

- Setup at SS, -28.9 ps on 29 endpoints (pending): the FIR tap sum and the
  FIR product registers. Sizing and buffering on the routed block need a
  detailed route that fits beside the other runs; the FIR product slots may
  have to move towards their logic, which restarts the flow at placement.
- rtl: a 'tool:' row; the bench on the final netlist stands in, by
  simulation only.
- Hold at FF, +0.7 ps: met, with no margin for flat timing at the top.
- The GRT stage's hold repair inserted 5,571 buffers at a 16 ps margin on
  estimates, and the extracted hold at FF is +0.6 ps before the ECO: the
  margin does not carry through detailed route on this path.
- Release 1.0: the release run fails on setup and rtl.

