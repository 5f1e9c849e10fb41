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

The picture shows the floorplan of run R17 (217.0 x 162.0 um): the four
delay-line SRAMs along the north edge, the four banks in the centre with
the sliced registers in the column between them, receive pins west,
residual pins east, and clock, reset, scan and status pins south. It is
drawn by `make picture` (flow/picture.tcl) from the final database.

## Status

The block is **not signed off**. The layout figures come from run R17, a
clean rebuild of the stages of commit `0a3c78c` (RTL of commit `391abdc`):
`make grt THREADS=4`, then `make route THREADS=8` and `make signoff
THREADS=8`, which ran the ECO, the final stage, the GDS, the whole
`signoff run signoff/pimc.toml --record` and every own check.
runs/r17_closure_round.rst gives each figure with the tool's lines, and the
trials that decided the stages. Bench figures are from the commit that
carries this README.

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
| Setup slack at SS, extracted, func          | >= 0              | -41.2 ps, 32 of 27,893 endpoints (open)    | R17 slack      |
| Setup slack at TT and FF, func              | >= 0              | +120.8 ps and +180.6 ps                    | R17 slack      |
| Setup slack in shift mode                   | >= 0              | +469.1 ps at SS, `scan_en` timed           | R17 slack      |
| Hold slack at FF, func and shift            | >= 0              | +5.8 ps                                    | R17 slack      |
| Slew, capacitance, fanout                   | within limits     | met                                        | R17 electrical |
| Clock insertion delay at SS, every sink     | <= 350 ps         | 211.7 to 337.1 ps, flop skew 120.7 ps      | R17 check-clock |
| Clock-pin slew                              | <= 60 ps          | 43.8 ps                                    | R17 clocks     |
| Port registers from the mean clock arrival  | <= 44.45 ps       | 63.3 ps at SS, 16 of 531 over (open)       | R17 clocks     |
| Workload power at SS                        | --                | 121.2 mW (49.5 mW macros)                  | R17 power      |
| Static IR drop per rail at SS               | <= 3%             | VDD 2.63%, VSS 2.36%                       | R17 ir         |
| Die area                                    | <= 35,200 um2     | 35,158.2 um2                               | R17 goals      |
| SLVT share                                  | <= 28% of cells   | 24.0%                                      | R17 check-cells |
| Utilization, start and final                | 52% at start      | 54.7% at floorplan, 55.8% placed           | R17            |
| Sliced flops within 1.5 um of their slot    | all, in bit order | all, after the ECO                         | R17 slices     |
| Detailed-route violations                   | 0                 | 0                                          | R17            |
| DRC, LVS and routing of the ECO's GDS       | clean             | clean                                      | R17 drc, lvs, routing |
| Equivalence, RTL match                      | pass              | pass                                       | R17 logic      |
| Gate-level bench, synthesized and final     | pass              | 22 of 22                                   | R17 gatesim    |
| Scan shift through all 16 chains            | pass              | pass, 850 or 851 flops a chain             | R17 scan-shift |
| No control output unknown after reset       | none              | none (Icarus)                              | make xcheck    |

The size of the block is shown beside the plan in the following table
(specification, section 10.2).

| Cells                     | Plan estimate | Corrected plan | Measured             |
|---------------------------|---------------|----------------|----------------------|
| Synthesized               | --            | 105,417        | 105,425 (R17)        |
| Placed, before the tree   | about 50,000  | about 108,000  | 108,008 (R17)        |
| Routed                    | --            | about 120,000  | 120,007 (R17)        |

The sign-off of R17 ended SIGNOFF FAIL with 22 checks passed and 6 with
nothing to judge. Slack is open on the pending list. Electrical and ir
failed only because their pending rows had nothing left to cover, and both
rows are removed. Clocks failed on the port skew, which now stands on the
pending list. Sdc and crossings failed on two missing configuration entries
for the scan enable in shift mode, both added after the run; `signoff run
--only sdc,crossings` on the same database then passed both (20 of 20 and
6 of 6). Every own check of
`make signoff` passed, and each failing demonstration failed as it must.

Closed: the specification, interface, review tables (R1 to R16 and the
layout findings S1 to V1) and integration notes; the reference model and
its cases; the full RTL at TAPS = 2, frozen; the testbench, coverage and
mutants; the constraints of both modes, with the scan enable timed in
shift; the flow from synthesis to GDS with the ECO in the chain, rebuilt by
`make signoff` from a clean checkout (R17); placed setup within -44 ps;
slew; the static drop within 3%; DRC, LVS and routing of the ECO's GDS; the
planned size in the specification; the slice, scan, four-state, clock,
cell, floorplan and loop-latency checks, each with its failing
demonstration.

Open (the first two stand in signoff/pending with their figures):
- Setup misses at SS by 41.2 ps on 32 endpoints after extraction (R17), on
  the FIR conjugate tap products. The ECO swaps cells to SLVT only; sizing
  on the routed database is not yet tried. The spline's product logic still
  lies 60 to 65 um from its slices (R17, section 4).
- Port registers reach 63.3 ps from the mean clock arrival against
  44.45 ps (R17). The clock gate taps moved beside the leaf buffers, which
  gained 28 ps of setup after the tree, also clock the ingress's gated port
  registers late, and the latest sink rose to 337.1 ps of 350 ps.
- The scan-enable tree is a chain of 24 buffers, 2,147 ps at SS
  (integration notes, section 8).
- Hold at FF holds by 5.8 ps inside the block (R17).
- The hand-off views were written from R17's database and read back at the
  top (runs/r17_handoff_readback.rst), but are not committed as released
  views under a `[[rebuilt]]` entry, and release 1.0 has not been made.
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
minutes on this machine.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
whole `signoff run signoff/pimc.toml`, and then the project's own checks
(slice placement, scan shift and its broken-chain copy, four-state reset,
insertion delay and skew, SLVT share and utilization, floorplan and pin
sides, loop latency). It takes several hours and runs outside CI.

Other targets:

| Target                | Does                                                     |
|-----------------------|----------------------------------------------------------|
| `make cases`          | regenerates tests/cases from the model                   |
| `make synth`          | ORFS synthesis (TAPS = 2)                                |
| `make place`          | scan swap, floorplan, power grid, global and detailed placement |
| `make stitch`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the stages after placement, each saving a database |
| `make eco`            | extraction of the routed block in its own session, then SLVT swaps on failing paths (no wire moves), and hold repair with a reroute of the changed nets only below 0 ps |
| `make handoff`        | GDS, LEF abstract, routed netlist, SDC, and SPEF and Liberty for each corner, one corner a session |
| `make readback`       | the hand-off views read back in a top netlist, one corner a session |
| `make slices-check`   | slice placement check on a placed database              |
| `make slices-check-bad` | the same check on a copy with two bits swapped (fails) |
| `make scan-shift`, `make scan-shift-bad` | shift through all sixteen chains, and through a broken copy (fails) |
| `make check-clock`, `make check-clock-bad` | insertion delay and skew at SS, TT and FF, and on a database without a tree (fails) |
| `make check-cells`, `make check-cells-bad` | SLVT share and utilization, and against a 20% limit (fails) |
| `make xcheck`, `make xcheck-fault` | four-state reset check, and on a broken copy (fails) |
| `make bench-selftest` | the bench on a replaying stand-in, clean and corrupted   |
| `make picture`        | the floorplan picture of the final database              |

Documents: doc/specification.rst (the plan of the block), doc/interface.rst,
doc/design_review.rst, doc/integration.rst, tb/README.rst and runs/.
