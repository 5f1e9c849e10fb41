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

The picture shows the routed block of run R04: the delay lines along the
north edge, the four banks in the centre with the sliced registers in the
column between them, receive pins west and residual pins east.

## Status

The block is **not signed off**. The RTL is frozen (see below). The layout
figures come from run R04, built by the stages of commit `b91c360` from the RTL of commit
`3d56a60`. The RTL changes made after that run (the review cases R12 to R16
in doc/design_review.rst) have passed the bench, coverage and mutants, but
have not been through layout yet. Bench figures are from the commit that
carries this README.

| Target (specification)                      | Goal              | Measured                                   | Run            |
|---------------------------------------------|-------------------|--------------------------------------------|----------------|
| Workload residual rate, lowest path         | >= 245.5 Msps     | 245.76 Msps                                | bench workload |
| Dropped samples in the workload             | 0                 | 0                                          | bench workload |
| Receive-to-residual latency                 | <= 18 cycles      | 12 cycles                                  | bench workload |
| Residuals bit-exact to the model            | all               | all, 11 of 11 runs                         | bench          |
| Line and branch coverage                    | >= 90%            | 100% and 100%                              | bench coverage |
| Mutants caught, all / control               | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20                      | bench mutants  |
| Synthesized cells                           | <= 150,000        | 119,393                                    | R03, R04 size  |
| Placed cells                                | about 50,000      | 132,328 (open)                             | R04            |
| Placed setup WNS at SS, ideal clocks        | >= -44 ps         | -233.8 ps (open)                           | R03            |
| Setup slack at SS, extracted, func          | >= 0              | -345.4 ps, 2,373 endpoints (open)          | R04 slack      |
| Setup slack at TT, func                     | >= 0              | -17.0 ps, 2 endpoints (open)               | R04 slack      |
| Hold slack at FF, func and shift            | >= 0              | -4.3 ps, 24 endpoints (open)               | R04 slack      |
| Slew, capacitance, fanout                   | within limits     | 81 pins over slew at SS (open)             | R04 electrical |
| Clock insertion delay at SS, every sink     | <= 350 ps         | 276.4 to 447.3 ps, mean 311.6 (open)       | R04 check-clock |
| Clock-pin slew at TT                        | <= 60 ps          | 78.9 ps, 224 pins (open)                   | R04 clocks     |
| Port registers from the mean clock arrival  | <= 44.5 ps        | 63.5 ps, 80 of 526 (open)                  | R04 clocks     |
| Workload power at SS                        | --                | 123.4 mW                                   | R04 power      |
| SLVT share                                  | <= 28% of cells   | 19.0%                                      | R04 check-cells |
| Utilization, start and final                | 52% at start      | 52.0% at floorplan, 55.9% routed           | R04            |
| Sliced flops within 1.5 um of their slot    | all, in bit order | 976 of 976, 0.000 um worst, routed         | R04            |
| Static IR drop per rail at SS               | <= 3%             | VDD 8.17%, VSS 6.88% at bank 2 (open)      | R04 ir         |
| Detailed-route violations                   | 0                 | 0                                          | R04            |
| DRC and LVS of the GDS                      | clean             | clean                                      | R04 drc, lvs   |
| Equivalence, RTL match, crossings           | pass              | pass                                       | R04 logic      |
| Gate-level bench, synthesized and final     | pass              | 22 of 22                                   | R04 gatesim    |
| Scan shift through all 16 chains            | pass              | pass, 921 or 922 flops a chain             | R04 scan-shift |
| No control output unknown after reset       | none              | none (Icarus)                              | make xcheck    |

The full sign-off of R04 was run as four `signoff run --only` runs, one for
the timing group, one for layout, one for logic and one for function, decks
and project, which together cover every check. Of the 34 checks, 22 passed, 5 had nothing
to judge (antenna, frozen, rebuilt, levels, faults) and 7 failed: slack,
electrical, clocks, ir, sdc, record and structure. Structure passed in a
run of its own on the same database once the unread `scan_mode` input was
listed. runs/r04_first_full_pass.rst gives each figure, and signoff/pending
lists every miss.

Closed: the specification, interface, review table (R1 to R16) and
integration notes; the reference model and its eleven cases; the full RTL at
TAPS = 2, frozen; the testbench, coverage and mutants; the constraints of
both modes; the flow from synthesis to GDS with scan stitching, the clock
trunk and routing; the slice, scan shift, four-state, clock and cell checks,
each with its failing demonstration.

Open (each stands in signoff/pending with its figure):
- Setup timing misses at SS by 345 ps after extraction, with 2,373 failing
  endpoints (R04), and by 234 ps at placement against the -44 ps target
  (R03). The worst stages are the FIR tap products behind the four-path
  history select, the gradient's e times x products and the 12 x 8 spline
  products, which the next RTL round splits as runs/r03 describes.
- The block is 2.6 times its planned size: 119,393 synthesized and 132,328
  placed cells against about 50,000, of which 10,623 are hold buffers on the
  scan shift paths and ports.
- The clock insertion delay reaches 447.3 ps at SS against 350 ps (R04),
  from seven leaf levels below the trunk and long taps to distant gates.
- The static IR drop reaches 8.17% on VDD and 6.88% on VSS at bank 2 with
  the assumed 40 um bump array (R04), against 3%. The grid over the bank
  cluster needs denser straps or more bumps.
- Hold misses by 4.3 ps at FF on 24 endpoints, and 81 pins exceed the slew
  limit, the worst on the reset synchronizer's tied inputs, which the frozen
  RTL replaces.
- The frozen RTL (review fixes R12 to R16) has not been through layout, and
  `make signoff` has not yet been run end to end from a clean checkout. R04
  ran its stages one at a time.
- The floorplan check did not finish on the routed database (R04).
- Two mutants survive with no output effect that a test can show; tb/README.rst
  gives the analysis of each.

## RTL freeze

The RTL is frozen from this commit on. A change needs a reason from a
report, a review finding or a failing test, and the commit that makes it
names that reason. Coverage runs in CI with the bench and the mutants.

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
floorplan and slice checks. It takes about 25 minutes on 8 threads.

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
