.. ============================================================================
.. release_1_2.rst    Record of release 1.2 of pimc
.. ============================================================================

===========
Release 1.2
===========

1. Release
==========

Release 1.2 of ``pimc`` is the final database of run R29
(runs/r29_gradient_layout.rst), a new layout of the tree from synthesis
with the gradient, Delta and the energy step truncated toward zero
(specification, section 5.6), through the layout-mend stage, with the
views built from it. The views are written in functional mode, with the
clock port driven ideally (integration notes, section 2).

.. table:: What the release is

   ====================  =====================================================
   Item                  Value
   ====================  =====================================================
   Commit judged         ``8450838``, with views/1.2 and runs/signoff.csv as
                         R29's sign-off wrote them (committed after the run)
   Database              R29: ``make gds`` from synthesis at ``d8a6929``,
                         then the hold stage and the layout-mend stage of
                         ``8450838`` on the same build folder
   Sign-off              ``make signoff``: SIGNOFF PASS pimc, 29 passed,
                         every own check passed (R29's record, section 10)
   Release run           ``signoff run signoff/pimc.toml --release -j 8
                         --out build/signoff/release``, signoff 1.6d,
                         from 17:33 to 17:58 UTC on eight parallel checks
   Verdict               SIGNOFF PASS pimc: 30 passed; not applicable:
                         frozen, antenna, levels, faults
   signoff/pending       one row of the project's own, start_utilization,
                         which the project's floorplan check reads (FLOORPLAN
                         OPEN); the command judges no item on it
   ====================  =====================================================

The release run is a run of its own on the same build folder as R29's
sign-off, which wrote the record that it compares with.

2. Verdict lines
================

The check lines of build/signoff/release (the log as printed; times are
from the start of the run):

.. code-block:: text

   signoff 1.6d: pimc (block, asap7); logs in build/signoff/release
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  bench        15 of 15 items passed, 42 s
   PASS  structure    7 of 7 items passed, 51 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 74 s
   PASS  crossings    6 of 6 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  mutants      2 of 2 items passed, 223 s
   PASS  gatesim      24 of 24 items passed, 279 s
   PASS  grid         7 of 7 items passed, 434 s
   PASS  lvs          7 of 7 items passed, 476 s
   PASS  rtl          7 of 7 items passed, 572 s
   PASS  placement    4 of 4 items passed, 590 s
   PASS  drc          3 of 3 items passed, 619 s
   PASS  power        3 of 3 items passed, 698 s
   PASS  macros       11 of 11 items passed, 703 s
   PASS  parasitics   3 of 3 items passed, 719 s
   PASS  electrical   13 of 13 items passed, 719 s
   PASS  slack        36 of 36 items passed, 720 s
   PASS  corners      11 of 11 items passed, 720 s
   PASS  ir           2 of 2 items passed, 1087 s
   PASS  exceptions   3 of 3 items passed, 1101 s
   PASS  constrained  19 of 19 items passed, 1101 s
   PASS  clocks       10 of 10 items passed, 1102 s
   PASS  sdc          20 of 20 items passed, 1102 s
   PASS  routing      6 of 6 items passed, 1558 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pimc: 30 passed; not applicable: frozen, antenna, levels, faults

3. Notes of the command
=======================

The command's notes, each once, say what a check left out or estimated:

.. code-block:: text

   unread inputs that are listed: 1
   8 points in constant functions, or in code that constants switch off, are
     not counted
   scan_en is taken as 0, so paths along the scan chains are not searched
   scan_in[0] is taken as 0, so paths along the scan chains are not searched
   scan_in[1] is taken as 0, so paths along the scan chains are not searched
   scan_in[2] is taken as 0, so paths along the scan chains are not searched
   scan_in[3] is taken as 0, so paths along the scan chains are not searched
   scan_in[4] is taken as 0, so paths along the scan chains are not searched
   scan_in[5] is taken as 0, so paths along the scan chains are not searched
   scan_in[6] is taken as 0, so paths along the scan chains are not searched
   scan_in[7] is taken as 0, so paths along the scan chains are not searched
   scan_in[8] is taken as 0, so paths along the scan chains are not searched
   scan_in[9] is taken as 0, so paths along the scan chains are not searched
   scan_in[10] is taken as 0, so paths along the scan chains are not searched
   scan_in[11] is taken as 0, so paths along the scan chains are not searched
   scan_in[12] is taken as 0, so paths along the scan chains are not searched
   scan_in[13] is taken as 0, so paths along the scan chains are not searched
   scan_in[14] is taken as 0, so paths along the scan chains are not searched
   scan_in[15] is taken as 0, so paths along the scan chains are not searched
   an input that the SDC times against a clock is taken as synchronous unless a
     [[crossing]] names it
   structure only: Gray coding, pulse widths and the data's stability are left
     to the bench
   compared only with scan_en = 0, scan_mode = 0
   outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3],
     scan_out[4] and 11 more
   all: set aside by rule, without proof, and redrawn: 17. Each changes only a
     RAM's idle pins, unused reads or order of words, or scan mode
   survivor 24 (all): rtl/pimc_weights.sv:68: bit 8 of '24'd2097152 - 24'd49152
     * fraction_wide' inverted in '24'd2097152 - 24'd49152 * fraction_wide +
     24'd384 * square_wide', in the logic of u_prepare.u_weights.numerator
     (Yosys's $add, pin A, bit 8 of 24)
   black boxes with no layout, taken as their LEF pins: fakeram_256x64,
     fakeregfile_64x64
   asap7 has no LVS deck: the GDS's metal and vias were traced to the cells'
     pins, and no device was extracted
   not a full proof: 2019 of 42600 compare points rest on 20000 random cycles
     (u_loop.u_fir.fir_conj_product_q[100], u_loop.u_fir.fir_conj_product_q[101],
     u_loop.u_fir.fir_conj_product_q[102] and 2016 more)
   the deck ran on 75 of the die's 374 windows; --seed draws others
   48202 markers lie in 19 rules that stock blocks break too, and are not
     judged
   activity comes from a run without cell delays, so glitch power is left out
   the power of fakeram_256x64, fakeregfile_64x64 is only what Liberty and
     power.macro_mw state, if anything, so power and IR drop are estimates
   neither Liberty nor the SDC limits fanout
   paths that touch fakeram_256x64, fakeregfile_64x64 are estimates: the timing
     views are typical only
   one set of RC rules serves the slow and the fast corner
   static, with ideal supplies: VDD at the 280 points of power.sources; VSS at
     the 324 points of power.sources
   timed by set_max_delay alone, with no port budget: rst_n
   nets with a non-default rule were held to the LEF's spacing, not to that
     rule's

4. Views
========

The views of release 1.2 are committed under views/1.2, each naming its
generator in its first lines. The abstract equals those of releases 1.0
and 1.1 byte for byte.

.. table:: Released views of 1.2

   ====================  ================================  =======================  ================
   View                  File                              Generator                md5 (first 16)
   ====================  ================================  =======================  ================
   LEF abstract          views/1.2/pimc.lef                flow/handoff.tcl         abb2f7cc646cb101
   Liberty, SS           views/1.2/pimc_SS.lib             flow/handoff.tcl         ae3386bf43b17c26
   Liberty, TT           views/1.2/pimc_TT.lib             flow/handoff.tcl         5444cc2840515ffd
   Liberty, FF           views/1.2/pimc_FF.lib             flow/handoff.tcl         f19f1aa413bc2a8f
   Clock latency table   views/1.2/pimc_clock_latency.rpt  scripts/check_clock.tcl  f4f1d364fce0484b
   ====================  ================================  =======================  ================

5. Bars not met
===============

Every bar of the release run was met. These targets of the requirements
were not reached and stay open in the README:

- The starting utilization is 55.5% against 52% within half a point
  (pending row start_utilization, specification section 11).
- The clean ``make signoff`` from an empty build folder has not run for
  1.2: R29 ran from synthesis in a build folder that held R28's products,
  every stage's key having changed, and its mend stage ran in a later
  session on the same folder.
- Setup at SS holds by 1.7 ps and hold at FF by 4.5 ps, little margin for
  a flat chip-level analysis.
