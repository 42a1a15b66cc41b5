# Lacombra-MRF: muon momentum refinement engine

The engine refines track candidates for one quadrant of a Level-1 track trigger. It bins each event's stubs into
six stub banks, predicts phi and z for each candidate at every tracker layer, keeps the best stub per layer, and
refits phi0 and curvature in two refit passes, the second of which drops the worst outlier. It accepts one
candidate every two cycles and returns every result 29 cycles after its input beat. The block is flat, in ASAP7,
clocked at 891 ps (1.122 GHz), with nine SRAM macros.

![The routed and filled block, run r15](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). The records of the runs are in [runs/](runs/).

**Status: not signed off.** The RTL is frozen at commit `fe01ab0`, with the outline fixed at 213.84 x 142.56 um.
`make gds` builds the routed and filled GDS of the full design (run r15, commit `037f541`), but the layout is not
clean: the detailed router, stopped after four passes, left 7,778 markers, 6,127 of them shorts on M3, all under
the M9 straps' via stacks (see [runs/r15_layout.rst](runs/r15_layout.rst)). A full `signoff run` was made on it
in both modes: SIGNOFF FAIL, with 21 checks passed and rtl, routing, drc, lvs, slack, clocks and electrical
failing. Commit `249e442` then changed the scan stitching (each chain now ends on a flop clocked near the
mean), so a rebuild from a later commit reruns every stage and will not repeat run r15's figures exactly. The
open items, with their figures, are in [signoff/pending](signoff/pending) and in the table below.

## Targets

| Target | Required | Measured | Commit, run |
|---|---|---|---|
| Candidate interval | 2 cycles | 2 cycles | `037f541`, run r15 (sign-off `bench`, run workload) |
| Latency, every candidate | constant, at most 29 cycles for two passes (38 for three) | 29 cycles, no spread | `037f541`, run r15 (sign-off `bench`) |
| Refit passes | 2 to 4, nearest 50,000 placed cells | 2 | `156c708`, runs/r03_pass_count.rst |
| Coverage, lines and branches | 90% | 99.8%, 98.5% | `037f541`, run r15 (sign-off `coverage`); also in CI |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | `037f541`, run r15 (sign-off `mutants`); also in CI |
| Setup at SS, 891 ps | WNS 0 | sign-off on the extracted layout: WNS -20.4 ps, 75 endpoints, TNS -0.549 ns (func); -5.7 ps at global routing | `037f541`, run r15 |
| Hold at FF | WNS 0 | sign-off on the extracted layout: met in both modes at every corner; +10.4 ps at global routing (12 ps repair margin) | `037f541`, run r15 |
| Clock tree (plan) | 300 ps insertion, 30 ps skew at SS | 460.5 ps mean, 120.2 ps skew (extracted) | `037f541`, run r15, `make clock-report` |
| Port registers from the mean clock arrival | within 30 ps (plan), 5% of the period at sign-off (44.6 ps) | sign-off `clocks`: 53.5 ps at SS, 56.2 ps at TT and FF, 9 of 1,235 port registers over at SS; own report 48.3 ps at SS | `037f541`, run r15 |
| SLVT share | at most 28% | 12.4% of 97,548 logic cells (`make vt-share` on the final database) | `037f541`, run r15 |
| Utilization at the floorplan | 54% | 53.7% (62.9% of the core in cells and macros in the final database, fill and decaps left out) | `fe01ab0`; `037f541`, run r15 |
| Outline aspect ratio | 1.5 | 1.500 (die 213.84 x 142.56 um) | `fe01ab0` |
| Stage balance | every stage within 20% of the period of the slowest | 1 of 38 stages under the floor (out_format 760.7 ps, floor 810.5 ps), extracted parasitics | `037f541`, run r15, runs/r15_final.stage.txt |
| Datapath registers above 32 sinks | none, clones listed | none on the routed netlist (checked by `make final`), clone list in runs/r13_clock_tree.clones.csv | `037f541`, run r15 |
| Placed cells | about 50,000 | 97,548 after global routing and repair, of which 16,556 hold buffers | `037f541`, run r15 |
| Static IR drop | 3% per rail | VDD 2.33%, VSS 2.83% (sign-off `ir`, bump map in signoff/mrf_engine.sources.toml) | `037f541`, run r15 |
| Power, sustained traffic | no bound in the requirements (1.5 mW per SRAM macro assumed) | 59.5 mW at TT, of which 15.3 mW in the nine macros (sign-off `power`) | `037f541`, run r15 |
| Global route overflow | none | 0 on M2 to M7 | `037f541`, run r15 |
| Routing, antennas, DRC, LVS | clean | 7,778 router markers after four passes; sign-off `routing`, `drc` (grid via arrays and stacks, 14 router markers) and `lvs` (14 shorts, VDD to VSS among them) fail; ASAP7 has no antenna rules | `037f541`, run r15 |
| Scan chains | 16, shifted through | 16 chains of 850 and 851 flops shift with their listed lengths, and no SRAM enable is active in any shift cycle, on the final netlist | `037f541`, run r15, `make scan-shift` |
| Gate simulation | the bench on the synthesized and the final netlist | 24 of 24 runs pass (sign-off `gatesim`) | `037f541`, run r15 |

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
machine, again at commit `97838dc`, at commit `249e442` in 15 minutes while a sign-off run shared it, and at commit
`3571e81` in 13 minutes.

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
stage, and the bump-map check on a map left from an older floorplan. `make signoff` runs outside CI. In run r15
the flow took 3 hours 6 minutes from synthesis to the GDS: 13 minutes to detailed placement, 30 for the clock
stage, 41 for global routing with repair and fill, 96 for detailed routing on 14 threads (stopped after four
passes), 7 for the final views and under a minute for the GDS. Detailed routing peaked at 39 GB of memory.
