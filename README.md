# Makati-PIMC

Makati-PIMC is a four-path passive-intermodulation canceller for the digital
front end of an FDD radio unit. Each path predicts the intermodulation of its
transmit reference with a spline model of the envelope (a direct and a
conjugate branch), filters the prediction with a short complex FIR, subtracts
it from the receive sample and adapts its spline control points by
segment-local NLMS. The block `pimc` is one flat ASAP7 level clocked at
1.125 GHz (889 ps), with four 256x64 delay-line SRAMs and four 64x64
control-point register files. The four paths share one pipeline by time
division at 245.76 Msps each.

![Floorplan](runs/layout.png)

The picture shows the floorplan of run R29's final database (217.0 x 162.0
um), the same as run R21c's: the four
delay-line SRAMs along the north edge, the four banks in the centre with
the sliced registers in the column between them, receive pins west,
residual pins east, and clock, reset, scan and status pins south. It is
drawn by `make picture` (flow/picture.tcl) from the final database.
Release 1.1 keeps this floorplan and adds 152 cells beside the residual
stage and in the configuration unit (runs/eco_1_1_layout.png, `make
eco-pictures`).

## Status

Release 1.2 is this tree: release 1.1's function with the gradient, Delta
and the energy step truncated toward zero instead of floored
(specification, section 5.6), so that the control points no longer drift
at any step or signal level, and with timing views written in functional
mode only, with the clock port driven ideally. It is a new layout of the
tree from the same floorplan, core, pins and macros, built by `make
signoff` into build/flow, with signoff/pimc.toml as its sign-off
configuration and views/1.2 for its views. Its layout is run R29
(runs/r29_gradient_layout.rst): `make gds` from synthesis at commit
`d8a6929`, then the layout-mend stage of commit `8450838` (flow/eco_mend.tcl),
which moves three registers to a clock leaf on their side of a macro and
routes a clock net again under a V1 blockage, the two findings of R29's
first sign-off. `make signoff` at commit `8450838` ended SIGNOFF PASS pimc,
29 passed, with every own check passing (R29's record, section 10): setup at
SS +1.7 ps, hold at FF +4.5 ps, register clock slew at TT 50.3 ps, and no
DRC marker outside the rules that stock blocks break. views/1.2 holds the
views of that database, equal to the built ones. The release run on the
same build folder (`signoff run signoff/pimc.toml --release`) ended SIGNOFF
PASS pimc, 30 passed, so release 1.2 is released (runs/release_1_2.rst).

The earlier layout of release 1.2, runs R27 and R28
(runs/r27_truncation_layout.rst, runs/r28_routed_eco.rst), was made from
the tree before commit `d8a6929`, in which the gradient took the floor.
Its sign-off ended SIGNOFF FAIL on hold at FF (-0.35 ps), and it is
superseded by R29.

At this commit the RTL passes every bench run bit-exact to the model
(`make bench`: the sign-off's lock, design, bench, coverage and mutant
groups), including the case `drift`, which plays receive noise alone on
every path at k = 4, 8, 12 and 15 and bounds the residual power of the
last tenth by +3 dB over the receive power (0.00 to +0.03 dB, against +4.1
to +8.9 dB with the floors, which also fail the run bit for bit), and
then Delta at its truncation boundary, where loaded energies give R up to
256. The case `quiet` plays receive noise of 20 LSB under a reference of
1,000 LSB at k = 0 and 1 within the same bound (+0.02 dB at most,
against +10.1 and +10.5 dB at k = 0 with the gradient floored), and then
the gradient at its truncation boundary (tb/README.rst, sections 4.1 to
4.3).
The model's sweep over every k from 0 to 15 with 16,000 sample pairs a
path, at eight levels of reference and receive noise from 300 and 5 LSB to
8,000 and 200 LSB (`make step-sweep`, model/step_sweep.py), keeps noise
alone within +1.34 dB of the receive power and never leaves a third-order
term of 1,600 LSB rms above it. The same sweep with floors fails 133 of its
144 figures (`make step-sweep-floor`).

Releases 1.0 and 1.1 are released (runs/release_1_0.rst, run R21c, and
runs/release_1_1.rst, run R23) and their views are committed under views/1.0
and views/1.1. Release 1.1 was made as an ECO on 1.0's database, whose
scripts and patches (eco/, signoff/pimc_eco.toml) stay in the tree outside
make and CI: `make signoff` at commit `c69818d` builds both releases and
runs 1.1's sign-off (run R25, SIGNOFF PASS pimc_eco). The table gives
the figures of R29's sign-off and own checks, and those of the two earlier
releases beside them.

| Target (specification)                      | Goal                | Release 1.2 (R29)        | Release 1.1 (R23)        | Release 1.0 (R21c)                    |
|---------------------------------------------|---------------------|--------------------------|--------------------------|---------------------------------------|
| Workload residual rate, lowest path         | >= 245.5 Msps       | 245.76 Msps              | 245.76 Msps              | 245.76 Msps                           |
| Dropped samples in the workload             | 0                   | 0                        | 0                        | 0                                     |
| Receive-to-residual latency                 | <= 18 cycles        | 12 cycles                | 12 cycles                | 12 cycles                             |
| Residuals and alarms bit-exact to the model | all                 | all, 15 of 15 (12 runs)  | all, 15 of 15 (12 runs)  | all, 14 of 14 runs                    |
| Line and branch coverage                    | >= 90%              | 100% and 100%            | 100% and 100%            | 100% and 100%                         |
| Mutants caught, all / control               | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20      | 29 of 30 / 20 of 20, R26 | 29 of 30 / 19 of 20                   |
| Setup slack at SS, extracted, func          | >= 0                | +1.7 ps (met)            | +0.1 ps (met)            | +0.2 ps                               |
| Setup slack at TT and FF, func              | >= 0                | +145.6 and +204.0 ps     | +130.1 and +192.3 ps     | +130.3 ps and +195.0 ps               |
| Setup slack in shift mode                   | >= 0                | +468.7 ps at SS          | +466.7 ps at SS          | +466.7 ps at SS                       |
| Hold slack at FF, func and shift            | >= 0                | +4.5 ps                  | +8.5 ps                  | +8.5 ps                               |
| Slew, capacitance, fanout                   | within limits       | met, worst slew 0.293 ns | met, worst slew 0.317 ns | met                                   |
| Clock insertion delay at SS, every sink     | <= 350 ps           | 205.9 to 321.2 ps        | 218.8 to 322.8 ps        | 218.8 to 322.7 ps                     |
| Port registers from the mean clock arrival  | <= 44.45 ps         | 30.8 / 25.5 / 23.3 ps    | 26.0 / 22.0 / 22.6 ps    | 25.9 / 21.9 / 22.6 ps at SS / TT / FF |
| Workload power at SS                        | --                  | 122.2 mW                 | 121.3 mW                 | 121.2 mW                              |
| Static IR drop per rail at SS               | <= 3%               | VDD 2.42%, VSS 2.46%     | VDD 2.28%, VSS 2.33%     | VDD 2.28%, VSS 2.33%                  |
| Die area                                    | <= 35,200 um2       | 35,158.2 um2 (same)      | 35,158.2 um2 (same)      | 35,158.2 um2                          |
| Starting utilization (open, pending row)    | 52% within 0.5 point| 55.5%                    | 54.7%                    | 54.7%                                 |
| SLVT share                                  | <= 28% of cells     | 22.1%                    | 23.1%                    | 23.0%                                 |
| Sliced flops within 1.5 um of their slot    | all, in bit order   | all                      | all                      | all                                   |
| DRC, LVS and routing of the GDS             | clean               | clean                    | clean                    | clean                                 |
| Equivalence to the synthesized netlist      | pass                | pass, 13,629 registers   | pass, 13,613 registers   | pass, 13,609 registers                |
| Bench on the final netlist (own check)      | all tests           | 12 of 12                 | 12 of 12                 | 11 of 11                              |
| Gate-level bench, synthesized and final     | pass                | 24 of 24                 | 24 of 24                 | 22 of 22                              |
| Committed views equal to the built ones     | all                 | 5 of 5                   | 6 of 6                   | 5 of 5                                |
| Scan shift through all 16 chains            | pass                | pass, 852 or 851 a chain | pass, 851 or 850 a chain | pass                                  |
| No control output unknown after reset       | none                | none (Icarus)            | none (Icarus)            | none (Icarus)                         |
| ECO: cells added                            | <= 200              | --                       | 152                      | --                                    |
| ECO: start cells moved, not resized         | 0                   | --                       | 0 (6 resized)            | --                                    |
| ECO: nets rerouted                          | <= 1,200            | --                       | 540                      | --                                    |
| ECO: [frozen] kept items                    | unchanged           | --                       | pass, 7 of 7             | --                                    |

The size of the block is shown beside the plan in the following table
(specification, section 10.2).

| Cells                   | Plan estimate | Corrected plan | Measured                      |
|-------------------------|---------------|----------------|-------------------------------|
| Synthesized             | --            | 105,417        | 105,425 (R17)                 |
| Placed, before the tree | about 50,000  | about 108,000  | 108,008 (R17)                 |
| Routed                  | --            | about 120,000  | 120,717 (R21c), 120,829 (R23) |

### Exit criteria

| Criterion (requirements)                                       | Release 1.2 (R29)               | Release 1.1 (R23)               | Release 1.0 (R21c)                         |
|----------------------------------------------------------------|---------------------------------|---------------------------------|--------------------------------------------|
| The full sign-off run passes                                   | met: SIGNOFF PASS, 29 passed    | met: SIGNOFF PASS, 30 passed    | met: SIGNOFF PASS, 29 passed               |
| ... together with the slice-placement check                    | met                             | met                             | met                                        |
| ... and the loop-latency test                                  | met                             | met                             | met                                        |
| The four-path workload fills every occupied slot, none dropped | met: 245.76 Msps, 0 dropped     | met: 245.76 Msps, 0 dropped     | met: 245.76 Msps on every path, 0 dropped  |
| The residuals match the model bit for bit                      | met: 15 of 15, gatesim 24 of 24 | met: 15 of 15, gatesim 24 of 24 | met: 14 of 14 bench runs, gatesim 22 of 22 |
| Release bars (`signoff run --release`)                         | met: SIGNOFF PASS, 30 passed    | met: SIGNOFF PASS, 31 passed    | met: SIGNOFF PASS, 30 passed               |

Closed for release 1.2: the truncation toward zero of the gradient in the
specification (section 5.6), the model and the RTL (a second sum with
2^17 - 1 added, selected by the sum's sign, so the loop stays at 16 cycles),
with the case `quiet` in the run `loop,drift,quiet` and the step sweep over
eight signal levels; the truncation toward zero of Delta and of the
energy step in the specification (section 5.6), the model and the RTL
(rtl/pimc_truncate.sv finds Delta's carry from the operands' trailing zeros,
and the saturating add takes it as its carry in, so the loop stays at 16
cycles and the receive latency at 12), the case `drift` with its +3 dB bound
in the run `loop,drift`, the step sweep of the model and its failing floor
copy, the merge of release 1.1's RTL, model and bench patches into the tree,
the floorplan check that measures the starting utilization against 52% and
reads its pending row, the hand-off script that writes the timing views in
functional mode with a check that fails on any scan arc (seen to fail on
release 1.1's slow view) and with the clock port driven ideally, with a stop
on constraints that drive `clk` by a cell (seen by `make
handoff-drive-bad`), and the corrections of wording in the specification
and the integration notes. Its layout R29 is signed off (SIGNOFF PASS pimc,
29 passed) with setup at SS closed by the ECO's swap rounds, sizing on the
routed block and useful skew, hold at FF by the hold stage with the fast
corner alone, and the sign-off's two layout findings of the first run (a V1
corner spacing and three registers' clock slew) mended by the listed
layout-mend stage, whose list is checked against the database. views/1.2
holds R29's views, and the release run passed. Closed for releases 1.0
and 1.1, as before: their sign-off and release (R21c, R23), the rebuild of
1.0 from an empty build folder (R22) and 1.1's ECO resumed on it (R25), and
every own check with its failing demonstration.

Open:
- The clean `make signoff` from an empty build folder has not run for
  release 1.2: R29 ran from synthesis in a build folder that held R28's
  products, and its mend stage ran in a later session on the same folder
  (runs/release_1_2.rst, section 5).
- The flow closes setup at SS to a few ps at most (R29: +1.7 ps) and hold
  at FF inside the block by a few ps (R29: +4.5 ps), so the block has little
  margin for a flat chip-level analysis, which can read hold a few ps worse
  than the block alone.
- The layout-mend stage works from a list made for R29's database (R29's
  record, section 9); a new layout needs its own list, and the stage stops
  on an entry that does not match. The sign-off's DRC deck runs on 75 of
  the die's 374 windows, so a V1 of the router beside a cell's own V1 may
  stand in a window that it does not draw. The flow looks for neither such
  vias nor clock leaves that run round a macro before the sign-off.
- The clock pins of the 16 ingress clock gates see 65 to 140 ps of slew
  at TT on the trunk nets that feed them; the sign-off's slew item, which
  counts register clock pins, passes at 50.3 ps (R29's record, section 8).
- Synthesis leaves the fanout of the step exponent register
  (`u_gradient.exponent_q`, 288 loads a bit) as a chain of five buffers,
  which no flow stage rebuilds. In R29 its path into the scatter's
  saturating add failed by 13.1 ps after the ECO's swap rounds and was
  closed by the ECO's sizing alone (R29's record, section 6).
- Releases 1.0 and 1.1 deliver timing views whose arcs count the clock
  port's driving cell, since `set_drive 0` does not replace a driving cell
  in OpenSTA (integration notes, section 2).
- The starting utilization is 55.5% for release 1.2's netlist and 54.7% for
  that of releases 1.0 and 1.1, against 52%: the core is sized from run
  R08's netlist and held for the pin, macro and bump plan (pending row
  start_utilization, specification section 11). The floorplan check ends
  FLOORPLAN OPEN on that row.
- Setup at SS holds by 0.1 ps (the prepare engine's `square_q[31]`) in release 1.1 and 0.2 ps in 1.0.
- Releases 1.0 and 1.1 deliver timing views written with the flow's
  constraints, which carry setup and hold arcs on `scan_en` and arcs on
  `scan_in` (integration notes, section 2.1). A chip-level analysis that
  loads them must hold `scan_en` and `scan_mode` at 0 itself.
- The budget SDC of the hand-off propagates the clock instead of
  treating it as ideal, because OpenSTA takes the views' clock tree path
  off every arc for an ideal clock; no budget SDC is written for scan
  shift (integration notes, section 2.1).
- The cases hold a path's alarm high once it saturates, so in seven of
  the runs a cause of release 1.0 on that path is no longer seen at the
  port; the run `saturate` checks those causes on clean paths (R23 record,
  section 7).
- The spline's product logic stays outside the slice column (review
  finding S1); it no longer fails setup.
- The scan-enable tree is a chain of 22 buffers, 1,985 ps at SS in release
  1.0 (review finding F2, integration notes, section 8). Release 1.2 keeps
  the flow that builds it.
- One mutant survives the bench, the W0 numerator bit, which `make
  mutant-weights` shows equal over all 65,536 envelopes. Release 1.0's
  bench, as released, also left `history_clear[0]` stuck at 0, which is not
  equivalent (tb/README.rst, section 7; R26).
- The reset synchronizer samples `rst_n` on the clock in both directions, so
  the block resets only with the clock running (review finding R16 of
  doc/design_review.rst).

## RTL freeze

The RTL is frozen from this commit on. A change needs a reason from a
report, a review finding or a failing test, and the commit that makes it
names that reason. Coverage runs in CI with the bench and the mutants. Three
changes have been made since the freeze, each bit-exact on the bench: the
smaller products of commit 3f41a67 (size report of run R06), the later FIR
tap products and the error-product copies of commit b658b41 (netlist slack,
run R13), and the carry-save gradient sum of commit 391abdc (placed worst
path of run R14). Release 1.2 changes the function three times: it takes release
1.1's saturation alarm from eco/rtl.patch (commit 79a1a8d), Delta and the
energy step truncate toward zero (commits 79a1a8d to f6b07a8, failing case
`drift` and the step sweep), with the carry of Delta in its own unit since
commit a762937 (synthesized slack of the gradient's registers), and the
gradient truncates toward zero (commit d8a6929, failing case `quiet` and
the step sweep's signal levels).

## Using the repository

The project needs these tools on the machine: `signoff` (the sign-off
command, 1.6 or later), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 and `jq`.

The test command is:

    make ci

It checks the committed cases against the model, runs `signoff run
signoff/pimc.toml --only lock,design,bench,coverage,mutants`, the bench
against a replaying stand-in that must fail on corrupted outputs, the
four-state reset check and its failing copy, the floorplan check on a bad
input, the exhaustive check of the surviving mutant and its failing copy,
the view check on release 1.1's slow view, which must fail,
the flow through global placement with `signoff run --early`, and the
floorplan and slice checks on that placement, the floorplan check ending
FLOORPLAN OPEN on its pending row.

`make signoff` builds the tree from a clean checkout to GDS, writes the
hand-off views, and runs `signoff run signoff/pimc.toml` beside the
project's own checks on the final database (slice placement, scan shift
and its broken-chain copy, the bench on the final netlist and on a broken
copy, four-state reset, insertion delay and skew, SLVT share and
utilization, floorplan and pin sides with the chain trace and the
stale-row copy, loop latency, the model's step sweep with its floor
copy, and the hand-off's stop on constraints that drive `clk` by a cell). Every stage has a key of its inputs' checksums, so a run that stops
resumes at the first stage whose key changed or whose product is missing.
It takes hours and runs outside CI. The ECO scripts of release 1.1 (eco/)
run with `make signoff` at commit `c69818d`, which builds releases 1.0 and
1.1 and runs signoff/pimc_eco.toml.

Other targets:

| Target                                                                                         | Does                                                                                                                                                                                                                                                                                                                                                                                                                                 |
|------------------------------------------------------------------------------------------------|--------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------|
| `make cases`                                                                                   | regenerates tests/cases from the model                                                                                                                                                                                                                                                                                                                                                                                               |
| `make synth`                                                                                   | ORFS synthesis (TAPS = 2)                                                                                                                                                                                                                                                                                                                                                                                                            |
| `make place`                                                                                   | scan swap, floorplan, power grid, global and detailed placement, with the FIR taps and samples fixed beside the FIR blocks (`FIR_OPERANDS=0` leaves them free)                                                                                                                                                                                                                                                                       |
| `make stitch`, `cts`, `grt`, `route`, `eco`, `eco-clock`, `final`, `gds`                       | the stages after placement, each saving a database (`eco-hold` and `eco-mend` between `eco-clock` and `final`) |
| `make eco`                                                                                     | extraction of the routed block in its own session, then SLVT swaps of the cells and the capturing register of the five worst paths into each failing endpoint (no wire moves), in sessions of six rounds, until a round finds nothing to swap or two in a row gain nothing; then resizing of the failing paths (`ECO_SIZE=1`, on in the chain), useful skew for failing registers whose launched paths keep 55 ps (a BUFx2 delay buffer, at most 330 ps of insertion at SS), and hold repair below 0 ps, all routed in one incremental route of the changed nets |
| `make eco-clock`                                                                               | extraction of the ECO database; a useful-skew delay buffer whose register still fails setup takes the next slower flavor of the same outline, kept only if setup gains and hold and the clock cap hold; then SLVT swap rounds of the ECO on that extraction |
| `make eco-hold`                                                                                | hold at FF with the fast corner alone, as the sign-off times it: cells on the worst hold paths under 3 ps take the next slower flavor; then setup at SS with both corners must stay at 0 or above |
| `make eco-mend`                                                                                | the listed layout mends on the routed block (flow/eco_mend.tcl): registers moved to another clock leaf and nets routed again under a blockage, each entry checked against the database first; then extraction, hold at FF and the setup check as in `eco-hold` |
| `make handoff`                                                                                 | GDS, LEF abstract, routed netlist, SPEF and Liberty for each corner (one corner a session, in functional mode), the clock latency table, and the two constraint sets (block SDC per mode, budget SDC per corner), checked to read no other file, and the views checked to carry no scan arc; `HANDOFF_DB`, `HANDOFF_SPEF`, `HANDOFF_GDS` and `HANDOFF_DIR` take another database                                                     |
| `make handoff-sdc-bad`                                                                         | the constraint check on a copy that sources the sign-off helper (fails)                                                                                                                                                                                                                                                                                                                                                              |
| `make handoff-views-bad`                                                                       | the view check on release 1.1's slow view, written with scan arcs (fails)                                                                                                                                                                                                                                                                                                                                                            |
| `make handoff-drive-bad`                                                                       | the hand-off on functional constraints that drive `clk` by a cell (stops before it writes a view) |
| `make release-views`                                                                           | copies the abstract, the three Liberty models and the latency table of a hand-off to `VIEWS_DIR` (views/1.2)                                                                                                                                                                                                                                                                                                                         |
| `make readback`                                                                                | the Liberty views with the budget SDC, and the routed netlist with its SPEF and the block SDC, one corner a session                                                                                                                                                                                                                                                                                                                  |
| `make eco-tree`, `eco-synth`                                                                   | release 1.1's patched copy under build/eco/tree, and its synthesis with release 1.0's settings                                                                                                                                                                                                                                                                                                                                       |
| `make eco-cones`, `eco-place`, `eco-stitch`, `eco-route`, `eco-timing`, `eco-final`, `eco-gds` | release 1.1's ECO stages on 1.0's final database, each saving a database under build/eco                                                                                                                                                                                                                                                                                                                                             |
| `make eco-handoff`, `eco-checks`, `eco-paths`, `eco-pictures`                                  | release 1.1's hand-off, its own checks, the slack beside the change in both releases, and the pictures of the new cells                                                                                                                                                                                                                                                                                                              |
| `make slices-check`                                                                            | slice placement check on a placed database                                                                                                                                                                                                                                                                                                                                                                                           |
| `make slices-check-bad`                                                                        | the same check on a copy with two bits swapped (fails)                                                                                                                                                                                                                                                                                                                                                                               |
| `make scan-shift`, `make scan-shift-bad`                                                       | shift through all sixteen chains, and through a broken copy (fails)                                                                                                                                                                                                                                                                                                                                                                  |
| `make check-clock`, `make check-clock-bad`                                                     | insertion delay and skew at SS, TT and FF, and on a database without a tree (fails)                                                                                                                                                                                                                                                                                                                                                  |
| `make check-cells`, `make check-cells-bad`                                                     | SLVT share and utilization, and against a 20% limit (fails)                                                                                                                                                                                                                                                                                                                                                                          |
| `make check-floorplan-stale`                                                                   | the floorplan check on a copy trimmed to 52% against the pending row, which is then stale (fails)                                                                                                                                                                                                                                                                                                                                    |
| `make step-sweep`, `make step-sweep-floor`                                                     | the model's residual over receive power at every k, and with floors in place of the truncation toward zero (fails)                                                                                                                                                                                                                                                                                                                   |
| `make netlist-bench`, `make netlist-bench-bad`                                                 | the bench's twelve runs on                                         the final netlist written by scan-shift, and on a copy with a broken residual flop (fails)                                                                                                                                                                                                                                                                         |
| `make xcheck`, `make xcheck-fault`                                                             | four-state reset check, and on a broken copy (fails)                                                                                                                                                                                                                                                                                                                                                                                 |
| `make mutant-weights`, `make mutant-weights-bad`                                               | the W0-numerator survivor of the mutant draw against `pimc_weights` over every envelope (equal), and the same mutation on bit 14 (differs)                                                                                                                                                                                                                                                                                           |
| `make bench-selftest`                                                                          | the bench on a replaying stand-in, clean and corrupted                                                                                                                                                                                                                                                                                                                                                                               |
| `make picture`                                                                                 | the floorplan picture of the final database                                                                                                                                                                                                                                                                                                                                                                                          |

Documents: doc/specification.rst (the plan of the block), doc/interface.rst,
doc/design_review.rst, doc/integration.rst, tb/README.rst and runs/.
