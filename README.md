# Lacombra-MRF: muon momentum refinement engine

The engine refines track candidates for one quadrant of a Level-1 track trigger. It bins each event's stubs into
six stub banks, predicts phi and z for each candidate at every tracker layer, keeps the best stub per layer, and
refits phi0 and curvature in two refit passes, the second of which drops the worst outlier. It accepts one
candidate every two cycles and returns every result 29 cycles after its input beat. The block is flat, in ASAP7,
clocked at 891 ps (1.122 GHz), with nine SRAM macros.

![The routed and filled block, run r16](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). The records of the runs are in [runs/](runs/).

**Status: not signed off.** The RTL is frozen at commit `fe01ab0`, with the outline fixed at 213.84 x 142.56 um.
`make gds` builds the routed and filled GDS of the full design (run r16, commit `7693d4e`, see
[runs/r16_layout.rst](runs/r16_layout.rst)). A full `signoff run` on it gives SIGNOFF FAIL with 21 checks passed:
setup at SS, DRC on the sampled windows, LVS, IR drop and the port budgets pass, while hold at FF misses by 2.4 ps
at 7 SRAM write pins, 61 pins at SS exceed the slew limit, 4 clock pins exceed the clock slew limit at TT, one
router marker is left, and the rtl check fails. Commit `7e0105c` then changed the synthesis script (register
arrays mapped word by word, for the rtl check), so a rebuild from a later commit reruns every stage and will not
repeat run r16's figures exactly. The open items, with their figures, are in [signoff/pending](signoff/pending)
and in the table below.

## Targets

| Target | Required | Measured | State | Commit, run |
|---|---|---|---|---|
| Candidate interval | 2 cycles | 2 cycles | met | `7693d4e`, run r16 (sign-off `bench`, run workload) |
| Latency, every candidate | constant, at most 29 cycles for two passes (38 for three) | 29 cycles, no spread | met | `7693d4e`, run r16 (sign-off `bench`) |
| Refit passes | 2 to 4, nearest 50,000 placed cells | 2 | met | `156c708`, runs/r03_pass_count.rst |
| Coverage, lines and branches | 90% | 99.8%, 98.5% | met | `7693d4e`, run r16 (sign-off `coverage`); also in CI |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | met | `7693d4e`, run r16 (sign-off `mutants`); also in CI |
| Setup at SS, 891 ps | WNS 0 | sign-off on the extracted layout: +5.0 ps in both modes; -10.0 ps after detailed routing, mended by 106 threshold swaps on the routed database | met | `7693d4e`, run r16 |
| Hold at FF | WNS 0 | sign-off on the extracted layout: -2.4 ps, 7 endpoints at SRAM write pins, in both modes; met at SS and TT; +8.2 ps at global routing (12 ps repair margin) | open | `7693d4e`, run r16 |
| Clock tree (plan) | 300 ps insertion, 30 ps skew at SS | 446.4 ps mean (492.0 ps latest), 105.2 ps skew (extracted) | open | `7693d4e`, run r16, `make clock-report` |
| Port registers from the mean clock arrival | within 30 ps (plan), 5% of the period at sign-off (44.6 ps) | sign-off `clocks`: within 44.6 ps at every corner; own report 45.6 ps at SS, 40.1 ps at TT, 36.0 ps at FF | met at sign-off, open against the plan | `7693d4e`, run r16 |
| SLVT share | at most 28% | 12.7% of 98,567 logic cells (`make vt-share` on the final database) | met | `7693d4e`, run r16 |
| Utilization at the floorplan | 54% | 54.2% (63.0% of the core in cells and macros in the final database, fill and decaps left out) | met | `fe01ab0`; `7693d4e`, run r16 |
| Outline aspect ratio | 1.5 | 1.500 (die 213.84 x 142.56 um) | met | `fe01ab0` |
| Stage balance | every stage within 20% of the period of the slowest | 2 of 38 stages under the floor (link_decode 778.0 ps, out_format 756.9 ps, floor 783.9 ps), extracted parasitics | open | `7693d4e`, run r16, runs/r16_final.stage.txt |
| Datapath registers above 32 sinks | none, clones listed | none on the routed netlist (checked by `make final`), clone list in runs/r16_layout.clones.csv (the same 212 registers and 322 copies as run r15) | met | `7693d4e`, run r16 |
| Placed cells | about 50,000 | 98,567 logic cells in the final database, of which about 15,700 hold buffers | open | `7693d4e`, run r16 |
| Static IR drop | 3% per rail | VDD 1.66%, VSS 1.36% (sign-off `ir`, bump map in signoff/mrf_engine.sources.toml) | met | `7693d4e`, run r16 |
| Power, sustained traffic | no bound in the requirements (1.5 mW per SRAM macro assumed) | 58.2 mW at TT, of which 15.3 mW in the nine macros (sign-off `power`) | no bound | `7693d4e`, run r16 |
| Global route overflow | none | 0 on M2 to M7 | met | `2dc4c44`, run r16 |
| Routing, antennas, DRC, LVS | clean | 1 router marker (M4 spacing at coefficient table 0); sign-off `drc` on 66 of 330 windows and `lvs` pass; ASAP7 has no antenna rules | open (routing) | `7693d4e`, run r16 |
| Slew | 320 ps on data pins, 60 ps on clock pins | data: 61 pins over at SS, worst 395 ps, none at TT and FF; clock: 4 pins over at TT, worst 62.3 ps | open | `7693d4e`, run r16 (sign-off `electrical`, `clocks`) |
| Scan chains | 16, shifted through | 16 chains of 850 and 851 flops shift with their listed lengths, and no SRAM enable is active in any shift cycle, on the final netlist | met | `7693d4e`, run r16, `make scan-shift` |
| Gate simulation | the bench on the synthesized and the final netlist | 24 of 24 runs pass (sign-off `gatesim`) | met | `7693d4e`, run r16 |
| Netlist against the RTL | sign-off `equiv` and `rtl` pass | `equiv` passes; `rtl` fails (6 outputs, 6,368 register next states, 711 macro inputs), see signoff/pending | open | `7693d4e`, run r16 |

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
`3571e81` in 13 minutes, and at commit `432c1c5` in 14 minutes (with the changed synthesis script: 73,537 cells).

## Building

`make gds` runs the whole flow into `build/mrf_engine/`, saving a database after each stage: synthesis, the
floorplan with its power grid, global placement, register cloning, repair and detailed placement (`make place`),
the clock tree with scan stitching and timing repair (`make clock`), global routing with repair and fill (`make
route-global`), detailed routing (`make route-detail`), threshold swaps on the failing setup and hold paths of
the extracted layout (`make route-repair`), and the final database, DEF, netlist, SDC and SPEF (`make final`) with
the GDS. `make views` writes the hand-off timing models at SS, TT and FF, each in an OpenROAD session of its own,
and the abstract LEF into `build/mrf_engine/views/`. A stage is rebuilt when the content of its inputs changes.
Link `build/` to a folder of its own first if the checkout should stay small.

`make signoff` builds the GDS and the views, runs `signoff run` in full into `build/signoff/full`, and then the project's own
checks on the routed block: the stage-balance report from routed timing, the clock tree report at SS, TT and FF,
the SLVT share, the floorplan and scan-chain check, the scan shift simulation through every chain, the four-state
reset simulation, the bump-map check, and the lockstep simulation of the RTL against the final netlist. The clock
report, the SLVT share, the floorplan check, the shift simulation, the reset simulation and the lockstep simulation each have a twin target ending in `-broken` that runs them on a damaged copy,
where they must fail. The stage report has no such target; it was seen failing on registers that matched no
stage, and the bump-map check on a map left from an older floorplan. `make signoff` runs outside CI. In run r16
the flow took 2 hours 56 minutes from the floorplan to the GDS (synthesis was kept from run r15, 2 minutes): 13
minutes to detailed placement, 28 for the clock stage, 35 for global routing with repair and fill, 90 for
detailed routing on 14 threads (eight passes), 4 for the repair on the routed database, 5 for the final views and
under a minute for the GDS. Detailed routing peaked at 36 GB of memory.

`make rtl-lockstep` stands in for sign-off's open `rtl` check. It simulates the RTL and the final netlist side by
side in Icarus Verilog with the same inputs: the link_errors case of tests/cases, then 1,000 cycles of random stubs
and candidate beats, with scan_en low and the nine SRAM macros of both sides filled with the same random words.
Every output except scan_out is compared in every cycle after the first reset. An unknown RTL bit matches
anything, while an unknown netlist bit where the RTL is known counts as a mismatch. Give `LOCKSTEP_NETLIST` to
check another netlist. `make rtl-lockstep-broken` swaps the D inputs of two rc_data flops in a copy of the netlist,
and the check must fail on it. On run r16's final netlist it passed 3,123 cycles with 727 refined candidates in 4
minutes and 1.5 GB of memory. The check is a simulation and not a proof, so logic that these inputs never reach is
not covered.
