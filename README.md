# Lacombra-MRF: muon momentum refinement engine

The engine refines track candidates for one quadrant of a Level-1 track trigger. It bins each event's stubs into
six stub banks, predicts phi and z for each candidate at every tracker layer, keeps the best stub per layer, and
refits phi0 and curvature in two refit passes, the second of which drops the worst outlier. It accepts one
candidate every two cycles and returns every result 29 cycles after its input beat. The block is flat, in ASAP7,
clocked at 891 ps (1.122 GHz), with nine SRAM macros.

![The routed and filled block, run r18](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). The records of the runs are in [runs/](runs/).

**Status: not signed off.** The RTL is frozen at commit `fe01ab0`, with the outline fixed at 213.84 x 142.56 um.
`make gds` builds the routed and filled GDS of the full design (run r18, commit `b0ead93`, see
[runs/r18_layout.rst](runs/r18_layout.rst)). A full `signoff run` on it gives SIGNOFF FAIL with 23 checks passed:
setup and hold at every corner in both modes, routing, DRC on the sampled windows, LVS, IR drop, power, equiv and
gate simulation pass, while 5 data pins at SS exceed the slew limit, 2 clock pins read 60.3 ps against 60 ps at
TT, the last flop of one scan chain is clocked 78.1 ps after the mean (limit 44.6 ps), and the rtl check fails
in a way that is listed as a fault of the check, with the project's lockstep simulation in its place. The open
items, with their figures, are in [signoff/pending](signoff/pending) and in the table below.

## Targets

| Target | Required | Measured | State | Commit, run |
|---|---|---|---|---|
| Candidate interval | 2 cycles | 2 cycles | met | `b0ead93`, run r18 (sign-off `bench`, run workload) |
| Latency, every candidate | constant, at most 29 cycles for two passes (38 for three) | 29 cycles, no spread | met | `b0ead93`, run r18 (sign-off `bench`) |
| Refit passes | 2 to 4, nearest 50,000 placed cells | 2 | met | `156c708`, runs/r03_pass_count.rst |
| Coverage, lines and branches | 90% | 99.8%, 98.5% | met | `b0ead93`, run r18 (sign-off `coverage`); also in CI |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | met | `b0ead93`, run r18 (sign-off `mutants`); also in CI |
| Setup at SS, 891 ps | WNS 0 | sign-off on the extracted layout: +5.1 ps in both modes; -4.1 ps after detailed routing, mended by 34 threshold swaps on the routed database | met | `b0ead93`, run r18 |
| Hold at FF | WNS 0 | sign-off on the extracted layout: +2.7 ps in both modes; +6.2 ps at global routing (12 ps repair margin), 3 cells moved to RVT on the routed database | met | `b0ead93`, run r18 |
| Clock tree (plan) | 300 ps insertion, 30 ps skew at SS | 508.9 ps mean (592.5 ps latest), 145.3 ps skew (extracted; run r16: 446.4, 492.0 and 105.2 ps) | open | `b0ead93`, run r18, `make clock-report` |
| Port registers from the mean clock arrival | within 30 ps (plan), 5% of the period at sign-off (44.6 ps) | sign-off `clocks`: 78.1 ps at SS, 73.9 ps at TT and 70.2 ps at FF on the last flop of one scan chain (a port register through `scan_out`); own report, which reads the aligned port registers only, 35.6 ps at SS, 34.3 ps at TT, 32.9 ps at FF | open | `b0ead93`, run r18 |
| SLVT share | at most 28% | 12.2% of 101,484 logic cells (`make vt-share` on the final database) | met | `b0ead93`, run r18 |
| Utilization at the floorplan | 54% | 54.3% (sign-off `size`: 13,782 um2 of cells in the final database) | met | `fe01ab0`; `b0ead93`, run r18 |
| Outline aspect ratio | 1.5 | 1.500 (die 213.84 x 142.56 um) | met | `fe01ab0` |
| Stage balance | every stage within 20% of the period of the slowest | 1 of 38 stages under the floor (out_format 795.2 ps, floor 807.7 ps), extracted parasitics | open | `b0ead93`, run r18, report by `make stage-report` at `55f273d`, runs/r18_final.stage.txt |
| Datapath registers above 32 sinks | none, clones listed | none on the routed netlist (checked by `make final`), clone list in runs/r18_layout.clones.csv (214 registers, 324 copies) | met | `b0ead93`, run r18 |
| Placed cells | about 50,000 | 101,484 logic cells in the final database, of which about 20,000 hold buffers | open | `b0ead93`, run r18 |
| Static IR drop | 3% per rail | VDD 1.77%, VSS 1.36% (sign-off `ir`, bump map in signoff/mrf_engine.sources.toml) | met | `b0ead93`, run r18 |
| Power, sustained traffic | no bound in the requirements (1.5 mW per SRAM macro assumed) | 59.0 mW at TT (sign-off `power`) | no bound | `b0ead93`, run r18 |
| Global route overflow | none | 0 on M2 to M7 | met | `b0ead93`, run r18 |
| Routing, antennas, DRC, LVS | clean | no router marker; sign-off `routing`, `drc` (sampled windows) and `lvs` pass; ASAP7 has no antenna rules | met | `b0ead93`, run r18 |
| Slew | 320 ps on data pins, 60 ps on clock pins | data: 5 pins over at SS (worst 375 ps), 5 at TT (326 ps), 3 at FF (329 ps); clock: 2 pins at 60.3 ps at TT | open | `b0ead93`, run r18 (sign-off `electrical`, `clocks`) |
| Scan chains | 16, shifted through | 16 chains shift with their listed lengths, and no SRAM enable is active in any shift cycle, on the final netlist | met | `b0ead93`, run r18, `make scan-shift` |
| Gate simulation | the bench on the synthesized and the final netlist | 24 of 24 runs pass (sign-off `gatesim`) | met | `b0ead93`, run r18 |
| Netlist against the RTL | sign-off `equiv` and `rtl` pass | `equiv` passes; `rtl` reports 4,377 register next states and 732 macro inputs (every output passes), listed as a fault of the check in signoff/pending; in its place `make rtl-lockstep` passes 3,123 cycles with no mismatch | open (tool) | `b0ead93`, run r18 |

## Tools

The project needs the installed `signoff` command, which is its sign-off (only `SIGNOFF PASS` counts), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog 13 (version 12 cannot compile the lockstep testbench), Python 3 with pytest, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

    make ci

`.ci/run` installs pytest and runs it. It runs the model's tests, checks that the committed vectors equal the
generator's output, runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through global
placement, `signoff run --early` on the placed database, the floorplan and scan check (also shown failing on a
database with a macro turned the wrong way), and checks that the committed bump map matches the floorplan. It
passed from a fresh clone with an empty HOME at commit `abc33ff` in 14 minutes, while a layout run shared the
machine, again at commit `97838dc`, at commit `249e442` in 15 minutes while a sign-off run shared it, at commit
`3571e81` in 13 minutes, at commit `432c1c5` in 14 minutes (with the changed synthesis script: 73,537 cells), and at commit `b0ead93`
in 14 minutes while detailed routing shared the machine.

## Building

`make gds` runs the whole flow into `build/mrf_engine/`, saving a database after each stage: synthesis, the
floorplan with its power grid, global placement, register cloning, repair and detailed placement (`make place`),
the clock tree with scan stitching and timing repair (`make clock`), global routing with repair and fill (`make
route-global`), detailed routing (`make route-detail`), threshold swaps on the failing setup and hold paths of
the extracted layout (`make route-repair`), and the final database, DEF, netlist, SDC and SPEF (`make final`) with
the GDS. `make views` writes the hand-off timing models at SS, TT and FF, each in an OpenROAD session of its own,
and the abstract LEF into `build/mrf_engine/views/`. `make handoff` collects them with the GDS, the netlist, the SPEF,
the SDC of both modes and a timing summary into `build/mrf_engine/handoff/`, as described in
[doc/integration.rst](doc/integration.rst). A stage is rebuilt when the content of its inputs changes.
Link `build/` to a folder of its own first if the checkout should stay small.

`make signoff` builds the GDS and the views, runs `signoff run` in full into `build/signoff/full`, and then the project's own
checks on the routed block: the stage-balance report from routed timing, the clock tree report at SS, TT and FF,
the SLVT share, the floorplan and scan-chain check, the scan shift simulation through every chain, the four-state
reset simulation, the bump-map check, and the lockstep simulation of the RTL against the final netlist. The stage
report, the clock report, the SLVT share, the floorplan check, the shift simulation, the reset simulation and the
lockstep simulation each have a twin target ending in `-broken` that runs them on a damaged copy, where they must
fail. The bump-map check was seen failing on a map left from an older floorplan. `make signoff` runs outside CI. In run r18
the flow took 3 hours 18 minutes from synthesis to the GDS: 15 minutes to detailed placement, 37 for the clock
stage, 43 for global routing with repair and fill, 93 for detailed routing on 14 threads (six passes), 5 for the
repair on the routed database, 6 for the final views and under a minute for the GDS. Detailed routing peaked at 37
GB of memory. The full sign-off run took 27 minutes on 8 jobs.

`make rtl-lockstep` stands in for sign-off's open `rtl` check. It simulates the RTL and the final netlist side by
side in Icarus Verilog with the same inputs: the link_errors case of tests/cases, then 1,000 cycles of random stubs
and candidate beats, with scan_en low and the nine SRAM macros of both sides filled with the same random words.
Every output except scan_out is compared in every cycle after the first reset. An unknown RTL bit matches
anything, while an unknown netlist bit where the RTL is known counts as a mismatch. Give `LOCKSTEP_NETLIST` to
check another netlist. `make rtl-lockstep-broken` swaps the D inputs of two rc_data flops in a copy of the netlist,
and the check must fail on it. On the final netlists of runs r16 and r18 it passed 3,123 cycles with 727 refined
candidates, in 4 minutes and 1.5 GB of memory. The check is a simulation and not a proof, so logic that these inputs never reach is
not covered.
