.. ============================================================================
.. r17_handoff_readback.rst    Hand-off views of R17 read back at the top
.. ============================================================================

=====================================
R17 Hand-off views read back
=====================================

1. Run
======

``make handoff THREADS=4`` wrote the views from R17's final database
(commit 6882532, the block not signed off): the GDS, the LEF abstract, the
routed netlist, the SDC of both modes, and the SPEF and Liberty model of
SS, TT and FF, each corner in a session of its own with the clock port
driven ideally. ``make readback THREADS=4`` then read the abstract and
each corner's model into a top netlist that holds ``pimc`` once, placed,
with the functional clock and port budgets (scripts/readback.tcl). The
views are build products and are not committed, and no ``[[rebuilt]]``
entry holds them yet.

2. Port slack and clock latency
===============================

The worst slack of each port group and the clock tree paths of the model,
from build/flow/readback/readback_CORNER.tsv, are listed in the following
table (ps).

.. table:: Read-back figures of the R17 views

   ====================  ======  ======  ======
   Figure                SS      TT      FF
   ====================  ======  ======  ======
   ref input setup       106.5   222.5   287.1
   rx input setup        93.5    192.7   244.3
   res output setup      316.0   372.6   406.9
   stat output setup     239.3   305.1   345.2
   input hold, worst     170.6   136.4   112.7
   output hold, worst    135.2   94.9    71.3
   clock path min rise   193.5   153.1   132.6
   clock path max rise   321.0   264.6   238.4
   ====================  ======  ======  ======

3. Comparison with the block
============================

The model's longest clock path at SS, 321.0 ps, is the block's latest sink
(337.1 ps, check-clock of R17) without the 5% late derate (321.0 x 1.05 =
337.05 ps) and without the 6.3 ps of the port's driving cell, which the
views leave out on purpose. The shortest path, 193.5 ps against the
block's 211.7 ps, was not explained in this run. Every port group meets
its budget at the top. The top reads each slack from the model's clock
path rather than from the mean arrival, so its port slacks are not the
block's figures and were not compared item by item. The read-back covers only the functional mode. The
views were not checked inside a real chip.
