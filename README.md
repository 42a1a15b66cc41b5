# Lacombra-MRF: muon momentum refinement engine

The engine refines track candidates for one quadrant of a Level-1 track trigger. It bins each event's stubs into
six stub banks, predicts phi and z for each candidate at every tracker layer, keeps the best stub per layer, and
refits phi0 and curvature in two refit passes, the second of which drops the worst outlier. It accepts one
candidate every two cycles and returns every result 29 cycles after its input beat. The block is flat, in ASAP7,
clocked at 891 ps (1.122 GHz), with nine SRAM macros.

![The block after the clock tree, run r13](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). The records of the runs are in [runs/](runs/).

**Status: not signed off.** The RTL is frozen at commit `fe01ab0`, with the outline fixed at 213.84 x 142.56 um.
The flow runs from the RTL through the clock tree, scan stitching, global routing, repair and fill (run r14).
Detailed routing, the final views, the GDS and a full `signoff run` have not been made yet: the stages for them
are written (`make route-detail`, `make final`, `make gds`, `make signoff`) but were not run in this round. The
open items, with their figures, are in [signoff/pending](signoff/pending) and in the table below.

## Targets

| Target | Required | Measured | Commit, run |
|---|---|---|---|
| Candidate interval | 2 cycles | 2.0 cycles | `abc33ff`, CI from a fresh clone (`signoff --only bench`), run workload |
| Latency, every candidate | constant, at most 29 cycles for two passes (38 for three) | 29 cycles in all 12 runs | `abc33ff`, same CI run |
| Refit passes | 2 to 4, nearest 50,000 placed cells | 2 | `156c708`, runs/r03_pass_count.rst |
| Coverage, lines and branches | 90% | 99.8%, 98.5% | `abc33ff`, CI from a fresh clone (`signoff --only coverage`) |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | `abc33ff`, same CI run |
| Setup at SS, 891 ps | WNS 0 | WNS -103.7 ps, TNS -1.65 ns (global-route estimate); extracted timing not run | `26ccaa8`, run r14 |
| Hold at FF | WNS 0 | +9.7 ps (global-route estimate, 12 ps repair margin) | `26ccaa8`, run r14 |
| Clock tree (plan) | 300 ps insertion, 30 ps skew at SS | 485 ps mean, 111 ps skew | `e811524`, run r13 |
| Port registers from the mean clock arrival | within 30 ps (plan), 5% of the period at sign-off | 58 ps at SS, 41 ps at TT, 36 ps at FF | `e811524`, run r13 |
| SLVT share | at most 28% | 12.7% | `26ccaa8`, run r14 |
| Utilization at the floorplan | 54% | 53.7% (63.2% of the core in cells and macros after repair) | `fe01ab0`; `26ccaa8`, run r14 |
| Outline aspect ratio | 1.5 | 1.500 (die 213.84 x 142.56 um) | `fe01ab0` |
| Stage balance | every stage within 20% of the period of the slowest | 2 of 38 stages under the floor (link_decode 806.7 ps, out_format 772.6 ps, floor 806.9 ps), propagated clocks, placement estimate | `e811524`, run r13 |
| Datapath registers above 32 sinks | none, clones listed | none after cloning (209 registers cloned into 322 copies, list in runs/r13_clock_tree.clones.csv); the check on the routed netlist is written (`make final`) but not run | `e811524`, run r13 |
| Placed cells | about 50,000 | 98,798 (96,313 after the clock tree, of which 15,698 hold buffers) | `26ccaa8`, run r14 |
| Static IR drop | 3% per rail | not run; the bump map is in signoff/mrf_engine.sources.toml | open |
| Global route overflow | none | 0 on M2 to M7 | `26ccaa8`, run r14 |
| Routing, antennas, DRC, LVS | clean | not run | open |
| Scan chains | 16, shifted through | 16 chains of 850 and 851 flops shift with their listed lengths, and no SRAM enable is active in any shift cycle, on the netlist of the clock tree stage | `e811524`, run r13, `make scan-shift` |

## Tools

The project needs the installed `signoff` command, which is its sign-off (only `SIGNOFF PASS` counts), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with pytest, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

    make ci

`.ci/run` installs pytest and runs it. It runs the model's tests, checks that the committed vectors equal the
generator's output, runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through global
placement, `signoff run --early` on the placed database, the floorplan and scan check (also shown failing on a
database with a macro turned the wrong way), and checks that the committed bump map matches the floorplan. It
passed from a fresh clone with an empty HOME at commit `abc33ff` in 14 minutes, while a layout run shared the
machine, and again at commit `97838dc`.

## Building

`make gds` runs the whole flow into `build/mrf_engine/`, saving a database after each stage: synthesis, the
floorplan with its power grid, global placement, register cloning, repair and detailed placement (`make place`),
the clock tree with scan stitching and timing repair (`make clock`), global routing with repair and fill (`make
route-global`), detailed routing (`make route-detail`), and the final database, DEF, netlist, SDC and SPEF (`make
final`) with the GDS. A stage is rebuilt when the content of its inputs changes. Link `build/` to a folder of its
own first if the checkout should stay small.

`make signoff` builds the GDS, runs `signoff run` in full into `build/signoff/full`, and then the project's own
checks on the routed block: the stage-balance report from routed timing, the clock tree report at SS, TT and FF,
the SLVT share, the floorplan and scan-chain check, the scan shift simulation through every chain, the four-state
reset simulation, and the bump-map check. The clock report, the SLVT share, the floorplan check, the shift
simulation and the reset simulation each have a twin target ending in `-broken` that runs them on a damaged copy,
where they must fail. The stage report has no such target; it was seen failing on registers that matched no
stage, and the bump-map check on a map left from an older floorplan. `make signoff` runs outside CI; its stages
through global routing took 95 minutes in this session's runs (r13 and r14); detailed routing and the sign-off
run have not been timed yet.
