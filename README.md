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

The picture shows the floorplan of run R21c (217.0 x 162.0 um): the four
delay-line SRAMs along the north edge, the four banks in the centre with
the sliced registers in the column between them, receive pins west,
residual pins east, and clock, reset, scan and status pins south. It is
drawn by `make picture` (flow/picture.tcl) from the final database.
Release 1.1 keeps this floorplan and adds 152 cells beside the residual
stage and in the configuration unit (runs/eco_1_1_layout.png, `make
eco-pictures`).

## Status

Release 1.1 adds one alarm cause to release 1.0: a residual that
saturates raises its path's `stat_alarm` bit one cycle after its
`res_valid` (doc/specification.rst, section 7.3). It is an ECO on release
1.0's final database (run R23, runs/r23_eco_1_1.rst): the RTL, model and
bench changes are patches in eco/ that make applies to a copy of the
frozen tree, and eco/eco.mk copies the changed registers' cones into 1.0's
database, places the new cells in free sites with every other cell
locked, puts the new flops on the chains and the clock tree, and routes
the changed nets with every other net held. Its sign-off configuration is
signoff/pimc_eco.toml, with the locked limits, a [frozen] table against
1.0's final database and the ECO's own targets.

Run R23 ran the ECO's stages on release 1.0's final database, and
`signoff run signoff/pimc_eco.toml -j 8 --record`, the sign-off command
of `make signoff`, ended SIGNOFF PASS pimc_eco, 30 passed (not applicable: antenna, levels, faults, record) on the ECO's database, with the
[frozen] check and the ECO's targets met: 152 cells added (at most 200), 40 removed, 6 resized, none moved, 540 nets rerouted (at most 1,200). Every own check
of `make signoff` passed on that database (`make eco-checks`: slices, scan
shift through all sixteen chains and its broken copy, the twelve patched
bench runs on the final netlist and its broken copy, four-state reset of
the patched RTL, insertion delay at SS, TT and FF, SLVT share, floorplan
and pin sides, loop latency). The hand-off of 1.1 is in build/eco/handoff,
with an abstract identical to 1.0's, and its timing models and latency
table are committed under views/1.1. The release run on the same
database, `signoff run signoff/pimc_eco.toml --release`, then ended
SIGNOFF PASS pimc_eco, 31 passed, with the record check 18 of 18
(runs/release_1_1.rst): release 1.1 is released from R23's database.
The figures of 1.1 come from R23 with the
flow, patches and configuration of commit `9824013`, which this README's
commit carries unchanged but for the picture script (eco/picture.tcl) and
the hold rounds that commit `03d2ee0` added to the model and bench patches
(run R26 below); the views of views/1.1 and the `pimc_eco` rows of
runs/signoff.csv are R23's, and R25 wrote them again unchanged.

`make signoff` of this repository has run in two halves. Run R25
(runs/r25_resumed_signoff.rst) resumed it after release 1.0's GDS in a
clean clone whose build folder holds R22's build from empty, and rebuilt
every ECO product equal to R23's, both releases' views equal to the
committed ones, and ended SIGNOFF PASS pimc_eco, 30 passed, with every own
check passing, in 2 h 19 min. Run R24 (runs/r24_clean_signoff.rst) runs
the whole chain from an empty build folder. It rebuilt every stage of
release 1.0 equal to R22's in 5 h 47 min and the ECO's cone copy equal to
R23's, and was stopped in the ECO's placement. It resumes there by its
stage keys (see Open).

After the release run, release 1.1's bench gained hold rounds in its run
`load`, which catch the control mutant that survived both benches (run
R26, runs/r26_load_hold.rst): the mutant check gives 29 of 30 and 20 of
20 on the patched copy, and the gate-level bench and the own netlist bench
pass with it on R23's netlists.

Release 1.0 is R21c's database, signed off and released
(runs/release_1_0.rst, SIGNOFF PASS pimc, 30 passed, on commit `e2aeaeb`)
and rebuilt bit for bit from an empty build folder by run R22
(runs/r22_clean_rebuild.rst). `make signoff-1.0` keeps its sign-off
runnable, and its views are under views/1.0. The table gives release
1.1's figures from the ECO's sign-off and release 1.0's beside them.

| Target (specification)                      | Goal                | Release 1.1 (R23)        | Release 1.0 (R21c)                    |
|---------------------------------------------|---------------------|--------------------------|---------------------------------------|
| Workload residual rate, lowest path         | >= 245.5 Msps       | 245.76 Msps              | 245.76 Msps                           |
| Dropped samples in the workload             | 0                   | 0                        | 0                                     |
| Receive-to-residual latency                 | <= 18 cycles        | 12 cycles                | 12 cycles                             |
| Residuals and alarms bit-exact to the model | all                 | all, 15 of 15 (12 runs)  | all, 14 of 14 runs                    |
| Line and branch coverage                    | >= 90%              | 100% and 100%            | 100% and 100%                         |
| Mutants caught, all / control               | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20, R26 | 29 of 30 / 19 of 20                   |
| Setup slack at SS, extracted, func          | >= 0                | +0.1 ps (met)            | +0.2 ps                               |
| Setup slack at TT and FF, func              | >= 0                | +130.1 and +192.3 ps     | +130.3 ps and +195.0 ps               |
| Setup slack in shift mode                   | >= 0                | +466.7 ps at SS          | +466.7 ps at SS                       |
| Hold slack at FF, func and shift            | >= 0                | +8.5 ps                  | +8.5 ps                               |
| Slew, capacitance, fanout                   | within limits       | met, worst slew 0.317 ns | met                                   |
| Clock insertion delay at SS, every sink     | <= 350 ps           | 218.8 to 322.8 ps        | 218.8 to 322.7 ps                     |
| Port registers from the mean clock arrival  | <= 44.45 ps         | 26.0 / 22.0 / 22.6 ps    | 25.9 / 21.9 / 22.6 ps at SS / TT / FF |
| Workload power at SS                        | --                  | 121.3 mW                 | 121.2 mW                              |
| Static IR drop per rail at SS               | <= 3%               | VDD 2.28%, VSS 2.33%     | VDD 2.28%, VSS 2.33%                  |
| Die area                                    | <= 35,200 um2       | 35,158.2 um2 (same)      | 35,158.2 um2                          |
| SLVT share                                  | <= 28% of cells     | 23.1%                    | 23.0%                                 |
| Sliced flops within 1.5 um of their slot    | all, in bit order   | all                      | all                                   |
| DRC, LVS and routing of the GDS             | clean               | clean                    | clean                                 |
| Equivalence to the synthesized netlist      | pass                | pass, 13,613 registers   | pass, 13,609 registers                |
| Bench on the final netlist (own check)      | all tests           | 12 of 12                 | 11 of 11                              |
| Gate-level bench, synthesized and final     | pass                | 24 of 24                 | 22 of 22                              |
| Committed views equal to the built ones     | all                 | 6 of 6                   | 5 of 5                                |
| Scan shift through all 16 chains            | pass                | pass, 851 or 850 a chain | pass                                  |
| No control output unknown after reset       | none                | none (Icarus)            | none (Icarus)                         |
| ECO: cells added                            | <= 200              | 152                      | --                                    |
| ECO: start cells moved, not resized         | 0                   | 0 (6 resized)            | --                                    |
| ECO: nets rerouted                          | <= 1,200            | 540                      | --                                    |
| ECO: [frozen] kept items                    | unchanged           | pass, 7 of 7             | --                                    |

The size of the block is shown beside the plan in the following table
(specification, section 10.2).

| Cells                   | Plan estimate | Corrected plan | Measured                      |
|-------------------------|---------------|----------------|-------------------------------|
| Synthesized             | --            | 105,417        | 105,425 (R17)                 |
| Placed, before the tree | about 50,000  | about 108,000  | 108,008 (R17)                 |
| Routed                  | --            | about 120,000  | 120,717 (R21c), 120,829 (R23) |

### Exit criteria

| Criterion (requirements)                                       | Release 1.1 (R23)               | Release 1.0 (R21c)                         |
|----------------------------------------------------------------|---------------------------------|--------------------------------------------|
| The full sign-off run passes                                   | met: SIGNOFF PASS, 30 passed    | met: SIGNOFF PASS, 29 passed               |
| ... together with the slice-placement check                    | met                             | met                                        |
| ... and the loop-latency test                                  | met                             | met                                        |
| The four-path workload fills every occupied slot, none dropped | met: 245.76 Msps, 0 dropped     | met: 245.76 Msps on every path, 0 dropped  |
| The residuals match the model bit for bit                      | met: 15 of 15, gatesim 24 of 24 | met: 14 of 14 bench runs, gatesim 22 of 22 |
| Release bars (`signoff run --release`)                         | met: SIGNOFF PASS, 31 passed    | met: SIGNOFF PASS, 30 passed               |

Closed for release 1.1: its release run (runs/release_1_1.rst); the specification of the new cause with its
meeting rules at the ports (sections 4.6 and 7.3, interface tables), the
review rows C1 to C3 and F1 to F8 (doc/design_review.rst, section 3), the
RTL, model and bench patches in eco/ with the bench run `saturate`
(twelve runs), coverage and mutants on the patched copy, the ECO's stages
from the patched synthesis to the GDS, each saving a database, its
sign-off configuration with the [frozen] table and the ECO's targets,
the hand-off of both releases into folders of their own with
self-contained constraints in two sets (review finding F1), the views of
1.1 under views/1.1 with an abstract identical to 1.0's, and `make ci`
with the patched bench, the patched synthesis and the cone copy (13
passed, 20 minutes in a clean clone with an empty HOME at commit
`9824013`). Closed for release 1.0, as before: its sign-off and release
(R21c), its rebuild from an empty build folder (R22), and every own check
with its failing demonstration.

Open:
- The clean `make signoff` of release 1.1 from one empty build folder
  (R24) has not finished, so 1.1 is released but not yet signed off by the
  rule of the requirements. It takes about 8 h 31 min on this machine, more
  than a session. Its second half has run on R22's build (R25, SIGNOFF
  PASS), and R24 has rebuilt release 1.0 and resumes at the ECO's
  placement.
  The full sign-off with the bench of R26 is part of that run.
- Setup at SS holds by 0.1 ps (the prepare engine's `square_q[31]`) in release 1.1 and 0.2 ps in 1.0.
- The first place of a new cell is the mean of every pin of the nets that
  it taps, which put four buffers of the saturation compare 55 to 65 um
  from the compare (R23 record, section 5).
- The budget SDC of the hand-off propagates the clock instead of
  treating it as ideal, because OpenSTA takes the views' clock tree path
  off every arc for an ideal clock; no budget SDC is written for scan
  shift (integration notes, section 2.1).
- The patched cases hold a path's alarm high once it saturates, so in
  seven of the existing runs a later 1.0 cause on that path is no longer
  seen at the port; the run `saturate` checks those causes on clean paths
  (R23 record, section 7).
- The spline's product logic stays outside the slice column (review
  finding S1); it no longer fails setup.
- The scan-enable tree is a chain of 22 buffers, 1,985 ps at SS (review
  finding F2, integration notes, section 8), left for the next
  implementation because rebuilding it would move 1.0's cells.
- One mutant survives on release 1.1's bench, the W0 numerator bit, which
  `make mutant-weights` shows equal over all 65,536 envelopes. Release
  1.0's bench, frozen as released, also leaves `history_clear[0]` stuck at
  0, which is not equivalent: it removes path 0's load hold, and no case
  of 1.0 loads path 0 after disabling it (tb/README.rst, section 7; R26).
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
path of run R14).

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
input, the exhaustive check of the first surviving mutant and its failing
copy, the flow through global placement with `signoff run --early` and the
floorplan and slice checks. Beside these it builds release 1.1's patched
copy (`make eco-tree`), runs `signoff run signoff/pimc_eco.toml --only
lock,design,bench,coverage,mutants` on it and synthesizes the patched RTL,
and then copies the ECO's cones between the two synthesized netlists
within the 200-cell target (`make eco-cones-check`, with a failing copy).

`make signoff` rebuilds release 1.0 from a clean checkout to GDS, with the
patched synthesis running beside it, then runs release 1.1's ECO stages on
1.0's final database to their own GDS, builds the hand-off views of both
releases, runs `signoff run signoff/pimc_eco.toml` beside the project's own
checks on the ECO's final database (slice placement, scan shift and its
broken-chain copy, the patched bench on the final netlist and on a broken
copy, four-state reset of the patched RTL, insertion delay and skew, SLVT
share and utilization, floorplan and pin sides, loop latency). Every stage
has a key of its inputs' checksums, so a run that stops resumes at the
first stage whose key changed or whose product is missing. `make
signoff-1.0` runs release 1.0's own sign-off (signoff/pimc.toml) and own
checks. Both take hours and run outside CI.

Other targets:

| Target                                                                                         | Does                                                                                                                                                                                                                                                                                                                                                                                                                                 |
|------------------------------------------------------------------------------------------------|--------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------|
| `make cases`                                                                                   | regenerates tests/cases from the model                                                                                                                                                                                                                                                                                                                                                                                               |
| `make synth`                                                                                   | ORFS synthesis (TAPS = 2)                                                                                                                                                                                                                                                                                                                                                                                                            |
| `make place`                                                                                   | scan swap, floorplan, power grid, global and detailed placement, with the FIR taps and samples fixed beside the FIR blocks (`FIR_OPERANDS=0` leaves them free)                                                                                                                                                                                                                                                                       |
| `make stitch`, `cts`, `grt`, `route`, `eco`, `eco-clock`, `final`, `gds`                       | the stages after placement, each saving a database                                                                                                                                                                                                                                                                                                                                                                                   |
| `make eco`                                                                                     | extraction of the routed block in its own session, then SLVT swaps of the cells and the capturing register of the five worst paths into each failing endpoint (no wire moves), in sessions of six rounds, until a round finds nothing to swap or two in a row gain nothing; then hold repair with a reroute of the changed nets only below 0 ps; `ECO_SIZE=1` adds sizing and buffering with an incremental route (off in the chain) |
| `make eco-clock`                                                                               | a useful-skew delay buffer whose register still fails setup after the ECO takes the next slower flavor of the same outline, kept only if setup gains and hold and the clock cap hold                                                                                                                                                                                                                                                 |
| `make handoff`                                                                                 | GDS, LEF abstract, routed netlist, SPEF and Liberty for each corner (one corner a session), the clock latency table, and the two constraint sets (block SDC per mode, budget SDC per corner), checked to read no other file; `HANDOFF_DB`, `HANDOFF_SPEF`, `HANDOFF_GDS` and `HANDOFF_DIR` take another release                                                                                                                      |
| `make handoff-sdc-bad`                                                                         | the constraint check on a copy that sources the sign-off helper (fails)                                                                                                                                                                                                                                                                                                                                                              |
| `make release-views`                                                                           | copies the abstract, the three Liberty models and the latency table of a hand-off to `VIEWS_DIR` (views/1.0 or views/1.1)                                                                                                                                                                                                                                                                                                            |
| `make readback`                                                                                | the Liberty views with the budget SDC, and the routed netlist with its SPEF and the block SDC, one corner a session                                                                                                                                                                                                                                                                                                                  |
| `make eco-tree`, `eco-synth`                                                                   | release 1.1's patched copy under build/eco/tree, and its synthesis with release 1.0's settings                                                                                                                                                                                                                                                                                                                                       |
| `make eco-cones`, `eco-place`, `eco-stitch`, `eco-route`, `eco-timing`, `eco-final`, `eco-gds` | release 1.1's ECO stages on 1.0's final database, each saving a database under build/eco                                                                                                                                                                                                                                                                                                                                             |
| `make eco-handoff`, `eco-checks`, `eco-paths`, `eco-pictures`                                  | release 1.1's hand-off, its own checks, the slack beside the change in both releases, and the pictures of the new cells                                                                                                                                                                                                                                                                                                              |
| `make signoff-1.0`                                                                             | release 1.0's sign-off and own checks                                                                                                                                                                                                                                                                                                                                                                                                |
| `make slices-check`                                                                            | slice placement check on a placed database                                                                                                                                                                                                                                                                                                                                                                                           |
| `make slices-check-bad`                                                                        | the same check on a copy with two bits swapped (fails)                                                                                                                                                                                                                                                                                                                                                                               |
| `make scan-shift`, `make scan-shift-bad`                                                       | shift through all sixteen chains, and through a broken copy (fails)                                                                                                                                                                                                                                                                                                                                                                  |
| `make check-clock`, `make check-clock-bad`                                                     | insertion delay and skew at SS, TT and FF, and on a database without a tree (fails)                                                                                                                                                                                                                                                                                                                                                  |
| `make check-cells`, `make check-cells-bad`                                                     | SLVT share and utilization, and against a 20% limit (fails)                                                                                                                                                                                                                                                                                                                                                                          |
| `make netlist-bench`, `make netlist-bench-bad`                                                 | the bench's tests (eleven, or twelve with release 1.1's bench) on the final netlist written by scan-shift, and on a copy with a broken residual flop (fails)                                                                                                                                                                                                                                                                         |
| `make xcheck`, `make xcheck-fault`                                                             | four-state reset check, and on a broken copy (fails)                                                                                                                                                                                                                                                                                                                                                                                 |
| `make mutant-weights`, `make mutant-weights-bad`                                               | the W0-numerator survivor of the mutant draw against `pimc_weights` over every envelope (equal), and the same mutation on bit 14 (differs)                                                                                                                                                                                                                                                                                           |
| `make bench-selftest`                                                                          | the bench on a replaying stand-in, clean and corrupted                                                                                                                                                                                                                                                                                                                                                                               |
| `make picture`                                                                                 | the floorplan picture of the final database                                                                                                                                                                                                                                                                                                                                                                                          |

Documents: doc/specification.rst (the plan of the block), doc/interface.rst,
doc/design_review.rst, doc/integration.rst, tb/README.rst and runs/.
