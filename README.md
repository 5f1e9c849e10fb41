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

The picture shows the floorplan of run R18 (217.0 x 162.0 um): the four
delay-line SRAMs along the north edge, the four banks in the centre with
the sliced registers in the column between them, receive pins west,
residual pins east, and clock, reset, scan and status pins south. It is
drawn by `make picture` (flow/picture.tcl) from the final database.

## Status

The block is **not signed off**, and release 1.0 has not been made. The
layout figures come from run R18, built from commit `25cccd1` (RTL of
commit `391abdc`): R17's synthesis, placement and scan stitching, then
`make cts grt THREADS=4`, `make gds THREADS=8` and `make signoff
THREADS=8`, which built the hand-off views, ran the whole `signoff run
signoff/pimc.toml --record` and every own check. runs/r18_port_skew_views.rst
gives each figure with the tool's lines, and the trials that decided the
clock tree and the ECO. Bench figures are from the commit that carries this
README.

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
| Setup slack at SS, extracted, func          | >= 0              | -28.9 ps, 29 of 27,893 endpoints (open)    | R18 slack      |
| Setup slack at TT and FF, func              | >= 0              | +135.5 ps and +192.6 ps                    | R18 slack      |
| Setup slack in shift mode                   | >= 0              | +469.1 ps at SS, `scan_en` timed           | R18 slack      |
| Hold slack at FF, func and shift            | >= 0              | +0.7 ps                                    | R18 slack      |
| Slew, capacitance, fanout                   | within limits     | met, worst slew 0.295 ns of 0.32           | R18 electrical |
| Clock insertion delay at SS, every sink     | <= 350 ps         | 207.3 to 320.2 ps, flop skew 108.4 ps      | R18 check-clock |
| Clock-pin slew                              | <= 60 ps          | 43.6 ps                                    | R18 clocks     |
| Port registers from the mean clock arrival  | <= 44.45 ps       | 28.3 ps at SS, none over                   | R18 clocks     |
| Workload power at SS                        | --                | 121.1 mW                                   | R18 power      |
| Static IR drop per rail at SS               | <= 3%             | VDD 2.64%, VSS 2.34%                       | R18 ir         |
| Die area                                    | <= 35,200 um2     | 35,158.2 um2                               | R18 goals      |
| SLVT share                                  | <= 28% of cells   | 24.0%                                      | R18 check-cells |
| Utilization, start and final                | 52% at start      | 54.7% at floorplan, 55.8% placed           | R17            |
| Sliced flops within 1.5 um of their slot    | all, in bit order | all, after the ECO                         | R18 slices     |
| Detailed-route violations                   | 0                 | 0                                          | R18            |
| DRC, LVS and routing of the ECO's GDS       | clean             | clean                                      | R18 drc, lvs, routing |
| Equivalence to the synthesized netlist      | pass              | pass, 13,609 of 13,609 registers           | R18 equiv      |
| RTL match of the final netlist              | pass              | fail: 1,528 registers unpaired (tool row)  | R18 rtl        |
| Bench on the final netlist (stand-in)       | 11 of 11 tests    | 11 of 11, bit-exact to the model           | R18 netlist-bench |
| Gate-level bench, synthesized and final     | pass              | 22 of 22                                   | R18 gatesim    |
| Committed views equal to the built ones     | all               | 5 of 5                                     | R18 rebuilt    |
| Scan shift through all 16 chains            | pass              | pass, 850 or 851 flops a chain             | R18 scan-shift |
| No control output unknown after reset       | none              | none (Icarus)                              | make xcheck    |

The size of the block is shown beside the plan in the following table
(specification, section 10.2).

| Cells                     | Plan estimate | Corrected plan | Measured             |
|---------------------------|---------------|----------------|----------------------|
| Synthesized               | --            | 105,417        | 105,425 (R17)        |
| Placed, before the tree   | about 50,000  | about 108,000  | 108,008 (R17)        |
| Routed                    | --            | about 120,000  | 120,043 (R18)        |

### Exit criteria

| Criterion (requirements)                                         | State (run R18)                                              |
|------------------------------------------------------------------|--------------------------------------------------------------|
| The full sign-off run passes                                     | not met: SIGNOFF FAIL, 27 passed; rtl failed, slack open      |
| ... together with the slice-placement check                      | met: SLICES PASS after the ECO                               |
| ... and the loop-latency test                                    | met                                                          |
| The four-path workload fills every occupied slot, none dropped   | met: 245.76 Msps on every path, 0 dropped                    |
| The residuals match the model bit for bit                        | met: 14 of 14 bench runs, and gatesim 22 of 22               |
| Release bars (`signoff run --release`)                           | not met: SIGNOFF FAIL, 28 passed; failed rtl and slack        |

The sign-off of R18 ended SIGNOFF FAIL with 27 checks passed and 5 with
nothing to judge: slack is open on the pending list, and rtl failed. The
rtl check left 1,528 registers of the RTL without a partner and reported
824 next states as different through them, again when run alone on the
same database, while equiv in the same run proved the final netlist equal
to the synthesized one register by register, and R17's rtl check had
passed on a netlist proved equal to that same synthesized netlist. The
item now stands in signoff/pending with a reason that starts with
'tool:'. The own check `make netlist-bench` stands in for it: it runs the
bench's eleven tests on R18's final netlist, and all eleven are bit-exact
to the model; on a copy with one residual flip-flop broken it fails. It is
a simulation of the bench's cases, not a proof. The release run on the same
database and commit (`signoff run signoff/pimc.toml --release`) ended
SIGNOFF FAIL with 28 passed, held by setup and rtl, so release 1.0 is not
made. Every own check of `make signoff` passed, and each failing
demonstration failed as it must.

Closed: the specification, interface, review tables (R1 to R16 and the
layout findings S1 to V1) and integration notes; the reference model and
its cases; the full RTL at TAPS = 2, frozen; the testbench, coverage and
mutants; the constraints of both modes, with the scan enable timed in
shift; the flow from synthesis to GDS with the ECO in the chain, rebuilt by
`make signoff` from a clean checkout (R17; R18 rebuilt it from the clock
tree on); placed setup within -44 ps; slew; the static drop within 3%; the
port skew (R18); DRC, LVS and routing of the ECO's GDS; the planned size
in the specification; the hand-off views, with the abstract, the three
timing models and the clock latency table committed under views/ and held
to the build by the rebuilt check, read back at the top (R18); the slice,
scan, four-state, clock, cell, floorplan and loop-latency checks, each
with its failing demonstration.

Open (the first two stand in signoff/pending):
- Setup misses at SS by 28.9 ps on 29 endpoints after extraction (R18):
  from the FIR direct product register into the FIR tap sum, and into the
  FIR product registers, whose slots in the slice column leave about
  19 fF of wire after their last gate. The ECO's SLVT swaps level off
  there. Sizing and buffering with the incremental router gained 6.6 ps on
  R17's database, but its detailed route took up the whole block at
  41.8 GB and was stopped; it stays off in the chain (`ECO_SIZE=1`). The
  spline's product logic still lies 60 to 65 um from its slices (R17,
  section 4).
- The rtl check fails on its register pairing (tool row above); the bench
  on the final netlist stands in, which is a simulation, not a proof.
- Hold at FF holds by only 0.7 ps inside the block (R18), on a two-cell
  path whose capture clock comes 49 ps after its launch clock.
- The scan-enable tree is a chain of 24 buffers, 2,127 ps at SS
  (integration notes, section 8).
- Release 1.0 is not made: the release run fails on setup and rtl.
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
