# Lacombra-MRF: muon momentum refinement engine

The engine refines track candidates for one quadrant of a Level-1 track trigger. It bins each event's stubs into
six stub banks, predicts phi and z for each candidate at every tracker layer, keeps the best stub per layer, and
refits phi0 and curvature in a fixed number of refit passes that drop the worst outlier. It accepts one candidate
every two cycles and returns every result after the same fixed latency. The block is flat, in ASAP7, clocked at
891 ps (1.122 GHz), with nine SRAM macros.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

**Status: not signed off.** The design is at the trial-netlist stage: RTL, reference model and testbench are
complete, and the flow runs through placement. Routing, GDS and the full sign-off run have not been made.

## Targets

| Target | Required | Measured | Commit, run |
|---|---|---|---|
| Candidate interval | 2 cycles | 2.0 cycles | see runs/ |
| Latency, every candidate | at most 38 cycles, constant | 38 cycles | see runs/ |

## Tools

The project needs the installed `signoff` command (its sign-off: only `SIGNOFF PASS` counts), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with pytest, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

    make ci

`.ci/run` installs pytest and runs it. It runs the model's tests, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed
database, and the floorplan and scan check.
