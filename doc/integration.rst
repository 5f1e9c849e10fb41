.. ============================================================================
.. integration.rst    Integration notes for the pimc block
.. ============================================================================

========================
pimc integration notes
========================

1. Block
========

``pimc`` is one flat ASAP7 block of 217.0 x 162.0 um (die) with a core of
212.7 x 157.7 um, clocked at 889 ps. It holds 120,717 placed instances after
routing (run R21c) and eight SRAM macros. Signals use M1 to M7, and M8 and M9
carry only VDD and VSS. The block is signed off in run R21c and released
as 1.0 from that run's database: the release run of the sign-off command
ended SIGNOFF PASS (runs/release_1_0.rst). Its open items are
listed in the status section of the README, and those that concern the chip
are repeated in section 9. Pin places and port budgets are set by the
floorplan and the constraints. Every other figure below names the run that
made it.

1.1 Release 1.1
---------------

Release 1.1 is R23's database, released by a release run of the
sign-off command that ended SIGNOFF PASS (runs/release_1_1.rst). It adds
one alarm cause: a residual that saturates raises its
path's ``stat_alarm`` bit one cycle after its ``res_valid`` (specification,
section 7.3). It was made as an ECO on release 1.0's final database, so
the following stays exactly as the chip's floorplan took it from 1.0:
the ports, pin shapes and pin order, the outline, the macros, every
placed cell of 1.0 but the 40 cells of the old alarm cones, and the clock
tree, which gains four sinks on existing leaf buffers. The abstract of 1.1
is identical to 1.0's, which the sign-off's rebuilt check holds. What
changes for the chip is listed below.

.. table:: Changes of release 1.1 at the chip

   ==========================  ==================================================================
   Item                        Change
   ==========================  ==================================================================
   ``stat_alarm``              a fourth cause, the saturated residual, in s+9
   scan chains                 chains 7 to 10 are one flop longer and invert (section 8)
   timing views                new Liberty models and clock latency table in views/1.1
   routed netlist, GDS, SPEF   rebuilt by ``make eco-handoff`` into build/eco/handoff
   ==========================  ==================================================================

The project's own workload saturates in eight samples of the model, so
software should expect the new cause in normal traffic wherever a spline
has not converged.

1.2 Release 1.2
---------------

Release 1.2 is a new layout of the tree, which holds release 1.1's function
with one change of arithmetic: the gradient, Delta and the energy step
truncate toward zero instead of taking the floor (specification, section
5.6), so the control points no longer drift at any step or signal level.
The residuals of an adapting path therefore differ from release 1.1's, and
those of a path without adaptation do not. The floorplan script, core, pins, pin order,
macros and chains are those of releases 1.0 and 1.1, and the timing views
are written in functional mode only, so they carry no arc on ``scan_en``,
``scan_mode`` or ``scan_in`` (section 2.1), and with the clock port driven
ideally (section 2). The layout of release 1.2 is run R29
(runs/r29_gradient_layout.rst), signed off with SIGNOFF PASS, and views/1.2
holds its views. Its release run passed (runs/release_1_2.rst), so release
1.2 is released.

2. Hand-off views
=================

``make handoff`` writes the views below into build/flow/handoff, each timing
view in an OpenROAD session of its own corner, and the clock latency table
of section 5. The abstract, the three timing views and the latency table
are released views: ``make release-views`` copies them to views/1.0
(VIEWS_DIR), each names its generator in its first lines, and the
sign-off's rebuilt check holds the committed copies equal to the ones that
``make signoff`` builds (run R21c, 5 of 5). The layout, netlist,
constraints and parasitics stay build products. The released views are of
run R21c (section 9).

.. table:: Hand-off views

   ==========================  ===========================================================================
   View                        File
   ==========================  ===========================================================================
   layout                      pimc.gds
   abstract                    pimc.lef
   routed netlist              pimc.v
   block constraints           pimc_func.sdc, pimc_shift.sdc
   budget constraints          pimc_func_budget_SS.sdc, pimc_func_budget_TT.sdc, pimc_func_budget_FF.sdc
   parasitics                  pimc_SS.spef, pimc_TT.spef, pimc_FF.spef
   timing views                pimc_SS.lib, pimc_TT.lib, pimc_FF.lib
   clock latency table         pimc_clock_latency.rpt
   ==========================  ===========================================================================

The timing views are written with the clock port driven ideally, so that
the clock port's driving cell is not counted into every arc: flow/handoff.tcl
reads the functional constraints with their driving cell on the inputs other
than ``clk``, and stops if its own constraints still drive ``clk`` by a cell
(``make handoff-drive-bad`` shows it stop). The views of releases 1.0 and 1.1
were written with ``set_drive 0`` on ``clk`` after the constraints'
BUFx4_ASAP7_75t_R, which OpenSTA does not replace, so their arcs count that
cell's delay at the pin (the port driver column of section 5, 6.3 ps at SS
in run R21c), and a top that drives the block's clock pin by a cell of its
own counts such a delay twice with them. The SRAM
macros have a typical view only, and every figure that depends on them is
an estimate with a 10% derate.

Each timing view carries the block's insertion delay on ``clk`` as a
minimum and a maximum clock tree path, and its setup, hold and
clock-to-output arcs include that delay. With an ideal clock at the top
level, OpenSTA takes the clock tree path back off these arcs, so the port
budgets of section 4 count from the clock at the block's registers. It
takes the minimum or the maximum, whichever favours the check, so every
port slack reads better than the block's own by the distance from the mean
arrival (section 5) to the earliest or the latest sink. With a propagated
clock the arcs are used as written. Each output has one clock-to-output
delay in the view, used for setup and hold alike, so a top-level hold
check at the outputs does not replace the block's own.

``make readback`` reads the hand-off back at each corner in two ways. The
abstract and the timing view go into a top netlist that holds the block
once, with the budget constraints of the corner and nothing else. The
routed netlist is timed with its parasitics and the block constraints of
each mode. Both write the worst slack of each port group, and the timing
view also its clock tree paths, to build/flow/readback.

2.1 Constraints
---------------

The hand-off holds two sets of constraints in plain SDC, written by
``make handoff`` (scripts/handoff_sdc.tcl) from the constraints of each
mode and the final database. No file of either set reads another file or
calls a procedure of a tool or of the flow, and the hand-off fails when
one does (scripts/check_sdc.tcl). The two sets are compared in the
following table.

.. table:: Hand-off constraint sets

   ======  =============================  ==========================  ==========  =======================================
   Set     Files                          Read with                   Derates     Port budgets count from
   ======  =============================  ==========================  ==========  =======================================
   block   pimc_func.sdc, pimc_shift.sdc  pimc.v, pimc_CORNER.spef    5% and 10%  the clock at one register's clock pin
   budget  pimc_func_budget_CORNER.sdc    pimc_CORNER.lib             none        the mean clock arrival of the corner
   ======  =============================  ==========================  ==========  =======================================

The block set holds every constraint of its mode as the sign-off reads it,
with the clock propagated through the block's tree. Its budgets name the
register by ``-reference_pin``, and the register is the one that lies
nearest the mean clock arrival at all three corners
(``u_loop.x_q[1][35]$_DFF_P_/CLK`` in release 1.0). Read back with the
netlist, the set gives the timer exactly the constraints that the project's
own files give it.

The timing views are written in functional mode: the session of each
corner reads constraints/pimc_func.sdc, which holds ``scan_en`` and
``scan_mode`` at 0 (as a copy whose driving cell leaves out ``clk``, section
2), and disables the scan flip-flops' check on their scan
input, which the kit's cells make whatever the scan enable. The views of
release 1.2 on therefore carry no arc on ``scan_en``, ``scan_mode`` or
``scan_in``, and ``make handoff`` fails on a view that does
(scripts/check_views.tcl, seen to fail on release 1.1's slow view by ``make
handoff-views-bad``). The views of releases 1.0 and 1.1 were written with
the flow's constraints, which leave both ports free. Their slow views carry
on ``scan_en`` a setup arc of 1,696 ps rising and 1,742 ps falling and a
hold arc of 127 and 132 ps, the other corners arcs of the same kind, and
``scan_in`` has arcs
through the scan multiplexers. A chip-level analysis with those views must
hold ``scan_en`` and ``scan_mode`` at 0 itself, or it reports a false setup
miss of about 0.85 ns at every instance.

The budget set serves the timing views, whose arcs already hold the
insertion delay and the derates, so it sets neither. It covers functional
mode, the mode in which the views are written, and scan shift is timed with
the block set. Each corner has a file of its own, because each budget is
moved by the mean clock arrival at the registers as the sign-off measures
it. The mean is added to every input budget and taken off every output
budget, the minimum budgets included. Note that the mean of the latency
table in section 5 (256.5 ps at SS) is the latest arrival with the late
derate, and is not this reference. The figures of release 1.0 are listed
in the following table.

.. table:: Budget constraints of release 1.0 (ps)

   ======  ============  ============  ============  ============  ==========
   Corner  Mean arrival  ``ref_`` max  ``rx_`` max   Output max    Input min
   ======  ============  ============  ============  ============  ==========
   SS      237.0         592.0         637.0         208.0         237.0
   TT      189.5         544.5         589.5         255.5         189.5
   FF      166.0         521.0         566.0         279.0         166.0
   ======  ============  ============  ============  ============  ==========

The output minimum is the negative of the mean, and ``scan_in`` takes the
``rx_`` figure. The clock of the budget set is propagated. No network stands
in front of the block's pin, so the clock arrives there at its edge and the
timer uses the view's arcs as written. With an ideal clock, OpenSTA would
take the view's clock tree path off every arc as described above, and the
budgets would then be counted from the earliest or latest sink instead of
from the mean.

``make readback`` on the hand-off of run R21c gave the worst port slacks
of functional mode in the following table, beside the sign-off's of the
same run.

.. table:: Read-back of release 1.0, worst port slack in functional mode (ps)

   ======  ===========  ==========  ============  ===========  ==============  =============
   Corner  Block setup  Block hold  Budget setup  Budget hold  Sign-off setup  Sign-off hold
   ======  ===========  ==========  ============  ===========  ==============  =============
   SS      7.9          48.0        61.1          80.3         6.0             45.2
   TT      131.0        33.0        170.7         59.1         130.3           32.6
   FF      195.9        14.5        228.8         37.5         195.0           14.6
   ======  ===========  ==========  ============  ===========  ==============  =============

The block set agrees with the sign-off within 3 ps at every port group.
The difference is the reference register, which the sign-off picks at each
corner alone and the hand-off once for all three. Over all paths the block
set gives the sign-off's worst slacks (0.2 ps setup and 27.1 ps hold at
SS, 8.5 ps hold at FF), and in scan shift it gives 466.7 ps setup at SS.

The view script of release 1.2, run on run R28's database, gives the data
ports exactly the slacks of views written from the same database with
release 1.1's script, once the clock port's driving cell is counted alike; without it in the arcs, every
data-port slack moves by that cell's share, 8.8 to 10.5 ps at SS and 4.1 to
4.8 ps at FF (runs/r28_routed_eco.rst, section 6).

The budget set with the timing view reads 21 to 53 ps more setup slack
and 22 to 38 ps more hold slack at the inputs, and 10 to 38 ps more hold
slack at the outputs. Output setup agrees within 4 ps. About 20 ps at SS
is the reference, which adds slack at the inputs and takes it off at the
outputs. The sign-off takes the late or the early arrival at the reference
register (about 256 ps and 219 ps at SS), whereas the budget set counts
from the mean without a derate. The rest comes from the view, whose arcs
are more optimistic than the flat timing and whose single clock-to-output
delay serves setup and hold alike. The interface must therefore be signed
against the block set, and the budget set serves planning with the timing
views.

3. Pins
=======

Every pin lies on the die edge, as a 0.024 x 0.192 um shape on M5 on the
north and south edges and a 0.192 x 0.024 um shape on M4 on the west and
east edges. Coordinates below are pin centres in um from the lower-left
corner of the die. Path p occupies bits [32p+31:32p] of each data bus, with
I in the upper half and Q in the lower half, and the bits of a path are
placed in ascending order.

The reference pins stand on the north edge at a 0.432 um pitch, in four
groups that are each centred over the delay-line macro of their path. The
groups are listed in the following table, west to east.

.. table:: North edge, reference pins

   ====  ==================================================================  ==================
   Path  Pins, west to east                                                  x (um)
   ====  ==================================================================  ==================
   0     ``ref_tag``, ``ref_valid[0]``, ``ref_data[0]`` to ``ref_data[31]``  29.868 to 44.124
   1     ``ref_valid[1]``, ``ref_data[32]`` to ``ref_data[63]``              66.780 to 80.604
   2     ``ref_valid[2]``, ``ref_data[64]`` to ``ref_data[95]``              136.428 to 150.252
   3     ``ref_valid[3]``, ``ref_data[96]`` to ``ref_data[127]``             173.148 to 186.972
   ====  ==================================================================  ==================

The receive pins stand on the west edge and the residual pins on the east
edge, each at a 0.576 um pitch, with a quarter of the core height for each
path and path 0 at the north. Within a path the valid bit is northmost and
the data bits follow southward from the lowest. Both edges use the heights
listed in the following table.

.. table:: West and east edges, receive and residual pins

   ====  ==================  ====================================================  =======================================================
   Path  y (um)              West, north to south                                  East, north to south
   ====  ==================  ====================================================  =======================================================
   0     149.340 to 130.908  ``rx_valid[0]``, ``rx_data[0]`` to ``rx_data[31]``    ``res_valid[0]``, ``res_data[0]`` to ``res_data[31]``
   1     109.932 to 91.500   ``rx_valid[1]``, ``rx_data[32]`` to ``rx_data[63]``   ``res_valid[1]``, ``res_data[32]`` to ``res_data[63]``
   2     70.524 to 52.092    ``rx_valid[2]``, ``rx_data[64]`` to ``rx_data[95]``   ``res_valid[2]``, ``res_data[64]`` to ``res_data[95]``
   3     31.068 to 12.636    ``rx_valid[3]``, ``rx_data[96]`` to ``rx_data[127]``  ``res_valid[3]``, ``res_data[96]`` to ``res_data[127]``
   ====  ==================  ====================================================  =======================================================

The south edge holds ``clk`` at its centre, with the reset, the scan
controls and the scan inputs west of it and the scan outputs and the status
east of it, at a 0.864 um pitch. Its pins are listed in the following
table, west to east.

.. table:: South edge

   ==========================================  ==================
   Pins                                        x (um)
   ==========================================  ==================
   ``rst_n``                                   88.956
   ``scan_mode``                               89.820
   ``scan_en``                                 90.684
   ``scan_in[0]`` to ``scan_in[15]``           91.548 to 104.508
   ``clk``                                     108.492
   ``scan_out[0]`` to ``scan_out[15]``         112.524 to 125.484
   ``stat_ready``                              126.348
   ``stat_alarm[0]`` to ``stat_alarm[3]``      127.212 to 129.804
   ==========================================  ==================

4. Port timing
==============

Every port budget counts from the mean clock arrival at the block's
registers, the edge that the top-level tree should balance against
(section 5). An input budget is the time from that edge that the chip may
take to bring a signal to the pin. An output budget is the time that the
chip may take from the pin to its own register, setup included. The
functional budgets are given by side in the following table.

.. table:: Port budgets in functional mode

   =====  ========================================  =====  ========  ========
   Side   Ports                                     Dir    Max (ps)  Min (ps)
   =====  ========================================  =====  ========  ========
   north  ``ref_valid``, ``ref_data``, ``ref_tag``  in     355       0
   west   ``rx_valid``, ``rx_data``                 in     400       0
   east   ``res_valid``, ``res_data``               out    445       0
   south  ``stat_ready``, ``stat_alarm``            out    445       0
   south  ``scan_in``                               in     400       0
   south  ``scan_out``                              out    445       0
   =====  ========================================  =====  ========  ========

The clock uncertainty is 27 ps for setup and 8 ps for hold, and the block is
timed with a 5% derate on cells and nets each way (10% on the SRAM macros).
The block's own logic therefore has 507 ps from a reference pin to its
first register, 462 ps from a receive pin, and 417 ps from its last
register to an output pin. A minimum of 0 ps means that an input may change
at the clock edge and that an output does not change before it. Every input
is timed with a BUFx4_ASAP7_75t_R driving it and every output with a 10 fF
load.

The ports that are not timed as functional data are listed in the following
table.

.. table:: Other port timing

   ==============================  ==========================================================
   Ports                           Timing
   ==============================  ==========================================================
   ``clk``                         889 ps in functional mode, 10 ns in scan shift
   ``rst_n``                       asynchronous, at most 500 ps from the pin to the
                                   synchronizer, no hold check (section 6)
   ``scan_en``                     low in functional mode, timed in scan shift (section 8)
   ``scan_mode``                   low in functional mode, high in scan shift (section 8)
   every data and scan port        4,000 ps maximum and 0 ps minimum in scan shift
   ==============================  ==========================================================

5. Clock
========

``clk`` enters at the centre of the south edge. The tree is described in
section 13 of the specification. The insertion delay from the ``clk`` pin to
the sinks, taken at the rising edge with the 5% late derate and the SDC's
driving cell on the port, is given in the following table (run R21c).

.. table:: Clock insertion delay, extracted (run R21c)

   ======  ===========  ========  ========  ========  ==========
   Corner  Port driver  Min (ps)  Mean      Max       Flop skew
   ======  ===========  ========  ========  ========  ==========
   SS      6.3          214.4     256.5     322.7     103.9
   TT      4.3          170.7     204.8     263.0     90.1
   FF      3.5          148.8     179.2     235.0     85.2
   ======  ===========  ========  ========  ========  ==========

The port driver column is the share of the SDC's driving cell at the pin.
At SS the 12 macro clock pins arrive at 214.4 to 228.0 ps and the 156
clock gates at 214.3 to 297.8 ps. The tree delays 651 registers whose
launched paths have slack on 167 delay buffers (useful skew, specification
section 13); none of them arrives later than the latest register on a
plain leaf buffer. One of those buffers, whose register still failed setup
after the ECO, has the slower RVT flavor (flow/eco_clock.tcl). The table is written by
``make check-clock`` to build/flow/reports/clock_latency.rpt, and by
``make handoff`` to the hand-off folder, from which views/1.0 and
views/1.1 hold the released tables. Release 1.1's four new flip-flops
hang on existing leaf buffers, and its table reads 218.8 to 322.8 ps at
SS over 13,613 flip-flops, with the mean 0.2 ps later than 1.0's (run
R23).

The top-level tree should balance against the mean. Every sink arrives
within the 350 ps limit at SS. The port registers lie at most 25.9 ps from
the mean arrival at SS (21.9 ps at TT, 22.6 ps at FF), within the 44.45 ps
that the port budgets allow (sign-off of run R21c).

6. Reset
========

``rst_n`` is active low. It passes through a synchronizer of two plain
flip-flops, which sample it at every rising edge of ``clk`` and have no
asynchronous pin, because no ASAP7 scan flip-flop has one. The internal
reset follows ``rst_n`` two cycles late on both edges, and every other
register clears synchronously while the internal reset is asserted. The
clock must therefore run during reset. A reset that is applied and removed
while the clock is stopped has no effect.

``rst_n`` must be low across at least three rising edges of ``clk``. An
edge that comes within the setup time of the fall of ``rst_n`` may still
sample it high, and the internal reset is then asserted for at least two
cycles. After power-up the outputs are unknown until the third rising edge
that samples ``rst_n`` low. ``rst_n`` needs no timing relation to ``clk`` at the
chip level.

With ``rst_n`` low in cycles t0 to t1-1, the ports behave as listed in the
following table. Cycle c is the period that begins at rising edge c, and an
input driven in cycle c is sampled at edge c+1.

.. table:: Reset timing at the ports

   ==============  ===============================================================
   Cycle           At the ports
   ==============  ===============================================================
   t0, t0+1        inputs accepted, outputs as usual
   t0+2            no input accepted, outputs as usual
   t0+3 to t1+1    ``res_valid``, ``stat_ready`` and ``stat_alarm`` low
   t1+2            internal reset released, the clear engine starts
   t1+3 to t1+66   the clear engine writes the 64 words of each control-point bank
   t1+66           ``stat_ready`` high, first cycle whose inputs are accepted
   ==============  ===============================================================

The first transfer is therefore accepted in cycle t1+66, 66 cycles (58.7 ns)
after the first cycle with ``rst_n`` high, and cycle t1+66 is the slot of
path 0. Inputs are accepted only while ``stat_ready`` is high. Words driven
before it rises are ignored and do not count in the four-cycle rule of each
stream, so the chip may simply wait for ``stat_ready``.

Reset returns every configuration register to its reset value, disables
every path and clears the alarms, so each path must be configured and
enabled again after a reset. The clear engine sets every control point to
zero, and adaptation starts afresh. A sample that has not produced its
residual by cycle t0+2 is lost. Section 3.2 of the specification gives the
reset in full.

7. Power
========

The block draws 121.2 mW in the workload run at SS (run R21c), of which
10.6 mW is the clock's and 3.5 mW leakage. The standard cells draw 71.7 mW
of the total. The macros count 12.0 mW, at the 1.0 mW of each 256x64 macro and
the 2.0 mW of each 64x64 macro that the specification counts for them. The
remaining 37.5 mW is the placeholder macro views' own Liberty power, mostly
the 1.345 pJ of each macro clock pin at every edge. A chip budget that takes
its own macro figures must replace both the 12.0 mW and the 37.5 mW, and one
that keeps these views must count both. VDD and VSS are fed
from bumps above the M9 straps. The IR drop was judged with the assumed
bump array below.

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
the drop. With them the static drop at SS is 2.28% on VDD and 2.33% on
VSS (run R21c), against the 3% limit. The drops of the block and of the
chip's grid add, so the chip's grid may drop at most 0.67% of the supply
(4.2 mV at 0.63 V) up to the bumps above the block, the worse rail's
share.

8. Scan
=======

The block has sixteen scan chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, both on the south edge (section 3). The chains are
stitched by location after placement, so their lengths follow the number
of scan flip-flops in each run. In runs R17 to R21c they held 13,607
flip-flops, as listed in the following table (scan-shift of R21c).

.. table:: Scan chains of release 1.0 (runs R17 to R21c)

   =======  ======================================  ========================================  ======  ==============
   Chains   Inputs                                  Outputs                                   Length  At the output
   =======  ======================================  ========================================  ======  ==============
   0 to 6   ``scan_in[0]`` to ``scan_in[6]``        ``scan_out[0]`` to ``scan_out[6]``        851     inverted
   7 to 15  ``scan_in[7]`` to ``scan_in[15]``       ``scan_out[7]`` to ``scan_out[15]``       850     true
   =======  ======================================  ========================================  ======  ==============

Release 1.1 inserts its four new flip-flops into chains 7 to 10, one each
(build/eco/reports/stitch.rpt), so those chains grow to 851 and invert, as
the following table shows. The test program of 1.0 does not fit 1.1.

.. table:: Scan chains of release 1.1

   ========  ======================================  ========================================  ======  ==============
   Chains    Inputs                                  Outputs                                   Length  At the output
   ========  ======================================  ========================================  ======  ==============
   0 to 10   ``scan_in[0]`` to ``scan_in[10]``       ``scan_out[0]`` to ``scan_out[10]``       851     inverted
   11 to 15  ``scan_in[11]`` to ``scan_in[15]``      ``scan_out[11]`` to ``scan_out[15]``      850     true
   ========  ======================================  ========================================  ======  ==============

The scan flip-flops have an inverted output only, so every stage inverts
and a chain of odd length inverts its data. A full load takes 851 shift
cycles in both releases, over 13,607 flip-flops in 1.0 and 13,611 in 1.1. The stitching stage writes the chain order to
build/flow/reports/chains.tsv. The two flip-flops of the reset synchronizer
are on no chain.

Shift runs at 10 ns (100 MHz) with ``scan_en`` and ``scan_mode`` high, and
functional operation holds both low. ``scan_en`` selects the scan input of
every scan flip-flop and is the test enable of every clock gate, so the
gated registers shift as well. ``scan_mode`` is the test-mode input. It is
held high for the whole of shift, but no logic in the block reads it,
because every register outside the synchronizer is on a chain and the
synchronizer needs no bypass.

``scan_en`` is timed in shift mode with the 4,000 ps budget of the shift
ports. It reaches its latest scan flip-flop 1,985 ps after the pin at SS
(sign-off of run R21, shift mode; R20 2,088 ps), through a chain of 22
buffers that repair inserted, and the flip-flop's scan setup adds 64 ps.
A change of ``scan_en`` must therefore be complete at the pin about
2.1 ns ahead of the next capturing edge: three periods of 889 ps for an
at-speed capture, or within the 4 ns budget of a 10 ns shift cycle. The
ECO and the clock stage of R21c change no cell of that chain.

9. Open items for integration
=============================

The items below concern the chip team directly. The README lists every
open item of the block.

* Release 1.2, run R29, meets setup at SS by 1.7 ps and hold at FF by 4.5
  ps at sign-off, and its port registers lie up to 30.8 ps from the mean
  clock arrival at SS, against 44.45 ps allowed.
* Release 1.2 meets setup by 145.6 ps at TT and 204.0 ps at FF. The
  margin at SS is thin, so a change of the block's layout needs its whole
  sign-off again. Releases 1.0 and 1.1 meet setup at SS by 0.2 and 0.1 ps
  (runs R21c and R23).
* Hold at FF holds by 4.5 ps inside the block in both modes (run R29;
  8.5 ps in releases 1.0 and 1.1). Flat timing at the top level can read a
  few ps worse than the block alone, so the chip's flat hold analysis must
  include the block's netlist and parasitics.
* The views of release 1.2 (section 2) are of run R29. ``make readback``
  read them back once in a top netlist, where the data ports kept 71.9 ps
  of setup at SS and 37.3 ps of hold at FF (runs/r29_gradient_layout.rst,
  section 10). Those of releases 1.0 and 1.1 are of runs R21c and R23. No
  view has been checked inside a real chip.
* The SRAM timing and power figures rest on typical-only models and are
  estimates.
