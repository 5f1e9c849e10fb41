.. ============================================================================
.. r13_synthesis_and_slack.rst    Synthesis settings and placed slack
.. ============================================================================

=====================================
R13 Synthesis settings and placed slack
=====================================

1. Diagnosis
============

Before repair, the placement of R11 (the RTL of R08) missed by about 490 ps,
and repair left it at -198.2 ps. The same netlist with ideal wires and plain
flops already missed by 125.7 ps, so most of the placed miss came with the
netlist. Its paths hold 27 to 30 levels for a 12 x 8 product, with strings
of MAJx2 full-adder carries, and the FIR tap products began with five
BUFx12f stages on the path select ``path_q``. The slack of each register
on R11's placement showed which stages can give slack to their neighbours.

::

     D slack   Q slack   register
      -195.0    -163.7   u_loop.u_fir.fir_direct_product_q
      -192.4    -190.9   u_loop.u_gradient.error_product_q
      +394.6    -196.9   u_loop.path_q[*]
      +570.3    -179.2   u_loop.u_fir.sample_q
      -177.0    -133.2   u_loop.u_fir.fir_sum_q[*]   (then carried two idle cycles)

2. Synthesis settings
=====================

Every setting was synthesized in full and timed with ideal wires at SS
(``make synth-timing``, ``scripts/synth_timing.tcl``). The results are
listed in the following table. The by-unit netlists were flattened by
``flow/flatten.tcl`` first.

.. table:: Netlist slack of the synthesis settings

   ==========================================  =======  ==========  =========  ==============================
   Setting                                     Cells    Area (um2)  WNS (ps)   Worst register
   ==========================================  =======  ==========  =========  ==============================
   RTL of R08, flat, ABC speed script (R11)    96,610   16,379      -125.7     u_prepare.square_i
   same, without Booth encoding                101,257  16,984      -204.6     u_fir.fir_conj_product_q
   same, ABC area script (as R09)              103,666  17,006      +44.8      u_fir.fir_direct_product_q
   same, by unit, ABC speed script             104,140  17,102      -72.0      u_fir.fir_conj_product_q
   same, by unit, without Booth encoding       106,789  17,589      -194.0     u_fir.fir_conj_product_q
   same, by unit, ABC area script              152,009  21,930      +105.4     u_fir.fir_direct_product_q
   new RTL (b658b41), flat, ABC area script    134,467  20,011      +96.3      u_prepare result queue
   new RTL, by unit, ABC speed script          104,185  17,156      -8.8       u_gradient.delta_q
   ==========================================  =======  ==========  =========  ==============================

Areas include the eight macros (3,669 um2). ORFS's wrapped-operator option
also ran. Its yosys netlist timed at -4,552 ps on the scatter and ORFS
stopped at the database step, because the option needs a hierarchical
OpenROAD flow, so it was not pursued.

The flat mapping with the area script moved by 28,466 cells for the FIR
change alone, which costs 361 cells when each unit is mapped on its own.
That flat result is not stable enough to size a core on.

3. RTL change
=============

Commit b658b41 moves the FIR tap products from cycle 2 to cycle 3, after a
register on the selected history entry and taps, and sums in cycle 4, so
the FIR sum still reaches the residual in cycle 6. The residual and x are
registered four times, one copy for each error product. Results are
unchanged: bench 14 of 14, coverage passed, mutants 2 of 2 items with the
two survivors listed in the testbench notes.

4. Placements
=============

Each setting was placed with the stages of commit ef57ec8 on the core of
R08, with the slices and, to measure them, without. The results are listed
in the following table (SS, placement parasitics, after repair).

.. table:: Placed slack of the settings

   ==============================================  ==========  =========  ========  =====  ======
   Netlist                                         WNS (ps)    TNS (ns)   Cells     SLVT   Util.
   ==============================================  ==========  =========  ========  =====  ======
   R08 RTL, flat, speed, slices (R08)              -198.2      -217.6     98,629    22.5%  52.9%
   same, no slices                                 -204.2      -216.1     98,417    21.4%  52.8%
   R08 RTL, flat, area script, slices (R09)        -219.7      -117.8     105,278   24.0%  54.5%
   same, no slices                                 -110.0      -66.8      105,390   24.2%  54.6%
   new RTL, flat, area script, slices              -49.2       -11.1      136,285   30.0%  63.6%
   same, no slices                                 -5.3        -0.02      136,364   28.2%  63.7%
   new RTL, by unit, speed script, slices          -51.0       -14.6      106,105   30.6%  55.2%
   ==============================================  ==========  =========  ========  =====  ======

The slices cost little with the old netlists, whose every stage was long,
and 44 to 110 ps with the faster ones, spread over many stages. The repair's
SLVT swaps took the share above the specification's 28%.

5. SLVT recovery
================

On the new RTL's placements, every SLVT cell with at least 40 ps of slack
at its outputs was swapped to its LVT twin, and repair ran again.

.. table:: SLVT recovery on the placed databases

   ========================================  =================  =================
   Figure                                    flat, area script  by unit, speed
   ========================================  =================  =================
   Cells swapped to LVT                      14,871             13,714
   SLVT share                                30.0% to 20.0%     30.6% to 18.9%
   WNS after the swap, before repair         -49.1 ps           -119.8 ps
   WNS after the second repair               -16.5 ps           -46.8 ps
   TNS after the second repair               -0.23 ns           -1.53 ns
   ========================================  =================  =================

OpenROAD's own ``repair_timing -recover_power 100`` took the share only
from 30.0% to 29.6% and lost 1.2 ps, so it was not used.

6. Decision
===========

The flow synthesizes unit by unit with the speed script and flattens the
netlist (commit 7fe276c). It keeps the slices and adds the SLVT recovery
and a second repair to placement. The flat area script was faster still,
but for 30% more cells, a core at 64% and a cell count that jumped with a
small RTL change. A clean run of the committed flow is recorded as R14.
