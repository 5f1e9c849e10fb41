.. ============================================================================
.. r12_routed_new_tree.rst    Smaller products and new tree, routed and signed off
.. ============================================================================

====================================================
R12 Smaller products and the new tree, routed and signed off
====================================================

1. Run
======

The global-routed database of R11 (RTL of R08, tree of R10) was carried on
with the stages of commit ef57ec8: detailed route, final stage, and
``make signoff THREADS=8``. Detailed routing took 78 minutes with a peak of
33 GB and ended with no violations. The build folder of this run did not
survive a later change of machine, so this record holds the figures as they
were read from its reports, without further excerpts.

2. Sign-off
===========

The command ended ``SIGNOFF FAIL`` with 17 checks passed. The figures are
listed in the following table, beside R05.

.. table:: Sign-off of R12 against R05

   ======================================  ======================  =====================================
   Figure                                  R05                     R12
   ======================================  ======================  =====================================
   Synthesized cells                       119,571                 96,610
   Cell area (um2)                         --                      14,787
   Wire length (um)                        711,103                 586,280
   Setup at SS, extracted                  -404.4 ps, 2,159 ep.    -264.3 ps, 1,898 of 27,327 ep., 182.9 ns
   Worst setup path                        delay-line write data   ``path_q`` to ``fir_conj_product_q``
   Hold at FF, func and shift              +0.5 ps                 -3.3 ps, 3 endpoints (scatter
                                                                   ``added_q`` to ``updated_q``)
   Clock-pin slew at TT                    91.5 ps, 539 pins       77.7 ps, 5 pins
   Port registers from the mean arrival    131.7 ps, 48 pins       within 44.5 ps (PASS)
   Clock insertion at SS (make check-clock) 457.5 ps FAIL          flops 210.3 to 297.7 ps, macros 199.3 to
                                                                   258.9 ps, skew 87.4 ps (PASS)
   Floorplan check, routed                 FAIL (chains 3 to 5)    PASS, 13,324 flops on 16 chains of
                                                                   832 to 833
   Slices, loop latency                    PASS                    PASS
   DRC, LVS, routing, placement, grid      PASS                    PASS
   ======================================  ======================  =====================================

3. Diagnosis and fix
====================

The parasitics check failed and the SPEF lacked 38 nets. The rtl,
structure, crossings, equiv, gatesim, power and ir checks and the scan shift
simulation stopped with errors reading the routed netlist. The clock tree of
R10 named each tap buffer ``clk_tap_N`` and its output net the same. The
routed Verilog netlist then declared a wire and an instance of one name,
which the readers refuse. Commit b3f13e8 names the tap nets
``clk_tap_N_out``. A rerun of the final stage and sign-off on R12's routed
database with the nets renamed was cut short by the end of the session, so
those seven checks have no result for R12.

Setup improved by 140 ps over R05 with the tree of R10 and the smaller
products. Its worst paths start at the path select ``path_q`` and end on the
FIR tap products, which commit b658b41 moves one cycle later (R13). The
three hold misses are on the scatter's adder; the hold repair at global
route left them 3.3 ps short once extracted.
