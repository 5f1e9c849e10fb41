.. ============================================================================
.. integration.rst    Integration notes for the pimc block
.. ============================================================================

========================
pimc integration notes
========================

1. Block
========

``pimc`` is one flat ASAP7 block of 217.0 x 162.0 um (die) with a core of
212.7 x 157.7 um, clocked at 889 ps. It holds 119,888 standard cells after
routing (run R16) and eight SRAM macros. Signals use M1 to M7, and M8 and M9 carry only VDD and
VSS. The block is not signed off, and the open items are listed in the
README and in signoff/pending. Every figure below names the run that made
it.

2. Hand-off views
=================

``make handoff`` writes the views below into build/flow/handoff, each timing
view in an OpenROAD session of its own corner.

.. table:: Hand-off views

   ==========================  ==============================================
   View                        File
   ==========================  ==============================================
   layout                      pimc.gds
   abstract                    pimc.lef
   routed netlist              pimc.v
   constraints                 pimc_func.sdc, pimc_shift.sdc
   parasitics                  pimc_SS.spef, pimc_TT.spef, pimc_FF.spef
   timing views                pimc_SS.lib, pimc_TT.lib, pimc_FF.lib
   ==========================  ==============================================

The timing views are written with the clock port driven ideally, so that
the clock port's driving cell is not counted into every arc. The SRAM
macros have a typical view only, and every figure that depends on them is
an estimate with a 10% derate.

3. Clock
========

``clk`` enters at the centre of the south edge. The tree is described in
section 13 of the specification. The insertion delay from the ``clk`` pin to
the sinks, taken at the rising edge with the 5% late derate and the SDC's
driving cell on the port, is given in the following table (run R16).

.. table:: Clock insertion delay, extracted (run R16)

   ======  ============  ========  ========  ========  ==========
   Corner  Port driver   Min (ps)  Mean      Max       Flop skew
   ======  ============  ========  ========  ========  ==========
   SS      6.4           214.4     251.3     303.9     87.0
   TT      4.3           170.6     201.1     250.3     79.7
   FF      3.5           147.1     176.5     225.2     78.1
   ======  ============  ========  ========  ========  ==========

The port driver column is the share of the SDC's driving cell at the pin.
At SS the 12 macro clock pins arrive at 214.4 to 249.5 ps and the 156
clock gates at 216.7 to 276.8 ps. The table is written by
``make check-clock`` to build/flow/reports/clock_latency.rpt.

The top-level tree should balance against the mean. Every sink arrives
within the 350 ps limit at SS, and the port registers lie within 42.3 ps of
the mean arrival (sign-off of run R16).

4. Power
========

The block draws 120.6 mW in the workload run at SS (run R16), of which
49.5 mW is the macros' at the 1.0 mW and 2.0 mW that the specification
counts for them, 10.4 mW the clock and 3.5 mW leakage. VDD and
VSS are fed from bumps above the M9 straps. The IR drop was judged with the
assumed bump array below.

* Each rail has bumps on a 40 um square grid.
* The VDD grid is centred on the core, so a VDD bump lies over the bank
  cluster. The VSS grid is offset from it by 20 um in x and in y, so a VSS
  bump also lies over the cluster.
* Each bump has a 16 um square pad. The M9 straps are 1.6 um wide, with a
  strap of each rail every 10.8 um, so every pad covers one or two straps of
  its rail. The pad feeds each of them at points 2 um apart along the 16 um
  that it covers. A pad that overlaps the core's edge feeds the straps that
  it covers. On the core of 212.7 x 157.7 um this gives 25 VDD and 24 VSS
  bumps.

The feed points are listed in signoff/pimc.toml and are printed by
``make bump-map`` from the power grid's database. A package whose pads are
smaller than 16 um, or whose pitch is coarser than 40 um, must recompute
the drop. With them the static drop at SS is 3.59% on VDD and 3.55% on VSS
(run R16), worst at bank 1, against the 3% limit.

5. Reset and scan
=================

``rst_n`` is asynchronous. It reaches only the first flip-flop of the
two-flop reset synchronizer and is bounded to 500 ps at the pin. The
minimum reset length and the timing of the first accepted transfer are in
section 3.2 of the specification.

The sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]`` on the
south edge, with 850 or 851 flip-flops each (13,607 in all, run R16). Every stage inverts, so a chain
with an odd length inverts its data. The chain order is written to
build/flow/reports/chains.tsv by the stitching stage. Shift runs at 10 ns
with ``scan_en`` and ``scan_mode`` high.

6. Open items for integration
=============================

The items below concern the chip team directly. The README lists every
open item of the block.

* Setup timing at SS misses by 58.6 ps after extraction, on 343 of 27,893
  endpoints (run R16), so the block does not yet run at 889 ps at the slow
  corner. It meets at TT (+122.3 ps) and FF.
* Hold at FF holds by 5.3 ps inside the block (run R16). Flat timing at the
  top level can read a few ps worse than the block alone.
* The static drop is 3.59% on VDD and 3.55% on VSS at the assumed bump
  array (run R16), against 3%.
* 53 pins exceed the 0.32 ns slew limit at SS (run R16).
* The hand-off views have not been written from the database of run R16:
  ``make handoff`` writes them from build/flow/11_final.odb. Views of earlier
  runs must not be used.
