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

The picture shows the floorplan of run R19 (217.0 x 162.0 um): the four
delay-line SRAMs along the north edge, the four banks in the centre with
the sliced registers in the column between them, receive pins west,
residual pins east, and clock, reset, scan and status pins south. It is
drawn by `make picture` (flow/picture.tcl) from the final database.

## Status

The block is **not signed off**, and release 1.0 has not been made. The
layout figures come from run R19, built from commit `a43c3da` (RTL of
commit `391abdc`, sign-off configuration of commit `e52ccfb`): R17's
synthesis, placement and scan stitching, then the clock tree with a new
useful-skew step, `make grt THREADS=4`, `make gds THREADS=8` and `make
signoff THREADS=8`, which ran the whole `signoff run signoff/pimc.toml
--record` and every own check. runs/r19_useful_skew.rst gives each figure
with the tool's lines. The released views under views/ are R18's (commit
`25cccd1`, runs/r18_port_skew_views.rst), whose clocks passed. The flow
has changed since R19 (section 6 of its record: the useful-skew step no
longer clocks registers earlier, and caps its delays at the latest plain
register); that version is measured at the clock tree only. Bench figures
are from the commit that carries this README.

| Target (specification)                      | Goal              | Measured                                   | Run            |
|---------------------------------------------|-------------------|--------------------------------------------|----------------|
| Workload residual rate, lowest path         | >= 245.5 Msps     | 245.76 Msps                                | bench workload |
| Dropped samples in the workload             | 0                 | 0                                          | bench workload |
| Receive-to-residual latency                 | <= 18 cycles      | 12 cycles                                  | bench workload |
| Residuals bit-exact to the model            | all               | all, 14 of 14 runs                         | bench          |
| Line and branch coverage                    | >= 90%            | 100% and 100%                              | bench coverage |
| Mutants caught, all / control               | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20                      | bench mutants  |
| Synthesized cells                           | <= 150,000        | 105,425                                    | R17            |
| Placed setup WNS at SS, ideal clocks        | >= -44 ps         | -34.1 ps, TNS -0.40 ns (met)               | R17 place      |
| Setup slack at SS, extracted, func          | >= 0              | -15.1 ps, 19 of 27,893 endpoints (open)    | R19 slack      |
| Setup slack at TT and FF, func              | >= 0              | +132.0 ps and +188.7 ps                    | R19 slack      |
| Setup slack in shift mode                   | >= 0              | +469.1 ps at SS, `scan_en` timed           | R19 slack      |
| Hold slack at FF, func and shift            | >= 0              | +9.6 ps                                    | R19 slack      |
| Slew, capacitance, fanout                   | within limits     | met, worst slew 0.309 ns of 0.32           | R19 electrical |
| Clock insertion delay at SS, every sink     | <= 350 ps         | 190.9 to 364.3 ps, 245 sinks over (failed) | R19 check-clock |
| Clock-pin slew at TT                        | <= 60 ps          | 186.4 ps, 43 pins over (failed)            | R19 clocks     |
| Port registers from the mean clock arrival  | <= 44.45 ps       | 40.9 / 46.0 / 52.6 ps at SS / TT / FF, 64 over at TT and FF (failed) | R19 clocks |
| Workload power at SS                        | --                | 121.7 mW                                   | R19 power      |
| Static IR drop per rail at SS               | <= 3%             | VDD 2.67%, VSS 2.44%                       | R19 ir         |
| Die area                                    | <= 35,200 um2     | 35,158.2 um2                               | R19 goals      |
| SLVT share                                  | <= 28% of cells   | 21.8%                                      | R19 check-cells |
| Utilization, start and final                | 52% at start      | 54.7% at floorplan, 55.8% placed           | R17            |
| Sliced flops within 1.5 um of their slot    | all, in bit order | all, after the ECO                         | R19 slices     |
| Detailed-route violations                   | 0                 | 0                                          | R19            |
| DRC, LVS and routing of the ECO's GDS       | clean             | clean                                      | R19 drc, lvs, routing |
| Equivalence to the synthesized netlist      | pass              | pass, 13,609 of 13,609 registers           | R19 equiv      |
| RTL match of the final netlist              | pass              | pass, 11,898 of 13,943 next states proved, the rest by 64 random runs | R19 rtl |
| Bench on the final netlist (own check)      | 11 of 11 tests    | 11 of 11, bit-exact to the model           | R19 netlist-bench |
| Gate-level bench, synthesized and final     | pass              | 22 of 22                                   | R19 gatesim    |
| Committed views equal to the built ones     | all               | 1 of 5: views/ holds R18's (failed)        | R19 rebuilt    |
| Scan shift through all 16 chains            | pass              | pass, 850 or 851 flops a chain             | R19 scan-shift |
| No control output unknown after reset       | none              | none (Icarus)                              | make xcheck    |

The size of the block is shown beside the plan in the following table
(specification, section 10.2).

| Cells                     | Plan estimate | Corrected plan | Measured             |
|---------------------------|---------------|----------------|----------------------|
| Synthesized               | --            | 105,417        | 105,425 (R17)        |
| Placed, before the tree   | about 50,000  | about 108,000  | 108,008 (R17)        |
| Routed                    | --            | about 120,000  | 122,133 (R19)        |

### Exit criteria

| Criterion (requirements)                                         | State (run R19)                                              |
|------------------------------------------------------------------|--------------------------------------------------------------|
| The full sign-off run passes                                     | not met: SIGNOFF FAIL, 26 passed; clocks and rebuilt failed, slack open |
| ... together with the slice-placement check                      | met: SLICES PASS after the ECO                               |
| ... and the loop-latency test                                    | met                                                          |
| The four-path workload fills every occupied slot, none dropped   | met: 245.76 Msps on every path, 0 dropped                    |
| The residuals match the model bit for bit                        | met: 14 of 14 bench runs, and gatesim 22 of 22               |
| Release bars (`signoff run --release`)                           | not met: not run on R19, since its clocks fail; R18's release run failed on rtl and slack |

The sign-off of R19 ended SIGNOFF FAIL with 26 checks passed: slack is
open on the pending list (setup at SS, -15.1 ps against -28.9 ps in R18),
clocks failed, and rebuilt failed because views/ holds R18's views. The
useful-skew step of R19 moved 837 registers later on delay buffers and
177 earlier onto the nets that feed their leaf buffers. The later moves
carried setup through routing (extracted before the ECO: -36.1 ps on 67
endpoints, against -66.1 ps on 217 in R18) and left hold at +9.6 ps; the
earlier ones hung registers on long fifth-level clock nets, which gave
43 clock pins up to 186.4 ps of slew at TT, made the clock gates of port
registers on those nets late (port skew over the limit at TT and FF), and
slowed gated branches past the 350 ps insertion limit of the own clock
check (with delayed registers capped by a placement estimate). The step
now makes only the later move, capped at the latest register on a plain
leaf buffer: on R18's placement the tree stage then read -28.8 ps and
0.68 ns TNS, with the plain and gated registers arriving exactly as
without the step. That version has not been routed.

The rtl check passes since commit e52ccfb: synthesis flattens two
unpacked register arrays (the scatter's history and the loop's sample
delay line) into groups of other indices, which the check could not pair;
both are listed under [[retimed]] in signoff/pimc.toml, so what they feed
rests on the check's random runs (no difference in 64 runs of 20,000
cycles) and equiv proves the flops by name. The tool row is removed. Every
own check of `make signoff` passed except the clock check (and the
handoff, which runs it first); each failing demonstration failed as it
must.

Closed: the specification, interface, review tables (R1 to R16 and the
layout findings S1 to V1) and integration notes; the reference model and
its cases; the full RTL at TAPS = 2, frozen; the testbench, coverage and
mutants; the constraints of both modes, with the scan enable timed in
shift; the flow from synthesis to GDS with the ECO in the chain, rebuilt by
`make signoff` from a clean checkout (R17; R18 and R19 rebuilt it from the
clock tree on); placed setup within -44 ps; slew; the static drop within
3%; hold at FF (+9.6 ps, R19); the rtl check (R19); DRC, LVS and routing
of the ECO's GDS; the planned size in the specification; the hand-off
views of R18, with the abstract, the three timing models and the clock
latency table committed under views/ and read back at the top; the slice,
scan, four-state, cell, floorplan and loop-latency checks, each with its
failing demonstration.

Open (the first stands in signoff/pending):
- Setup misses at SS by 15.1 ps on 19 endpoints after extraction (R19):
  the gradient's scaling (`reciprocal_q` into `scaled_gradient_q`), the
  spline's bank products into the spline sums, and the FIR tap products.
  The ECO's SLVT swaps level off there. Sizing and buffering with the
  incremental router gained 6.6 ps on R17's database, but its detailed
  route took up the whole block at 41.8 GB and was stopped; it stays off
  in the chain (`ECO_SIZE=1`). The spline's product logic still lies 60
  to 65 um from its slices (R17, section 4).
- The clocks of R19 fail (clock-pin slew at TT, port skew at TT and FF,
  and the 350 ps insertion limit); the changed useful-skew step is
  measured at the tree only and must be routed and signed off.
- The released views are R18's; R19's are not released, and the rebuilt
  check fails against R19's build.
- The scan-enable tree is a chain of 24 buffers, 2,127 ps at SS
  (integration notes, section 8).
- Release 1.0 is not made.
- Two mutants survive with no output effect that a test can show;
  tb/README.rst gives the analysis of each.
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
input, the flow through global placement with `signoff run --early` and the
floorplan and slice checks. In a clean clone with an empty HOME it took 11
minutes on this machine (commit 25cccd1).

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
| `make place`          | scan swap, floorplan, power grid, global and detailed placement |
| `make stitch`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the stages after placement, each saving a database |
| `make eco`            | extraction of the routed block in its own session, then SLVT swaps on failing paths (no wire moves) until they level off, and hold repair with a reroute of the changed nets only below 0 ps; `ECO_SIZE=1` adds sizing and buffering with an incremental route (off in the chain) |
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
| `make bench-selftest` | the bench on a replaying stand-in, clean and corrupted   |
| `make picture`        | the floorplan picture of the final database              |

Documents: doc/specification.rst (the plan of the block), doc/interface.rst,
doc/design_review.rst, doc/integration.rst, tb/README.rst and runs/.
