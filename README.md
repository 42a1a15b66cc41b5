# Lacombra-MRF: muon momentum refinement engine

The engine refines track candidates for one quadrant of a Level-1 track trigger. It bins each event's stubs into
six stub banks, predicts phi and z for each candidate at every tracker layer, keeps the best stub per layer, and
refits phi0 and curvature in two refit passes, the second of which drops the worst outlier. It accepts one
candidate every two cycles and returns every result 29 cycles after its input beat. The block is flat, in ASAP7,
clocked at 891 ps (1.122 GHz), with nine SRAM macros.

![Placed block](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). The records of the runs are in [runs/](runs/).

**Status: not signed off.** The design is at the trial-netlist stage. The RTL, the reference model and the
testbench are complete, and the flow runs through placement. The clock tree, scan stitching, routing, GDS and a
full sign-off run have not been made, so every layout target below is open.

## Targets

| Target | Required | Measured | Commit, run |
|---|---|---|---|
| Candidate interval | 2 cycles | 2.0 cycles | `b99069a`, `signoff --only bench`, run workload |
| Latency, every candidate | constant, at most 29 cycles for two passes (38 for three) | 29 cycles in all 12 runs | `b99069a`, same run |
| Refit passes | 2 to 4, nearest 50,000 placed cells | 2 | `156c708`, runs/r03_pass_count.rst |
| Coverage, lines and branches | 90% | 99.7%, 98.5% | `2c574b1`, `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | `2c574b1`, `signoff --only mutants` |
| Setup at SS, 891 ps, placed | WNS 0 (trial aim: -45 ps) | -24 ps, TNS -0.11 ns; hold at FF -14 ps with ideal clocks and no hold repair | `562b0c1`, run r12 |
| Hold at FF | WNS 0 | not measured after a clock tree | open |
| SLVT share | at most 28% | 13.0% placed | `562b0c1`, run r12 |
| Utilization at the floorplan | 54% | 53.9% (57.8% placed) | `336b04b`, run r10 |
| Outline aspect ratio | 1.5 | 1.500 (die 214.65 x 143.10 um) | `336b04b`, run r10 |
| Stage balance | every stage within 20% of the period of the slowest | 3 of 38 stages under the floor | `336b04b`, run r10 |
| Datapath registers above 32 sinks | none, clones listed | 215 cloned at placement, list in runs/ (run r12: 196 into 354 copies) | `336b04b`, run r10 |
| Placed cells | about 50,000 | 82,464 | `562b0c1`, run r12 |
| Static IR drop | 3% per rail | not run | open |
| DRC, LVS, antennas | clean | not run | open |

## Tools

The project needs the installed `signoff` command, which is its sign-off (only `SIGNOFF PASS` counts), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with pytest, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

    make ci

`.ci/run` installs pytest and runs it. It runs the model's tests, checks that the committed vectors equal the
generator's output, runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through global
placement, `signoff run --early` on the placed database, and the floorplan and scan check, which is also shown
failing on a database with a macro turned the wrong way. The flow part took 11 minutes from a fresh clone at commit `92b5eff`, and the checks on the RTL about 8 more.

## Building

`make place` runs synthesis, the floorplan, global placement, register cloning, repair and detailed placement
into `build/mrf_engine/`, saving a database after each stage. `make stage-report` writes the worst path of every
pipeline stage, and `make vt-share` the SLVT share. A stage is rebuilt when the content of its inputs changes.
