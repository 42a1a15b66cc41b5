# Lacombra-MRF: muon momentum refinement engine

The engine refines track candidates for one quadrant of a Level-1 track trigger. It bins each event's stubs into
six stub banks, predicts phi and z for each candidate at every tracker layer, keeps the best stub per layer, and
refits phi0 and curvature in two refit passes, the second of which drops the worst outlier. It accepts one
candidate every two cycles and returns every result 29 cycles after its input beat. The block is flat, in ASAP7,
clocked at 891 ps (1.122 GHz), with nine SRAM macros.

![Placement of run r21 by unit, with the SRAM macros named](runs/units.svg)

The picture shows the standard cells of the routed block of run r21 coloured by unit (`make unit-picture`);
the routed and filled layout of the same run is in [runs/layout.png](runs/layout.png). The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review
of the plan is in [doc/design_review.rst](doc/design_review.rst), and what a chip integrator receives is in
[doc/integration.rst](doc/integration.rst). The records of the runs are in [runs/](runs/).

**Status: not signed off.** The RTL is frozen at commit `fe01ab0`, with the outline fixed at 213.84 x 142.56 um.
Run r21 ([runs/r21_layout.rst](runs/r21_layout.rst)) built the block from an empty `build/` at commit `bbb3126`,
and its sign-off run gave SIGNOFF FAIL with 25 checks passed. Setup (+5.1 ps) and hold (+0.8 ps) pass at every
corner in both modes, and routing, DRC, LVS, IR drop, the bench, coverage, mutants, gate simulation and `equiv`
pass. `clocks` and `electrical` failed only where the pending list held rows that nothing failed any more (data
slew and port skew now pass); with those rows removed, what is left are the clock slew of 5 pins at TT (63.17 ps
against 60 ps) and the `rtl` check's 64 folded registers, both in [signoff/pending](signoff/pending). The project's
own checks fail the plan's clock targets and the stage balance, also listed there. After the two rows were removed,
`signoff run --only electrical,clocks` gave PASS and OPEN; no full run followed. Figures below name their run.

## Targets

| Target | Required | Measured | State | Commit, run |
|---|---|---|---|---|
| Candidate interval | 2 cycles | 2 cycles | met | `bbb3126`, run r21 (sign-off `bench`), run workload; also in CI |
| Latency, every candidate | constant, at most 29 cycles | 29 cycles, no spread | met | `bbb3126`, run r21 (sign-off `bench`); also in CI |
| Refit passes | 2 to 4, nearest 50,000 placed cells | 2 | met | `156c708`, runs/r03_pass_count.rst |
| Coverage, lines and branches | 90% | 99.8%, 98.5% | met | `bbb3126`, run r21 (sign-off `coverage`); also in CI |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | met | `bbb3126`, run r21 (sign-off `mutants`); also in CI |
| Setup at SS, 891 ps | WNS 0 | +5.1 ps in both modes at every corner (sign-off `slack`); run r18: +5.1 ps | met | `bbb3126`, run r21 (sign-off `slack`) |
| Hold at FF | WNS 0 | +0.8 ps (sign-off `slack`); run r18: +2.7 ps | met | `bbb3126`, run r21 (sign-off `slack`) |
| Clock tree (plan) | 300 ps insertion, 30 ps skew at SS | run r21: 340.9 ps mean, 432.3 ps latest, 122.8 ps skew, extracted (run r20: 339.9, 401.8, 93.7 ps; run r18: 508.9, 592.5, 145.3 ps) | open | `bbb3126`, run r21, `make clock-report` on the final database |
| Port registers from the mean clock arrival | within 30 ps (plan), 5% of the period at sign-off (44.6 ps) | run r21: 42.2 ps at SS, 36.5 ps at TT, 33.3 ps at FF, chain ends included, extracted (own report; run r20: 25.7, 29.8, 31.9 ps) | open (over the plan at every corner) | `bbb3126`, run r21 |
| Hold buffers (own aim) | at most 3,000 | run r21: 7,028 (5,726 from the clock stage, the rest from global routing); run r20: 6,278; run r18: 19,996 | open | `bbb3126`, run r21 (instances named hold* in the final database) |
| SLVT share | at most 28% | 12.8% of 88,873 logic cells (`make vt-share` on the final database) | met | `bbb3126`, run r21 |
| Utilization at the floorplan | 54% | 54.3% | met | `fe01ab0` |
| Outline aspect ratio and area | 1.5, 30,485 um2 | 1.500, 213.84 x 142.56 um | met | `fe01ab0` |
| Stage balance | every stage within 20% of the period of the slowest | 1 of 38 stages under the floor (out_format 757.0 ps, floor 781.7 ps below bank_check at 959.9 ps), extracted | open | `bbb3126`, run r21, runs/r21_final.stage.txt |
| Datapath registers above 32 sinks | none, clones listed | none on run r21's routed netlist (final stage's check); the three valid bits that split clock gates took to 33 to 36 sinks in run r20 are cloned in the clock stage (clones in the hand-off clone list) | met | `bbb3126`, run r21 |
| Placed cells | about 50,000 (the plan corrects it to about 90,000) | 88,873 logic cells on the final database (run r20: 88,109; run r18: 101,484) | open | `bbb3126`, run r21 |
| Static IR drop | 3% per rail | 1.73% (12.1 mV) on the worse rail (sign-off `ir`); run r18: VDD 1.77%, VSS 1.36% | met | `bbb3126`, run r21 (sign-off `ir`) |
| Power, sustained traffic | no bound in the requirements (1.5 mW per SRAM macro assumed) | 60.2 mW at TT (sign-off `power`); run r18: 59.0 mW | no bound | `bbb3126`, run r21 (sign-off `power`) |
| Global route overflow | none | 0 on M2 to M7 | met | `bbb3126`, run r21 |
| Routing, antennas, DRC, LVS | clean | sign-off `routing`, `drc` (66 of 330 windows) and `lvs` pass; ASAP7 has no antenna rules | met | `bbb3126`, run r21 (sign-off `routing, drc, lvs`) |
| Slew | 320 ps on data pins, 60 ps on clock pins | no data pin over the limit (sign-off `electrical`); 5 of 13,573 clock pins at up to 63.17 ps at TT (sign-off `clocks`) | open (clock pins) | `bbb3126`, run r21 (sign-off `electrical, clocks`) |
| Scan chains | 16, shifted through | run r21: 16 chains (5 of 849 and 11 of 848 flops) shift with their listed lengths and inversions, no SRAM enable active in any shift cycle | met | `bbb3126`, run r21, `make scan-shift` |
| Gate simulation | the bench on the synthesized and the final netlist | 24 of 24 runs pass (sign-off `gatesim`) | met | `bbb3126`, run r21 (sign-off `gatesim`) |
| Netlist against the RTL | sign-off `equiv` and `rtl` pass | `equiv` passes; `rtl` still reports 64 folded refit registers, listed as a fault of the check; `make rtl-lockstep` passes 3,123 cycles with 727 refined candidates | open (tool) | `bbb3126`, run r21 (sign-off `equiv, rtl`), and `make rtl-lockstep` |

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
`3571e81` in 13 minutes, at commit `432c1c5` in 14 minutes (with the changed synthesis script: 73,537 cells), at commit `b0ead93`
in 14 minutes while detailed routing shared the machine, at commit `673f308` in 15 minutes while a detailed
route shared the machine, at commit `bbb3126` in 21 minutes while the clock stage shared it, and at commit
`e89e6a2` in 23 minutes while a sign-off run shared it.

## Building

`make gds` runs the whole flow into `build/mrf_engine/`, saving a database after each stage: synthesis, the
floorplan with its power grid, global placement, register cloning, repair and detailed placement (`make place`),
the clock tree with scan stitching and timing repair (`make clock`), global routing with repair and fill (`make
route-global`), detailed routing (`make route-detail`), threshold swaps on the failing setup and hold paths of
the extracted layout (`make route-repair`), clones of any datapath register left above 32 sinks on the routed
database (`make route-eco`, which routes only when it finds one, since the clock stage clones the registers
that drive the enables of its split clock gates), and the final database, DEF, netlist, SDC and SPEF (`make final`) with the GDS. `make views` writes the hand-off timing models at SS, TT and FF, each in an OpenROAD session of its own,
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
fail. The bump-map check was seen failing on a map left from an older floorplan. `make signoff` runs outside CI. In run r21,
on a slower machine than the earlier runs, synthesis took 5 minutes, the steps to detailed placement 22, the
clock stage 28, global routing with repair and fill 48, detailed routing 240 on 14 threads (eight passes, up to
36 GB of memory), the repair on the routed database 5, the routed clone stage 2 (it found nothing to clone),
the final stage 7 and the GDS under a minute. The sign-off run then took 31 minutes on 8 jobs, and the views and the
hand-off together 15, side by side with the project's own checks (27 minutes).

`make rtl-lockstep` stands in for sign-off's open `rtl` check. It simulates the RTL and the final netlist side by
side in Icarus Verilog with the same inputs: the link_errors case of tests/cases, then 1,000 cycles of random stubs
and candidate beats, with scan_en low and the nine SRAM macros of both sides filled with the same random words.
Every output except scan_out is compared in every cycle after the first reset. An unknown RTL bit matches
anything, while an unknown netlist bit where the RTL is known counts as a mismatch. Give `LOCKSTEP_NETLIST` to
check another netlist. `make rtl-lockstep-broken` swaps the D inputs of two rc_data flops in a copy of the netlist,
and the check must fail on it. On the final netlists of runs r16 and r18 it passed 3,123 cycles with 727 refined
candidates, in 4 minutes and 1.5 GB of memory. The check is a simulation and not a proof, so logic that these inputs never reach is
not covered.
