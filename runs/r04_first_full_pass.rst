.. ============================================================================
.. r04_first_full_pass.rst    First pass to GDS and full sign-off run
.. ============================================================================

===========================================
R04 First pass to GDS and full sign-off run
===========================================

1. Run
======

The run continues from the placed database of R03 (RTL of commit 3d56a60)
with the stages of commit 2117871: ``make cts``, ``make grt`` with 8 threads
and ``make gds`` with 12. The final stage failed once for want of a filler
in each threshold flavour and ran again with the fix of commit b91c360. The
stages and their main lines are listed below.

.. table:: Stages of R04

   ============  ==========  =================================================================
   Stage         Time        Result
   ============  ==========  =================================================================
   stitch        3 s         14,744 scan flops on 16 chains of 921 or 922, 31,058 um of chain
                             wire by estimate, 7 loadless buffers removed
   clock tree    16 min      trunk of two BUFx24, 598 leaf-tree buffers in 7 levels, 87 gate
                             clones, 173 gate and macro clock pins on leaf-buffer inputs,
                             10,109 hold buffers, WNS -279.0 ps and hold +10.7 ps on
                             placement parasitics
   global route  20 min      no overflow on any layer (M2 48%, M3 34%, M4 26%), 514 more hold
                             buffers, WNS -354.4 ps and hold +8.0 ps on route estimates
   detail route  90 min      0 violations after 5 iterations (33,757 after the first),
                             687,180 um of wire, 40.2 GB peak
   final         3 min       filler, extraction: WNS -125.0 ps, TNS -34.6 ns, hold -10.3 ps
                             at SS, GDS merged with the platform's layer map
   ============  ==========  =================================================================

The final database holds 132,328 standard cells (19.0% SLVT) and the eight
macros, at 55.9% of the core. The slice check passed on it::

   slices: 976 flops in 14 registers checked, worst distance 0.000 um, 0 failures

The full sign-off was run on that GDS as four runs of ``signoff run
signoff/pimc.toml --only``, each with its own output folder: the timing
group, the layout group, the logic group, and the function, decks and
project groups together. Every check of the command was run once. The
results are listed in the following table.

.. table:: Sign-off of R04

   ============  =======  ================================================================
   Check         Result   Figure or failing item
   ============  =======  ================================================================
   lock          PASS
   design        PASS
   bench         PASS     11 of 11 runs; 245.76 Msps, 0 dropped, 12 cycles
   coverage      PASS     100% of lines and branches
   mutants       PASS     29 of 30 and 19 of 20
   gatesim       PASS     22 of 22 on the synthesized and the final netlist
   size          PASS     119,383 synthesized cells (ceiling 150,000)
   equiv         PASS     final netlist against synthesis, scan held off
   rtl           PASS     2,538 of 45,762 points rest on 20,000 random cycles
   structure     FAIL     ``scan_mode`` is read by no logic
   crossings     PASS     the reset through its synchronizer
   placement     PASS
   macros        PASS
   grid          PASS
   routing       PASS     686,890 um of signal wire, no violation
   antenna       N/A      the kit has no antenna rules
   power         PASS     123.4 mW in the workload at SS
   ir            FAIL     VDD 8.17% (51.5 mV), VSS 6.88% (43.3 mV), both at bank 2
   drc           PASS
   lvs           PASS
   corners       PASS
   parasitics    PASS
   slack         FAIL     setup -345.4 ps at SS (2,373 endpoints), -17.0 ps at TT,
                          hold -4.3 ps at FF in both modes (24 endpoints)
   electrical    FAIL     slew, 81 pins at SS and 58 at TT and FF in each mode
   clocks        FAIL     clock-pin slew at TT 78.9 ps (224 pins), port registers up
                          to 63.5 ps from the mean arrival at SS (80 of 526)
   sdc           FAIL     no [[timing.port]] budget for ``scan_in`` and ``scan_out``
   constrained   PASS
   exceptions    PASS
   goals         PASS     the three workload figures
   record        FAIL     runs/signoff.csv has no row yet
   ============  =======  ================================================================

The structure check passed (7 of 7) in a run of its own on the same
database once ``scan_mode`` was listed under ``[[allow]]`` as an input that
the interface keeps and no logic reads. The own checks on the final
database gave the following.

.. table:: Own checks of R04

   ======================  =======  ===========================================================
   Check                   Result   Figure
   ======================  =======  ===========================================================
   slices-check            PASS     976 of 976 flops in their slots, 0.000 um worst
   scan-shift              PASS     16 chains of 921 or 922, 4,706 shift cycles
   check-clock             FAIL     SS 276.4 to 447.3 ps, 1,437 sinks over 350 ps
   check-cells             PASS     SLVT 19.0%, utilization 55.9%
   check-floorplan-final   FAIL     stopped unfinished after 50 minutes in its pass over the
                                    routed wires
   ======================  =======  ===========================================================

2. Diagnosis
============

Setup. The flow's own extraction puts the worst slack at -125.0 ps, against
-354.4 ps on the global-route estimates and -279.0 ps after the tree. The
sign-off's timing on its own extraction reads -345.4 ps on a path of the
same stage. The cause of the 220 ps between the two was not analysed in this
run, and the sign-off figure is the one that counts. The worst
endpoints are still the FIR tap products of cycle 2
(``fir_direct/conj_product_q``), which run from the path select through the
four-path history mux into the 8 x 18 products, as in R03.

Clock. The register tree has seven buffer levels below the trunk. A first
attempt left the clock gates to the tree builder, which put all 161 of them
on a separate tree with three or four buffers against seven for the flops,
so that gated registers were clocked early. It was stopped during repair,
and the gates and macros were hung on the inputs of the nearest leaf
buffers instead. The setup skew in the tool's report is 96.9 ps after
extraction. The insertion delay still
exceeds 350 ps at SS at the far sinks, and some gates and macros reach their
tap over 30 to 47 um of wire. The next tree takes wider leaf clusters and
one level fewer, and places the taps of distant gates by the gate rather
than by the nearest buffer.

Hold. 10,623 hold buffers were added, 8% of the cells. The shift paths from
each scan flop's QN to the next SI are the bulk of them, because the chain
neighbours share a leaf and the SI hold time of SDFH exceeds its
clock-to-output at FF. The last misses of -10.3 ps are the drop flags of the
ingress, fed straight from the ports.

3. Fix that follows
===================

The next full pass runs on the frozen RTL, which carries the review fixes
R12 to R16. It needs the FIR cycle-2 split and the gradient cycle-8 split
from R03, the tree changes above, and hold repair with the shift paths
weighed against area.

4. Before and after
===================

.. table:: Slack through the stages of R04

   ==============================  ==========  ==========  ==========
   Figure                          Tree        Route est.  Extracted
   ==============================  ==========  ==========  ==========
   Setup WNS at SS (ps)            -279.0      -354.4      -125.0
   Setup TNS at SS (ns)            -224.4      -301.8      -34.6
   Hold WNS (ps)                   +10.7       +8.0        -10.3
   ==============================  ==========  ==========  ==========

The floorplan check walks every routed wire in Tcl to find signal wires
above M7, which does not finish on a routed block of this size. It counts
as failed here. The command's routing check judged the same layers and
passed.

The missing scan port budgets were added to signoff/pimc.toml after the
run, and no run has judged them yet.

5. Not checked
==============

The record of the figures (runs/signoff.csv) was not written, because the
run was split by group. The hand-off views were not checked against a top
level. The review fixes R12 to R16 were made in the RTL after this run and
are not in its layout. Figures that rest on the SRAM models (power, IR drop,
macro timing) are estimates, because the macros have a typical view only.
