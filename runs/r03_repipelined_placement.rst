.. ============================================================================
.. r03_repipelined_placement.rst    Placement after the loop re-pipelining
.. ============================================================================

==========================================
R03 Placement after the loop re-pipelining
==========================================

1. Run
======

Commit 3d56a60, TAPS = 2, ``make place THREADS=8`` (42 minutes). The RTL moves
work between stages inside the loop, as R02 called for: 16 x 4 partial
products in the gradient and FIR, copies of the gradient, step, weight and
sample registers for each bank or product, the scatter's address compare a
cycle ahead of its merge, registered lane selects in the residual, and flags
in place of the queue's wide compares. Every cycle seen at the ports and the
banks is unchanged, and the eleven bench runs stay bit-exact.

Synthesis grew from 106,102 to 119,393 cells (18,765 um2), so the floorplan
sized the core at 52% to 227.4 x 168.5 um. The repair lines of the tool
were::

   Iter | Removed | Resized | Inserted | Cloned | Pin   | Area  |   WNS    |   StTNS   |   EnTNS   | Viol
   0*   |       0 |       0 |        0 |      0 |     0 | +0.0% | -483.917 | -340664.0 | -332006.9 | 2696
   final|       4 |    4035 |      294 |     13 |   138 | +0.3% | -232.271 | -295112.1 | -215371.9 | 2248

and the report after the last detailed placement::

   worst slack max -233.8
   tns max -210918.3
   cells            120933
   SLVT share       18.7 %
   utilization      52.8 % (cells and macros over the core)

2. Diagnosis
============

The worst slack improved by 99 ps, but 2,228 endpoints still fail, spread
over every unit rather than gathered in one. The worst endpoint of each
group, on placement parasitics after repair, is listed below.

.. table:: Worst endpoints after repair_timing

   ===========================================  ==========  ==========
   Endpoint group                               Slack (ps)  Endpoints
   ===========================================  ==========  ==========
   fir ``fir_direct/conj_product_q`` (cycle 2)  -233.8      108
   gradient ``error_product_q`` (cycle 8)       -220.8      70
   spline ``product_bank*_q`` (cycle 2)         -214.2      111
   prepare ``square_q``, ``square_i``           -192.1      25
   gradient ``gradient_q``                      -191.5      205
   residual ``difference_*_q``                  -190.3      20
   scatter ``added_q``                          -190.1      191
   gradient ``step_product_q``                  -185.6      340
   fir ``entry_q`` (history)                    -181.2      162
   prepare queue ``result_entry``               -146.1      350
   ===========================================  ==========  ==========

The three worst groups are the stages that the re-pipelining left alone:
the FIR tap products behind the four-path history select, the e times x
products of cycle 8, and the 12 x 8 spline products. The rest lose 100 to
190 ps each on wire and buffering across a core that is 19% larger than
R02's. At 121,000 cells the block is 2.4 times its planned size, so every
unit spreads further than the stage plan assumed.

3. Fix that follows
===================

The clock tree, routing and a full sign-off run follow on this database
(R04), so that every other check gets its first figures. The next RTL round
splits the three remaining stages as R02 did for the others, and the size of
the block (signoff/pending: cell_count) is the larger lever for the wire
share.

4. Before and after
===================

.. table:: Placement figures, R02 against R03

   ============================  ===============  ===============
   Figure                        R02              R03
   ============================  ===============  ===============
   Synthesized cells             106,102          119,393
   Core (um)                     217.5 x 161.2    227.4 x 168.5
   WNS after repair (ps)         -332.3           -233.8
   TNS (ns)                      -336.1           -210.9
   Violating endpoints           2,517            2,228
   Placed cells                  106,915          120,933
   Utilization                   52.7%            52.8%
   SLVT share                    24.7%            18.7%
   ============================  ===============  ===============

5. Not checked
==============

Hold and the clock tree were not part of this run. Slack is on placement
parasitics with ideal clocks, at SS only.
