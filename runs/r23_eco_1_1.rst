.. ============================================================================
.. r23_eco_1_1.rst    Run R23: the ECO of release 1.1 on release 1.0
.. ============================================================================

==================================================
R23: the saturation alarm as an ECO on release 1.0
==================================================

1. Run
======

R23 adds release 1.1's alarm cause to release 1.0's final database (R21c,
rebuilt bit for bit by R22) with the stages of eco/eco.mk, each saving a
database under build/eco. The RTL, model and bench changes are the patches
of eco/, applied to a copy of the frozen tree (``make eco-tree``). The
patched RTL was synthesized with 1.0's settings, and every later stage
worked on 1.0's final database, whose ports, pins, outline, placement and
clock tree stay as 1.0 left them but for the listed exceptions.

.. table:: Stages of R23

   ==============  ===================================================  ==========
   Stage           Work                                                 Time
   ==============  ===================================================  ==========
   eco-synth       patched RTL, ORFS synthesis and flatten              7 min
   eco-cones       cones of the changed registers, eco/cones.py and     2 min
                   eco/cones.tcl
   eco-place       new cells legalized, fillers lifted and restored     1.5 min
   eco-stitch      new flops on chains and leaf clocks                  0.3 min
   eco-route       pin access of the block (eco/access.tcl), then the   7 + 12.4 min
                   changed nets routed with every other net held
   eco-timing      extraction, then the swap rounds of flow/eco.tcl     1.8 + 10 min
   eco-final       final database, netlist, extraction and reports      6 min
   eco-gds         KLayout merge                                        0.5 min
   eco-handoff     views of the three corners, both constraint sets,    18.4 min
                   latency table
   ==============  ===================================================  ==========

The stages ran at the Makefile's pinned thread counts in the build folder
that holds R21c's database, which R22 rebuilt bit for bit, so each starts
from release 1.0's final database as a clean ``make signoff`` would. The
times are those of the passing attempt of each stage. With R22's 6 h 06 min
to release 1.0's final database, about 45 minutes of ECO stages, the two
hand-offs and the sign-off beside the own checks, a clean ``make signoff``
needs about 8 h 40 min on this machine, more than one session. Its stage
keys let a second session resume at the first stage whose key changed or
whose product is missing (review finding F5); that clean run has not been
made yet.

2. Cones
========

eco/cones.py reads the synthesized netlists of both releases and 1.0's
final netlist. The registers whose logic the patch changes are named in
eco/eco.mk: the four new flags ``u_loop.u_residual.saturated[p]`` and the
four alarm registers ``u_config.stat_alarm[p]``. The flags' cones are cut
at the outputs of released registers, so they load only the difference,
lane and entry registers of the residual stage. The alarm registers'
cones may reuse any net that synthesis built the same way in both
releases (a structural hash cut at registers and ports), but the
configuration unit was mapped again as a whole and little matched.

.. code-block:: text

   cones: 8 registers, 148 new cells, 152 new nets, 113 nets of the released design tapped
   cones: 152 cells added, 40 removed, 291 nets changed

The 40 removed cells are the alarm registers' old cones, which lose every
load when the registers take their new D nets. The new flops are SDFHx1
scan twins, as flow/scan.tcl makes them.

3. Placement
============

Each new cell starts at the mean of the placed pins that it connects to.
The picture below shows those first places over the floorplan, with the
registers beside them (runs/eco_1_1_first_places.png): the saturation
compare lies beside the difference registers of the residual stage, east
of the bank cluster, and the alarm cones in the configuration unit west of
it. The worst endpoint of 1.0, the FIR's ``scaled_q[320]``, ends in the
slice column, away from both groups.

.. image:: eco_1_1_first_places.png

eco/place.tcl lifts the fillers within 4 um of each first place, locks
every other cell and legalizes the new cells. The lifted fillers come back
under their own names wherever no new cell landed, and filler_placement
fills the sites of the removed cells under a prefix of its own.

.. code-block:: text

   cells placed       152
   fillers restored   58418
   fillers removed    994
   fillers added      232

The legalizer moved the new cells by 0.34 um on average and 1.7 um at
most. A first version that lifted every filler of the block and filled
the gaps again made filler_placement place 95,381 fillers over the restored
ones (DPL-0033), because the legalizer had kept the rows that it read
before the fill came back. A pass with every cell locked reads them again.

4. Chains and clock
===================

Each new flop goes in front of the nearest flop of a chain of 850 that
sits on an ungated leaf buffer of the tree, takes that flop's SI net, with
any hold buffer on it, and drives its SI from its own QN. It takes the
same leaf net for its clock and the same scan-enable branch.

.. code-block:: text

   u_loop.u_residual.saturated[0]  chain  7 position 731 before u_loop.u_fir.branch[7]           8.1 um
   u_loop.u_residual.saturated[1]  chain  8 position 209 before u_loop.x_q[1][37]               29.4 um
   u_loop.u_residual.saturated[2]  chain  9 position 677 before u_loop.u_fir.fir_sum_q[5][36]   25.0 um
   u_loop.u_residual.saturated[3]  chain 10 position 246 before u_loop.u_fir.fir_sum_q[6][29]   29.1 um

Two earlier versions failed on the unrouted database's timing with 1.0's
SPEF and ideal new wires. The first connected SE to the ``scan_en`` port
net, which reaches a flop before its clock does: -39.4 ps of hold at FF.
The second took the nearest leaf buffer for the clock and the nearest
chain flop for the chain, which sat on another leaf: -38.0 ps of hold into
that flop's SI. With the shared leaf and scan-enable branch the worst hold
read +7.4 ps and the new paths' setup +427.7 ps (into the flags) and
+613.5 ps (into the alarm registers).

5. Route
========

The changed nets are the 291 nets of the cones stage and the 13 of the
chain and clock stage (300 names in all). eco/route_nets.tcl routes them in
a session where every other routed net is held as a special net with the
exact shapes of its wire (segments at their real extents, vias and the
router's patches), and then copies only the routed nets' wires into the
input database. Global route sees only the listed nets, and detailed route
sees the held wiring as fixed obstacles, so its track assignment covers
the changed nets alone. This answers review finding F4: R18's incremental
route of 510 nets with every wire in place grew to 41.8 GB and took up the
whole block.

Four attempts were needed before the route passed.

.. table:: Route attempts of R23

   =======  ======================================================  ==========================================
   Attempt  Setting                                                 Outcome
   =======  ======================================================  ==========================================
   1        the 300 changed nets; the router's own pin access       890, 134, 57, 13, then 10 violations for
                                                                    three iterations, all shorts on M2 between
                                                                    a new net and a held wire over a new cell;
                                                                    stopped
   2        also every net with a wire or via landing on M1 or      1,402, 212, then 3 (one line-end keep-out
            M2 over a new cell (205 nets, 505 in all)               of a routed net against a held one); the
                                                                    router then stopped with a segmentation
                                                                    fault in ``updateDbAccessPoints`` while it
                                                                    stored its access points
   3        pin access of the whole block in a session of its own   1,425, 181, 107, 2, then 1 for ten
            (eco/access.tcl), stored points in the route session,   iterations: a short on M2 at (197.20,
            20 iterations                                           86.08) um between the routed
                                                                    ``u_loop.u_gradient._00240_`` and the held
                                                                    ``u_loop.u_gradient._31478_``
   4        the held net of that short routed too                   1,412, 181, 130, 3, 0 violations; 0 open
            (eco/route_extra.txt), 506 nets                         nets of 506; 12 min 23 s for the session
   =======  ======================================================  ==========================================

A first trial of the near-cell rule with a 0.5 um margin and M3 took 1,705
more nets, over the target of 1,200, and was stopped before routing. The
fault of attempt 2 comes from the held nets: with them special, the
router's pin access writes no access point for their pins and fails when it
stores the points. Computed on the whole block beforehand, the points are
taken as stored.

The routed net of attempt 3 runs over ``eco11_u_loop.u_residual._3113_``,
one of four buffers of the saturation cone that eco/cones.tcl started at
the mean of every pin of the nets that they tap. Those nets are the
outputs of the residual stage's lane selects, whose loads sit at the output
registers by the east edge, so the buffers landed 55 to 65 um east of the
compare that they feed. They meet timing, but a first place at the tapped nets' drivers
would have put them beside the compare, and that rule is left for the next
ECO.

The routed database differs from release 1.0's in the wiring of 540 nets
(eco/count_rerouted.tcl on 11_final.odb and 12_route.odb): the new nets,
the nets whose pins changed, and the nets over the new cells that came
back with another wire.

.. code-block:: text

   route_nets: 121088 nets held as special nets, 2252975 shapes
   route_nets: 506 nets with guides
   route_nets: pin access stored
   [INFO DRT-0199]   Number of violations = 0.
   route_nets: 0 open nets of 506
   nets_compared 121668
   nets_rerouted 540

6. Timing
=========

flow/extract.tcl extracted the routed ECO in a session of its own, and the
swap rounds of release 1.0's ECO (flow/eco.tcl, unchanged) ran on it with
its own SPEF. The change cost 1.0 ps at release 1.0's worst endpoint, the
FIR's ``scaled_q[320]``, which missed setup at SS by 0.8 ps. The first
round swapped six cells of its paths to their SLVT twins, the capturing
register and ``sample_q[98]`` among them (eco_state/progress.tcl). A twin
keeps every outline and pin, so no wire moved, and the second round found
nothing to swap.

.. code-block:: text

   == routed database, before the ECO
   setup WNS at SS                -0.8 ps
   setup endpoints below 0           1
   hold WNS at FF                  8.5 ps
   eco: round 1, 5 failing paths, 0 failing endpoints, 6 cells to SLVT, worst setup 0.1 ps, TNS 0.0 ps
   eco: swap session ended after round 2, rounds done
   == after the ECO
   setup WNS at SS                 0.1 ps
   setup endpoints below 0           0
   hold WNS at FF                  8.5 ps
   SLVT share                     23.2 %

After the final stage's extraction the worst setup path at SS is no
longer the FIR's: it runs from ``u_prepare.x2[3]`` to
``u_prepare.square_q[31]`` in the prepare engine (+0.1 ps), whose capture
clock arrives 60 ps before its launch clock. The table below gives the
worst slack of each group beside the change in both releases, from
eco/paths.tcl on each final database with its own SPEF (``make
eco-paths``).

.. table:: Worst slack beside the change (ps)

   ===========================================  =========  =========  ============================================
   Group and check                              1.0        1.1        Endpoint in 1.1                             
   ===========================================  =========  =========  ============================================
   all endpoints, setup at SS                   +0.2       +0.1       ``u_prepare.square_q[31]/D``
   all endpoints, hold at FF                    +8.5       +8.5       ``u_loop.u_scatter.merged_q[128]/D``
   into the FIR scaling registers, setup at SS  +0.2       +3.9       ``u_loop.u_fir.scaled_q[320]/D``
   into the FIR scaling registers, hold at FF   +13.2      +13.3      ``u_loop.u_fir.scaled_q[256]/SI``
   into the residual difference, setup at SS    +30.9      +29.4      ``u_loop.u_residual.difference_i_q[19]/D``
   into the residual difference, hold at FF     +14.6      +15.3      ``u_loop.u_residual.difference_q_q[13]/SI``
   from the residual difference, setup at SS    +83.1      +64.2      ``u_loop.u_residual.res_data[109]/D``
   from the residual difference, hold at FF     +14.6      +16.2      ``u_loop.u_residual.difference_q_q[7]/SI``
   into the residual outputs, setup at SS       +83.1      +64.2      ``u_loop.u_residual.res_data[109]/D``
   into the residual outputs, hold at FF        +15.0      +15.0      ``u_loop.u_residual.res_data[62]/SI``
   into the alarm registers, setup at SS        +299.7     +214.3     ``u_config.stat_alarm[2]/D``
   into the alarm registers, hold at FF         +25.2      +25.4      ``u_config.stat_alarm[0]/SI``
   into the saturation flags, setup at SS       --         +305.0     ``u_loop.u_residual.saturated[1]/D``
   into the saturation flags, hold at FF        --         +26.5      ``u_loop.u_residual.saturated[0]/SI``
   from the saturation flags, setup at SS       --         +273.4     ``u_config.stat_alarm[2]/D``
   from the saturation flags, hold at FF        --         +26.8      ``u_loop.u_fir.branch[7]/SI``
   ===========================================  =========  =========  ============================================

The compare's loads on the difference registers cost their paths to the
output registers 18.9 ps (+83.1 to +64.2 ps), which had the slack for it,
and the paths into the difference registers, which end before the new
loads, moved by 1.5 ps. The FIR scaling paths read 3.7 ps better than
in 1.0 after the swaps. The new paths keep 214 ps and more of setup slack and 26 ps of
hold.

7. Bench on the patched copy
============================

The twelve runs of the patched bench pass on the patched RTL
(``signoff run signoff/pimc_eco.toml``: bench 15 of 15, coverage 3 of 3,
mutants 2 of 2) and on the ECO's final netlist (``make netlist-bench``
through ``make eco-checks``: 12 of 12). The new run ``saturate`` fails on
release 1.0's RTL (94 mismatches, the first in cycle 214), and on copies
of the patched RTL with the new term removed, delayed a cycle, made
combinational, with either compare edge moved, with the entry gate
removed, or with the clear winning over the set. The mutant draw on the
patched copy (mutants/mutants.csv of the sign-off run, 53 rows) gave the
same two survivors as on release 1.0 and put no mutant on the new lines,
so the broken copies above stand for mutants of the new logic.

Seven existing cases (reset, config, workload, modes, load, burst and
depth) change only in their alarm lines under the patched model, because
some of their samples saturate. Once a path's alarm is set by the new
cause it stays set to the end of the case or to the next reset, so a later
1.0 cause on that path is no longer seen at the port in those cases:
workload on paths 2, 1 and 0 from cycles 605, 864 and 2,107 of 9,678,
load on paths 2 and 3 from 504 and 909, modes on paths 0 and 1 from 617
and 870, burst on path 2 from 272, depth on paths 0 and 1 from 2,957 and
3,570. The residual checks are unchanged. The run ``saturate`` checks the
1.0 causes on paths that are low, including a refused word in a reset, so
it keeps each of them covered, but clearing the alarms in those cases
would need new stimulus and was not done.

8. Sign-off
===========

``signoff run signoff/pimc_eco.toml -j 8 --record --out
build/signoff/eco-full`` ran from 07:03 to 07:51 UTC beside the own checks,
on the ECO's final database and GDS, with the patched copy's bench. The
check lines as printed (times from the start of the run):

.. code-block:: text

   signoff 1.6d: pimc_eco (block, asap7); logs in build/signoff/eco-full
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  bench        15 of 15 items passed, 83 s
   PASS  structure    7 of 7 items passed, 108 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 197 s
   PASS  coverage     3 of 3 items passed, 227 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  crossings    6 of 6 items passed, 298 s
   PASS  mutants      2 of 2 items passed, 370 s
   PASS  gatesim      24 of 24 items passed, 480 s
   PASS  frozen       7 of 7 items passed, 510 s
   PASS  grid         7 of 7 items passed, 570 s
   PASS  lvs          7 of 7 items passed, 776 s
   PASS  placement    4 of 4 items passed, 826 s
   PASS  power        3 of 3 items passed, 965 s
   PASS  rtl          7 of 7 items passed, 1068 s
   PASS  drc          3 of 3 items passed, 1259 s
   PASS  macros       11 of 11 items passed, 1266 s
   PASS  ir           2 of 2 items passed, 1420 s
   PASS  electrical   13 of 13 items passed, 1478 s
   PASS  parasitics   3 of 3 items passed, 1480 s
   PASS  slack        36 of 36 items passed, 1485 s
   PASS  corners      11 of 11 items passed, 1486 s
   PASS  exceptions   3 of 3 items passed, 2156 s
   PASS  clocks       10 of 10 items passed, 2157 s
   PASS  constrained  19 of 19 items passed, 2158 s
   PASS  sdc          20 of 20 items passed, 2158 s
   PASS  routing      6 of 6 items passed, 2876 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_workload_msps=245.76 bench_dropped_samples=0
     bench_residual_latency_cycles=12 synth_cells=1.0546e+05 die_area_um2=35158
     core_area_um2=33539 cell_area_um2=16145 wire_length_um=6.1641e+05
     power_mw=121.27 period_ns=0.889 setup_slack_ns=0.000133
     hold_slack_ns=0.008482 timed_endpoints=69875 exceptions=7
     excepted_endpoints=4 max_delays_ns=0.5
   SIGNOFF PASS pimc_eco: 30 passed; not applicable: antenna, levels, faults, record

The [frozen] check compared the final database with release 1.0's final
database, keeping ports, pin shapes, pin order, outline, placement and
clock tree, with the 40 removed cells of the old alarm cones and the four
new flops, the only new sinks of the clock tree, listed as exceptions in
signoff/pimc_eco.toml. Its figures are the ECO's targets:

.. table:: Targets of the ECO

   ======================  ========  ========
   Figure                  Target    R23
   ======================  ========  ========
   cells added             <= 200    152
   cells removed           --        40
   cells resized           --        6
   start cells moved       0         0
   nets rerouted           <= 1,200  540
   ======================  ========  ========

The run wrote its figures into runs/signoff.csv under the name
``pimc_eco``, beside release 1.0's ``pimc`` rows.

9. Own checks
=============

``make eco-checks THREADS=4`` ran every own check of ``make signoff`` on
the ECO's final database from 07:03 to 07:26 UTC, all passing:

.. code-block:: text

   SLICES PASS
   SCAN PASS 16 chains, 4351 shift cycles, lengths 851 851 851 851 851 851 851 851 851 851 851 850 850 850 850 850
   scan-shift-bad: the shift simulation failed on the broken chain, as it must
   NETLIST BENCH PASS 12 of 12 tests on build/scan-shift-eco/pimc_sim.v
   netlist-bench-bad: the bench failed on the netlist with a broken residual flop, as it must
   XCHECK PASS after 400 cycles
   CLOCK PASS
   check-clock-bad: the clock check failed on the placed database, which has no tree, as it must
   SLVT cells        27876, 23.1% against at most 28.0%
   CELLS PASS
   FLOORPLAN PASS
   check-floorplan-final-bad: the chain trace failed on the broken chain, as it must
   BENCH PASS
   eco-checks: every own check passed on build/eco/13_final.odb

The last BENCH PASS is the loop-latency run of the patched bench on the
patched RTL. The clock check gives 218.8 to 322.8 ps of insertion at SS over 13,613
flip-flops, against 218.8 to 322.7 ps over 13,609 in release 1.0, with
the mean 0.2 ps later, from the three rerouted leaf nets.

10. Not done or not checked
===========================

- The release run on the ECO's configuration followed this run, from
  07:51 to 08:43 UTC, and passed (runs/release_1_1.rst).
- R23 is not a clean ``make signoff``: the ECO stages ran one by one with
  the Makefile's commands, on the build folder that holds release 1.0's
  database, and several stages ran more than once while they were written
  (sections 3 to 5). The clean run, from an empty build folder, is next.
- The near-cell rule of the route takes a net by the tile of each shape's
  centre, so a long M2 wire over a new cell whose centre lies in another
  5 um tile is held, not routed. The router's violations would show such
  a case, and none was left.
- No DRC run of the router's own checker was made on the spliced database;
  the sign-off's DRC, LVS and routing checks judged its GDS and database.
