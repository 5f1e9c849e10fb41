.. ============================================================================
.. r14_unit_synthesis_routed.rst    Unit-by-unit synthesis from a clean build
.. ============================================================================

================================================
R14 Unit-by-unit synthesis from a clean build, routed
================================================

1. Run
======

``make signoff THREADS=8`` ran in a clean clone with an empty build folder.
It started at commit b3f13e8 and was moved to commit b242814 (hold margin of
16 ps at global route, ECO stage) during global placement, before any stage
that those commits change. Synthesis, scan, floorplan and grid were kept by
their keys and global placement ran again. The stages are listed below.

.. table:: Stages of R14

   ============  ==========  =================================================================
   Stage         Time        Result
   ============  ==========  =================================================================
   synthesis     3 min       104,185 cells, 17,156 um2 (as in R13)
   floorplan     1 min       core 212.7 x 157.7 um, 54.3%
   global place  17 min      one slack reweight at 40% overflow
   place         13 min      107,070 cells, WNS -45.6 ps, TNS -0.83 ns, SLVT 19.3%, 55.6%
   clock tree    4 min       setup skew 120.1 ps, WNS -65.0 ps, 5,625 hold buffers
   global route  27 min      no overflow, 797,804 um, WNS -87.2 ps, TNS -25.4 ns, 5,904
                             hold buffers, hold -4.9 ps
   detail route  32 min      0 violations, 616,009 um, 34.6 GB peak
   ECO           killed      extracted: setup -76.8 ps, hold -0.7 ps on one endpoint; two hold
                             buffers, then the router ran out of memory
   ============  ==========  =================================================================

2. Placement
============

Placed setup missed the -44 ps target by 1.6 ps, on one endpoint:

::

    worst slack max -45.6
    tns max -833.2
    Endpoint: u_loop.u_gradient.gradient_q[31]$_DFF_P_     -45.6   slack (VIOLATED)
    Endpoint: u_loop.u_gradient.scaled_gradient_q[45]$_DFF_P_  -37.2   slack (VIOLATED)

The path is the gradient's four-operand sum (cycle 9), 27 cells deep. Its
last gate drives a 51 um wire (9.0 fF) to the register, which sits beside
the cycle-10 products that it feeds. With ideal wires the gradient's four
stages held -1.7 to -8.8 ps, so neither neighbour had slack to give. Commit
391abdc writes the sum as two carry-save steps and one carry-propagate add,
which took the gradient stages to +16.5 ps or better with ideal wires
(105,425 cells). The bench passed 14 of 14 with it, and R15 places it.

3. ECO stage
============

After extraction the routed block held hold at -0.7 ps on one scatter
endpoint (``u_spline.read_bank2_q[55]`` to ``u_scatter.carried_q[0][167]``,
64 ps of clock skew between them). The ECO inserted two hold buffers and
moved them 2.7 um at most. The detailed router then routed every net again
over the old wires:

::

    [ERROR DRT-1231] Pin u_loop.u_scatter.carried_q\[0\]\[1003\]$_DFF_P_/SE does not have access point
        Completing 60% with 1895250 violations.
        elapsed time = 00:04:27, memory = 42245.58 (MB).

and it was killed (exit 137, at 42 GB of the 48 GB machine). Commit 4b35e81 removes every signal wire before
the ECO's route, so that the block is routed from the new guides alone.
R14 was not carried further: its RTL is superseded by R15's, which was
routed and signed off in its place.
