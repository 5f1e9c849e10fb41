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

## Status

The block is **signed off** in run R21c and **released as 1.0**:
`signoff run signoff/pimc.toml --record` ended SIGNOFF PASS, every own
check of `make signoff` passed, signoff/pending is empty, and the release
run `signoff run signoff/pimc.toml --release` on the same database ended
SIGNOFF PASS pimc, 30 passed (runs/release_1_0.rst). The release run
judged commit `e2aeaeb`. The commits after it change documents, add the
exhaustive check of a surviving mutant (`make mutant-weights`, in `make
ci`) and a database dump and a GDS comparison for comparing runs
(scripts/dump_db.tcl, scripts/gds_compare.py), and
leave the RTL, the constraints, every stage's inputs and views/
unchanged. Run R22 (runs/r22_clean_rebuild.rst), `make signoff
THREADS=8` from an empty build folder at commit `e2aeaeb`, rebuilt every
stage, the ECO and the clock stage included, bit for bit equal to R21's
and R21c's (global route's database equal in cells, nets and guides, the
GDS and SPEF but for their time stamps), and its sign-off command ended
SIGNOFF PASS, 29 passed; every own check passed on its final database. The layout
figures come from run R21c, built with the flow of commit `88c51aa` (RTL
of commit `391abdc`). Run R21 rebuilt the block from an empty build folder (commit `f5144c2`) and signed off OPEN at -9.5 ps on
one endpoint. R21c went on from R21's routed database with two changes,
each judged on that last path: the ECO swaps each failing path's
capturing register too (commit `4af53cc`, -1.6 ps), and a stage after it
gives a useful-skew delay buffer whose register still fails the next
slower flavor (commit `88c51aa`, +0.2 ps). Its ECO, final stage, GDS and
views ran in a second folder with the Makefile's commands and thread
counts and were copied into the build folder with the stage keys written
as make writes them; the sign-off command and the own checks of `make
signoff` ran there. The sign-off's rebuilt check compared views/ while it
still held R21's views, which it found equal to R21c's build; `make
release-views` then copied R21c's own, and rebuilt alone passed on them.
runs/r21_clean_chain.rst gives each figure with the tool's lines. The
released views under views/ are R21c's. The release run of 1.0 read the
same figures as R21c's sign-off on the same database (its record, section
2), so the table names R21c's checks. Bench figures are from the commit
that carries this README.

| Target (specification)                     | Goal                | Measured                                                              | Run                    |
|--------------------------------------------|---------------------|-----------------------------------------------------------------------|------------------------|
| Workload residual rate, lowest path        | >= 245.5 Msps       | 245.76 Msps                                                           | bench workload         |
| Dropped samples in the workload            | 0                   | 0                                                                     | bench workload         |
| Receive-to-residual latency                | <= 18 cycles        | 12 cycles                                                             | bench workload         |
| Residuals bit-exact to the model           | all                 | all, 14 of 14 runs                                                    | bench                  |
| Line and branch coverage                   | >= 90%              | 100% and 100%                                                         | bench coverage         |
| Mutants caught, all / control              | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20                                                   | bench mutants          |
| Synthesized cells                          | <= 150,000          | 105,425                                                               | R21                    |
| Placed setup WNS at SS, ideal clocks       | >= -44 ps           | -13.2 ps, TNS -0.07 ns (met)                                          | R21 place              |
| Setup slack at SS, extracted, func         | >= 0                | +0.2 ps, 0 of 27,893 endpoints (met)                                  | R21c slack             |
| Setup slack at TT and FF, func             | >= 0                | +130.3 ps and +195.0 ps                                               | R21c slack             |
| Setup slack in shift mode                  | >= 0                | +466.7 ps at SS, `scan_en` timed                                      | R21c slack             |
| Hold slack at FF, func and shift           | >= 0                | +8.5 ps                                                               | R21c slack             |
| Slew, capacitance, fanout                  | within limits       | met, worst slew 0.316 ns of 0.32                                      | R21c electrical        |
| Clock insertion delay at SS, every sink    | <= 350 ps           | 218.8 to 322.7 ps (met)                                               | R21c check-clock       |
| Clock-pin slew at TT                       | <= 60 ps            | 55.5 ps (met)                                                         | R21c clocks            |
| Port registers from the mean clock arrival | <= 44.45 ps         | 25.9 / 21.9 / 22.6 ps at SS / TT / FF (met)                           | R21c clocks            |
| Workload power at SS                       | --                  | 121.2 mW                                                              | R21c power             |
| Static IR drop per rail at SS              | <= 3%               | VDD 2.28%, VSS 2.33%                                                  | R21c ir                |
| Die area                                   | <= 35,200 um2       | 35,158.2 um2                                                          | R21c goals             |
| SLVT share                                 | <= 28% of cells     | 23.0%                                                                 | R21c check-cells       |
| Utilization, start and final               | 52% at start        | 54.7% at floorplan, 55.8% placed                                      | R17                    |
| Sliced flops within 1.5 um of their slot   | all, in bit order   | all, after the ECO                                                    | R21c slices            |
| Detailed-route violations                  | 0                   | 0                                                                     | R21                    |
| DRC, LVS and routing of the ECO's GDS      | clean               | clean                                                                 | R21c drc, lvs, routing |
| Equivalence to the synthesized netlist     | pass                | pass, 13,609 of 13,609 registers                                      | R21c equiv             |
| RTL match of the final netlist             | pass                | pass, 11,902 of 13,943 next states proved, the rest by 64 random runs | R21c rtl               |
| Bench on the final netlist (own check)     | 11 of 11 tests      | 11 of 11, bit-exact to the model                                      | R21c netlist-bench     |
| Gate-level bench, synthesized and final    | pass                | 22 of 22                                                              | R21c gatesim           |
| Committed views equal to the built ones    | all                 | 5 of 5                                                                | R21c rebuilt           |
| Scan shift through all 16 chains           | pass                | pass, 850 or 851 flops a chain                                        | R21c scan-shift        |
| No control output unknown after reset      | none                | none (Icarus)                                                         | make xcheck            |

The size of the block is shown beside the plan in the following table
(specification, section 10.2).

| Cells                     | Plan estimate | Corrected plan | Measured             |
|---------------------------|---------------|----------------|----------------------|
| Synthesized               | --            | 105,417        | 105,425 (R17)        |
| Placed, before the tree   | about 50,000  | about 108,000  | 108,008 (R17)        |
| Routed                    | --            | about 120,000  | 120,717 (R21c)       |

### Exit criteria

| Criterion (requirements)                                         | State (run R21c)                                             |
|------------------------------------------------------------------|--------------------------------------------------------------|
| The full sign-off run passes                                     | met: SIGNOFF PASS, 29 passed                                 |
| ... together with the slice-placement check                      | met: SLICES PASS after the ECO                               |
| ... and the loop-latency test                                    | met                                                          |
| The four-path workload fills every occupied slot, none dropped   | met: 245.76 Msps on every path, 0 dropped                    |
| The residuals match the model bit for bit                        | met: 14 of 14 bench runs, and gatesim 22 of 22               |
| Release bars (`signoff run --release`)                           | met: SIGNOFF PASS, 30 passed (release 1.0, on R21c)          |

R21c's sign-off passed every check of the command and every own check,
with setup at SS met by 0.2 ps on the FIR's `scaled_q[320]`. The margin
is thin: the FIR's product and scaling paths sit within a few
picoseconds of 0 at SS, so any change to the layout needs the whole
sign-off again. The first sign-off of R21 (`make signoff`, SIGNOFF OPEN)
missed setup at SS by 9.5 ps on one endpoint and passed everything else,
the own checks included.

Closed: the rebuild of the whole chain from an empty build folder in one
`make signoff` (R22, SIGNOFF PASS); the specification, interface, review tables (R1 to R16 and the
layout findings S1 to V1) and integration notes; the reference model and
its cases; the full RTL at TAPS = 2, frozen; the testbench, coverage and
mutants; the constraints of both modes, with the scan enable timed in
shift; the flow from synthesis to GDS with the ECO and the clock stage in
the chain, each stage on a pinned thread count; placed setup within
-44 ps; setup at SS, TT and FF and in shift, hold at FF, slew, the clocks
(insertion, clock-pin slew and port skew), the static drop within 3%, the
rtl and equivalence checks, DRC, LVS and routing (R21c); the planned size
in the specification; the hand-off views of R21c, with the abstract, the
three timing models and the clock latency table committed under views/
and read back at the top; release 1.0, whose release run passed on
R21c's database (runs/release_1_0.rst); the slice, scan, four-state,
cell, floorplan, loop-latency and mutant-weights checks, each with its
failing demonstration.

Open:
- Setup at SS holds by 0.2 ps. Global route without gate cloning in its
  first setup repair ended 0.5 ps better than R21 at the stage's end
  (-26.6 against -27.1 ps, runs/r21_clean_chain.rst, section 7), too
  little for a new chain, so no change at global route is pending.
- The spline's product logic stays outside the slice column (review
  finding S1); it no longer fails setup.
- The scan-enable tree is a chain of 22 buffers, 1,985 ps at SS (R21,
  integration notes, section 8).
- Two mutants survive with no output effect that a test can show;
  tb/README.rst gives the analysis of each. The first is checked equal
  over all 65,536 envelopes by `make mutant-weights`; the second rests on
  reasoning alone.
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
floorplan and slice checks. In a clean clone with an empty HOME `.ci/run`
took 20 minutes on this machine (commit `4d6a559`).

`make signoff` rebuilds the block from a clean checkout to GDS, builds the
hand-off views, runs the whole `signoff run signoff/pimc.toml` (whose
rebuilt check compares the committed views/ with the built ones), and then the project's own checks
(slice placement, scan shift and its broken-chain copy, the bench on the
final netlist and on a broken copy, four-state reset,
insertion delay and skew, SLVT share and utilization, floorplan and pin
sides, loop latency). It takes several hours and runs outside CI.

Other targets:

| Target                | Does                                                     |
|-----------------------|----------------------------------------------------------|
| `make cases`          | regenerates tests/cases from the model                   |
| `make synth`          | ORFS synthesis (TAPS = 2)                                |
| `make place`          | scan swap, floorplan, power grid, global and detailed placement, with the FIR taps and samples fixed beside the FIR blocks (`FIR_OPERANDS=0` leaves them free) |
| `make stitch`, `cts`, `grt`, `route`, `eco`, `eco-clock`, `final`, `gds` | the stages after placement, each saving a database |
| `make eco`            | extraction of the routed block in its own session, then SLVT swaps of the cells and the capturing register of the five worst paths into each failing endpoint (no wire moves), in sessions of six rounds, until a round finds nothing to swap or two in a row gain nothing; then hold repair with a reroute of the changed nets only below 0 ps; `ECO_SIZE=1` adds sizing and buffering with an incremental route (off in the chain) |
| `make eco-clock`      | a useful-skew delay buffer whose register still fails setup after the ECO takes the next slower flavor of the same outline, kept only if setup gains and hold and the clock cap hold |
| `make handoff`        | GDS, LEF abstract, routed netlist, SDC, SPEF and Liberty for each corner (one corner a session), and the clock latency table |
| `make release-views`  | copies the abstract, the three Liberty models and the latency table of the last hand-off to views/ |
| `make readback`       | the hand-off views read back in a top netlist, one corner a session |
| `make slices-check`   | slice placement check on a placed database              |
| `make slices-check-bad` | the same check on a copy with two bits swapped (fails) |
| `make scan-shift`, `make scan-shift-bad` | shift through all sixteen chains, and through a broken copy (fails) |
| `make check-clock`, `make check-clock-bad` | insertion delay and skew at SS, TT and FF, and on a database without a tree (fails) |
| `make check-cells`, `make check-cells-bad` | SLVT share and utilization, and against a 20% limit (fails) |
| `make netlist-bench`, `make netlist-bench-bad` | the bench's eleven tests on the final netlist written by scan-shift, and on a copy with a broken residual flop (fails) |
| `make xcheck`, `make xcheck-fault` | four-state reset check, and on a broken copy (fails) |
| `make mutant-weights`, `make mutant-weights-bad` | the W0-numerator survivor of the mutant draw against `pimc_weights` over every envelope (equal), and the same mutation on bit 14 (differs) |
| `make bench-selftest` | the bench on a replaying stand-in, clean and corrupted   |
| `make picture`        | the floorplan picture of the final database              |

Documents: doc/specification.rst (the plan of the block), doc/interface.rst,
doc/design_review.rst, doc/integration.rst, tb/README.rst and runs/.
