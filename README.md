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

![Routed layout](runs/layout.png)

The picture shows the routed block of run R16 (217.0 x 162.0 um): the
delay-line SRAMs along the north edge, the four banks in the centre with
the sliced registers in the column between them, receive pins west and
residual pins east.

## Status

The block is **not signed off**. The layout figures come from runs R15 and
R16. R15 rebuilt the block from a clean checkout with `make grt THREADS=4`
and `make signoff THREADS=8` from the stages of commit `a9ff129` and the RTL
of commit `391abdc`; R16 took R15's routed database through the final
stage, the GDS, the whole sign-off and every own check with `make signoff
THREADS=8` at commit `9825f27`, whose stages up to detailed route are those
of R15. runs/r15_carry_save_signoff.rst gives each figure with the tool's
lines. Bench figures are from the commit that carries this README.

| Target (specification)                      | Goal              | Measured                                   | Run            |
|---------------------------------------------|-------------------|--------------------------------------------|----------------|
| Workload residual rate, lowest path         | >= 245.5 Msps     | 245.76 Msps                                | bench workload |
| Dropped samples in the workload             | 0                 | 0                                          | bench workload |
| Receive-to-residual latency                 | <= 18 cycles      | 12 cycles                                  | bench workload |
| Residuals bit-exact to the model            | all               | all, 14 of 14 runs                         | bench          |
| Line and branch coverage                    | >= 90%            | 100% and 100%                              | bench coverage |
| Mutants caught, all / control               | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20                      | bench mutants  |
| Synthesized cells                           | <= 150,000        | 105,425                                    | R15            |
| Placed cells                                | about 50,000      | 107,829 placed, 119,888 routed (open)      | R15, R16       |
| Placed setup WNS at SS, ideal clocks        | >= -44 ps         | -34.4 ps, TNS -0.44 ns (met)               | R15 place      |
| Setup slack at SS, extracted, func          | >= 0              | -58.6 ps, 343 of 27,893 endpoints (open)   | R16 slack      |
| Setup slack at TT and FF, func              | >= 0              | +122.3 ps and +182.4 ps                    | R16 slack      |
| Setup slack in shift mode                   | >= 0              | +469.2 ps at SS                            | R16 slack      |
| Hold slack at FF, func and shift            | >= 0              | +5.3 ps                                    | R16 slack      |
| Slew, capacitance, fanout                   | within limits     | 53 pins over slew at SS (open)             | R16 electrical |
| Clock insertion delay at SS, every sink     | <= 350 ps         | 214.4 to 303.9 ps, flop skew 87.0 ps       | R16 check-clock |
| Clock-pin slew                              | <= 60 ps          | 40.7 ps                                    | R16 clocks     |
| Port registers from the mean clock arrival  | <= 44.5 ps        | 42.3 ps                                    | R16 clocks     |
| Workload power at SS                        | --                | 120.6 mW (49.5 mW macros)                  | R16 power      |
| SLVT share                                  | <= 28% of cells   | 22.1%                                      | R16 check-cells |
| Utilization, start and final                | 52% at start      | 54.7% at floorplan, 59.5% routed           | R15, R16       |
| Sliced flops within 1.5 um of their slot    | all, in bit order | all, routed                                | R16 slices     |
| Static IR drop per rail at SS               | <= 3%             | VDD 3.59%, VSS 3.55% at bank 1 (open)      | R16 ir         |
| Detailed-route violations                   | 0                 | 0                                          | R16            |
| DRC and LVS of the GDS                      | clean             | clean                                      | R16 drc, lvs   |
| Equivalence, RTL match, crossings           | pass              | pass                                       | R16 logic      |
| Gate-level bench, synthesized and final     | pass              | 22 of 22                                   | R16 gatesim    |
| Scan shift through all 16 chains            | pass              | pass, 850 or 851 flops a chain             | R16 scan-shift |
| No control output unknown after reset       | none              | none (Icarus)                              | make xcheck    |

The sign-off of R16 ended SIGNOFF FAIL with 24 checks passed and 6 with
nothing to judge. Slack, electrical and ir are open on the pending list.
Clocks failed only because the pending rows for clock-pin slew and port
skew had nothing left to cover; both rows are removed since. Every own check
of `make signoff` passed, each failing demonstration failed as it must, and
the floorplan check passed on the routed database, with 13,607 scan flops
on 16 chains. Run R15 built
the same routed block through the ECO stage as well: the ECO's reroute of
every signal net left 25,861 V1 enclosure markers and 17 missing wires in
the GDS, so the final stage now takes the routed database and `make eco`
stands alone (runs/r15_carry_save_signoff.rst, sections 4 and 5).

Closed: the specification, interface, review table (R1 to R16) and
integration notes; the reference model and its cases; the full RTL at
TAPS = 2, frozen; the testbench, coverage and mutants; the constraints of
both modes; the flow from synthesis to GDS, rebuilt by `make signoff` from a
clean checkout (R15); placed setup at SS within the -44 ps target (-34.4 ps,
R15); the slice, four-state, clock, cell and loop-latency checks, each with
its failing demonstration.

Open (each stands in signoff/pending with its figure):
- Setup misses at SS by 58.6 ps after extraction (R16), on the spline's
  bank products and the FIR conjugate tap products. The placed target of
  -44 ps is met (-34.4 ps, R15), and the loss after placement comes from the
  clock tree and the wires. Setup is repaired up to global route only: the
  repair on the routed database stopped with RSZ-0074, and without the
  incremental router it crashed (R15).
- The ECO stage's reroute breaks the layout rules (R15); the cause is not
  found.
- The block is twice its planned size: 105,425 synthesized cells against
  about 50,000 (R15). The specification's multiplier widths cost about
  65,000 cells in this flow (R06).
- The IR drop is 3.59% and 3.55% at bank 1, against 3% (R16).
- 53 pins exceed the slew limit at SS (R16).
- Hold at FF holds by 5.3 ps inside the block (R16), under the 6 ps that
  the flow keeps for flat timing at the top level.
- The hand-off views have not been written from R16's database.
- Two mutants survive with no output effect that a test can show; tb/README.rst
  gives the analysis of each.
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
| `make stitch`, `cts`, `grt`, `route`, `final`, `gds` | the stages after placement, each saving a database |
| `make eco`            | hold repair on the extracted routed block and a full reroute, outside the chain (its GDS failed the deck in R15) |
| `make handoff`        | GDS, LEF abstract, routed netlist, SDC, and SPEF and Liberty for each corner |
| `make slices-check`   | slice placement check on a placed database              |
| `make slices-check-bad` | the same check on a copy with two bits swapped (fails) |
| `make scan-shift`, `make scan-shift-bad` | shift through all sixteen chains, and through a broken copy (fails) |
| `make check-clock`, `make check-clock-bad` | insertion delay and skew at SS, TT and FF, and on a database without a tree (fails) |
| `make check-cells`, `make check-cells-bad` | SLVT share and utilization, and against a 20% limit (fails) |
| `make xcheck`, `make xcheck-fault` | four-state reset check, and on a broken copy (fails) |
| `make bench-selftest` | the bench on a replaying stand-in, clean and corrupted   |
| `make picture`        | the layout picture of the final database                 |

Documents: doc/specification.rst (the plan of the block), doc/interface.rst,
doc/design_review.rst, doc/integration.rst, tb/README.rst and runs/.
