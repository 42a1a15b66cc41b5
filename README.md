# Lacombra-MRF: muon momentum refinement engine

The engine refines track candidates for one quadrant of a Level-1 track trigger. It bins each event's stubs into
six stub banks, predicts phi and z for each candidate at every tracker layer, keeps the best stub per layer, and
refits phi0 and curvature in two refit passes, the second of which drops the worst outlier. It accepts one
candidate every two cycles and returns every result 29 cycles after its input beat. The block is flat, in ASAP7,
clocked at 891 ps (1.122 GHz), with nine SRAM macros.

![Placement of run r22 by unit, with the SRAM macros named](runs/units.svg)

The picture shows the standard cells of the routed block of run r22 coloured by unit (`make unit-picture`);
run r23 kept every cell in place. The routed and filled layout of run r24, drawn from its DEF and equal byte for byte to run r23's picture, is in [runs/layout.png](runs/layout.png). The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review
of the plan is in [doc/design_review.rst](doc/design_review.rst), and what a chip integrator receives is in
[doc/integration.rst](doc/integration.rst). The records of the runs are in [runs/](runs/).

**Status: not signed off.** The RTL is frozen at commit `fe01ab0`, with the outline fixed at 213.84 x 142.56 um.
Release 1.0 (tag `v1.0`) is run r22's layout, described below. Run r24 ([runs/r24_clean_signoff.rst](runs/r24_clean_signoff.rst))
is `make signoff` from a fresh clone of commit `d9b169d` with an empty `build/`. It gave **SIGNOFF OPEN** with 27
checks passed and only `rtl` open, on its pending row as a fault of the check, and it wrote the same sign-off
figures as run r23, which had continued from run r22's routed databases
([runs/r23_stage_balance.rst](runs/r23_stage_balance.rst)). The routed repair shortens every flop-to-flop path
longer than 880 ps by threshold swaps, and the route fix stage clears the detailed route's last marker by routing
its net again with every other wire held. Routing, DRC, LVS, IR drop, power, setup (+22.1 ps) and hold (+2.2 ps)
at every corner in both modes, the clocks, the bench, coverage, mutants, gate simulation and `equiv` pass. Every
judged stage meets the stage-balance rule. What stays open is listed in [signoff/pending](signoff/pending): the
`rtl` check's fault, and the project's own rows for the plan's clock insertion and skew, the placed cell count
and the full-rate candidates. Figures below name their run.

The clock stage has since changed twice. Commits `2503a4c` to `e436143` ([runs/r26_clock_trials.rst](runs/r26_clock_trials.rst))
let each clock gate drive its flops directly, in compact groups of at most 40 flops, and balance the register
tree's leaves one by one: 309.4 ps mean insertion at 66.3 ps of skew on the clock stage's placement estimate at SS
(run r27, [runs/r27_gated_tree.rst](runs/r27_gated_tree.rst)). Commit `fad9497` ([runs/r28_clock_trials.rst](runs/r28_clock_trials.rst))
puts the tree's cells on SLVT, moves every tree buffer to its loads' centre, hangs the SRAM clocks before the
balance and balances to the latest branch: 280.8 ps mean, 293.7 ps latest and 26.6 ps of skew on the same
estimate, with global routing met (setup 0.0 ps, hold +12.0 ps, no overflow) and 4,189 hold buffers (run r28).
Run r27, `make signoff` from a fresh clone of commit `e75023f` (the clock stage of `e436143`) with an empty
`build/`, gave **SIGNOFF FAIL**: 23 checks passed, `rtl` open as before, and four small misses, each brought in by
that clock stage: hold at FF by 4.7 ps from `scan_in[5]`, one port register 0.1 ps
over sign-off's port skew at SS, slew of 325 ps on four scan-enable pins of one split clock gate, and one
Corner_Spacing marker at a net that the route fix stage routed again ([runs/r27_gated_tree.rst](runs/r27_gated_tree.rst),
layout picture [runs/r27_layout.png](runs/r27_layout.png)). Its tree read 292.2 ps mean, 338.6 ps latest and 78.2
ps of skew once routed and extracted. Run r28 has not been routed in detail, so the current clock stage is not
signed off. Commit `e8aab38` makes the routed stages read the SDC after the parasitics, so that the port
budgets count from the register that sign-off chooses, and adds a routed ECO for the hold and slew misses that
threshold swaps leave; on run r27's routed database it passes sign-off's slack and electrical classes (run r32,
[runs/r32_routed_eco.rst](runs/r32_routed_eco.rst)), and run r27's four pending rows were taken out, since the next
sign-off run replaces that clock stage and route fix. The table gives run r24's sign-off figures, of commit `d9b169d`, the best so far, with run r27's beside
them; `runs/signoff.csv` holds run r27's.

## Targets

| Target | Required | Measured | State | Commit, run |
|---|---|---|---|---|
| Candidate interval | 2 cycles | 2 cycles | met | `d9b169d`, run r24 (sign-off `bench`), run workload; also in CI |
| Latency, every candidate | constant, at most 29 cycles | 29 cycles, no spread | met | `d9b169d`, run r24 (sign-off `bench`); also in CI |
| Refit passes | 2 to 4, nearest 50,000 placed cells | 2 | met | `156c708`, runs/r03_pass_count.rst |
| Coverage, lines and branches | 90% | 99.8%, 98.5% | met | `d9b169d`, run r24 (sign-off `coverage`); also in CI |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | met | `d9b169d`, run r24 (sign-off `mutants`); also in CI |
| Setup at SS, 891 ps | WNS 0 | +22.1 ps (sign-off `slack`, both modes, every corner); run r22: +5.1 ps; run r27 (`e75023f`, the clock stage of `e436143`): +1.2 ps | met | `d9b169d`, run r24 (sign-off `slack`); `e75023f`, run r27 |
| Hold at FF | WNS 0 | +2.2 ps (sign-off `slack`); run r22: +2.2 ps; run r27 (`e75023f`, the clock stage of `e436143`): -4.7 ps on 3 endpoints from `scan_in[5]`, a miss ([runs/r27_gated_tree.rst](runs/r27_gated_tree.rst)) | met in run r24, missed in run r27 | `d9b169d`, run r24 (sign-off `slack`); `e75023f`, run r27 |
| Clock tree (plan) | 300 ps insertion, 30 ps skew at SS | 338.5 ps mean, 376.6 ps latest, 59.7 ps skew, extracted, the same in runs r22, r23 and r24 (run r21: 340.9, 432.3, 122.8 ps; run r18: 508.9, 592.5, 145.3 ps); where the insertion goes, and a trial not adopted, in [runs/r25_clock_trials.rst](runs/r25_clock_trials.rst); the changed clock stage of commit `e436143` reads 309.4 ps mean, 352.6 ps latest and 66.3 ps skew on its own placement estimate and 292.2, 338.6 and 78.2 ps routed and extracted (run r27, [runs/r27_final.clock.txt](runs/r27_final.clock.txt)); the clock stage of commit `fad9497` reads 280.8 ps mean, 293.7 ps latest and 26.6 ps skew on its placement estimate (run r28, to global routing, [runs/r28_clock_trials.rst](runs/r28_clock_trials.rst)) | open | `d9b169d`, run r24, `make clock-report` on the final database; `e75023f`, run r27; `fad9497`, run r28 (to global routing) |
| Port registers from the mean clock arrival | within 30 ps (plan), 5% of the period at sign-off (44.6 ps) | 25.3 ps at SS, 20.5 ps at TT, 23.2 ps at FF, chain ends included, extracted (own report); sign-off `clocks` 25.5, 26.9 and 27.9 ps (run r21: 42.2, 36.5, 33.3 ps); run r27 (`e75023f`, the clock stage of `e436143`): 28.1, 31.4 and 34.2 ps (own report), and sign-off `clocks` fails at SS by 0.1 ps (44.66 ps) on one register | met in run r24, missed in run r27 | `d9b169d`, run r24; `e75023f`, run r27 |
| Hold buffers (own aim) | at most 3,000 | 5,859 (5,726 from the clock stage, 133 from global routing), made again in the same places by run r24 (5,726 in its clock-stage database, 5,859 after global routing and in the final database); run r21: 7,028; run r18: 19,996; with the changed clock stage of commit `e436143`, 5,490 from the clock stage and 5,725 after global routing (run r27), 3,083 of them on paths from input ports, and 5,725 in its final database; with that of commit `fad9497`, 4,012 and 4,189 (run r28), 2,615 of them on paths from input ports | open | `d9b169d`, run r24 (instances named hold* in the database); `e75023f`, run r27; `fad9497`, run r28 (to global routing) |
| SLVT share | at most 28% | 14.3% of 87,529 logic cells (`make vt-share` on the final database); run r22: 12.8%; run r27: 13.7% of 86,642 | met | `d9b169d`, run r24; `e75023f`, run r27 |
| Utilization at the floorplan | 54% | 54.3% | met | `fe01ab0` |
| Outline aspect ratio and area | 1.5, 30,485 um2 | 1.500, 213.84 x 142.56 um | met | `fe01ab0` |
| Stage balance | every stage within 20% of the period of the slowest | every judged stage passes: slowest stub_count at 879.8 ps, floor 701.6 ps, link_decode 722.7 ps, extracted (run r22: 2 stages under a floor of 765.4 ps below 943.6 ps); run r27: passes, slowest stub_write at 879.9 ps, floor 701.7 ps ([runs/r27_final.stage.txt](runs/r27_final.stage.txt)) | met | `d9b169d`, run r24, `make stage-report` on the final database; `e75023f`, run r27 |
| Datapath registers above 32 sinks | none, clones listed | none on run r24's routed netlist (final stage's check); the registers that drive split clock gates are cloned in the clock stage (clones in the hand-off clone list) | met | `d9b169d`, run r24 |
| Placed cells | about 50,000 (the plan corrects it to about 90,000) | 87,529 logic cells on the final database, as in run r22 (run r21: 88,873; run r18: 101,484); run r27: 86,642 | open | `d9b169d`, run r24 (sign-off `placement`); `e75023f`, run r27 |
| Static IR drop | 3% per rail | VDD 1.81% (12.7 mV), VSS 1.30% (sign-off `ir`) | met | `d9b169d`, run r24 (sign-off `ir`) |
| Power, sustained traffic | no bound in the requirements (1.5 mW per SRAM macro assumed) | 60.0 mW at TT, 1.38 mW of it leakage (sign-off `power`); run r22: 60.0 mW; run r27: 58.77 mW | no bound | `d9b169d`, run r24 (sign-off `power`); `e75023f`, run r27 |
| Global route overflow | none | 0 on M2 to M7 | met | `d9b169d`, run r24 |
| Routing, antennas, DRC, LVS | clean | `routing`, `drc` and `lvs` pass; the route fix stage cleared run r22's one Lef58EolKeepOut marker; ASAP7 has no antenna rules; run r27: `routing` fails on one Corner_Spacing marker on M3 at the net that its route fix stage routed again | met in run r24, missed in run r27 | `d9b169d`, run r24 (sign-off `routing, drc, lvs`); `e75023f`, run r27 |
| Slew | 320 ps on data pins, 60 ps on clock pins | no data pin over the limit, worst 314.8 ps at SS (sign-off `electrical`); clock pins at most 47.65 ps at TT (sign-off `clocks`; run r21: 63.17 ps on 5 pins); run r27: 4 scan-enable pins of one split clock gate at 325 ps, a miss | met in run r24, missed in run r27 | `d9b169d`, run r24 (sign-off `electrical, clocks`); `e75023f`, run r27 |
| Scan chains | 16, shifted through | 16 chains (5 of 849 and 11 of 848 flops) shift with their listed lengths and inversions, no SRAM enable active in any shift cycle | met | `d9b169d`, run r24, `make scan-shift` |
| Gate simulation | the bench on the synthesized and the final netlist | 24 of 24 runs pass (sign-off `gatesim`) | met | `d9b169d`, run r24 (sign-off `gatesim`) |
| Netlist against the RTL | sign-off `equiv` and `rtl` pass | `equiv` passes; `rtl` still reports 64 folded refit registers, listed as a fault of the check; `make rtl-lockstep` passes 3,123 cycles with 727 refined candidates; the same 64 of 13,916 and the same lockstep result on run r27's netlist | open (tool) | `d9b169d`, run r24 (sign-off `equiv, rtl`), and `make rtl-lockstep`; `e75023f`, run r27 |

## Release 1.0

Release 1.0 is the tag `v1.0`. Its layout is run r22's, built by `make signoff` from a fresh clone with an empty
`build/` and the flow of commit `2d50eb1` (the record says how the checkout moved forward while it ran). The
commits up to the tag change the documents, the records, the pending list and the diagnostic script
`scripts/clock_wire_delays.tcl`, and leave every stage input as it was in `2d50eb1`. Nothing is signed off, since
the verdict is SIGNOFF OPEN, although 26 checks pass. Open and listed with their figures in `signoff/pending`: one
router marker, the `rtl` check's 64 folded registers (a fault of the check, with `make rtl-lockstep` in its place), the
plan's clock insertion and skew, the placed cell count, the stage balance and the full-rate candidates. `make
handoff` writes the 13 files of the hand-off described in [doc/integration.rst](doc/integration.rst).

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
route shared the machine, at commit `bbb3126` in 21 minutes while the clock stage shared it, at commit
`e89e6a2` in 23 minutes while a sign-off run shared it, at commit `6bbccb7` in 20 minutes while the global
route of run r22 shared it, at the tag `v1.0` (`7d682b9`) in 19 minutes, and at commit `e436143` in 10 minutes while a global route shared the machine, at commit `b2cef44` in 13 minutes while a detailed route shared it, and at commit `8b9ef06` in 10 minutes.

## Building

`make gds` runs the whole flow into `build/mrf_engine/`, saving a database after each stage: synthesis, the
floorplan with its power grid, global placement, register cloning, repair and detailed placement (`make place`),
the clock tree with scan stitching and timing repair (`make clock`), global routing with repair and fill (`make
route-global`), detailed routing (`make route-detail`), threshold swaps on the failing setup and hold paths of
the extracted layout (`make route-repair`), clones of any datapath register left above 32 sinks on the routed
database (`make route-eco`, which routes only when it finds one, since the clock stage clones the registers
that drive the enables of its split clock gates), a route of the nets left on the router's markers with every
other wire held (`make route-fix`, see below), and the final database, DEF, netlist, SDC and SPEF (`make final`) with the GDS. `make views` writes the hand-off timing models at SS, TT and FF, each in an OpenROAD session of its own,
and the abstract LEF into `build/mrf_engine/views/`. `make handoff` collects them with the GDS, the netlist, the SPEF,
the SDC of both modes and a timing summary into `build/mrf_engine/handoff/`, as described in
[doc/integration.rst](doc/integration.rst). A stage is rebuilt when the content of its inputs changes.
Link `build/` to a folder of its own first if the checkout should stay small.

The detailed route can end with a few markers that its own passes do not clear, and a plain detailed route of the
routed block reroutes every net. `make route-fix` therefore routes again only the nets named on the markers of
`5_2_route_drc.rpt`, and of `5_4_route_drc.rpt` when the routed clone stage wrote one after the detailed route. A
net without wires, such as one that holds only an SRAM output pin, is held with the rest. The nets are routed in
a second OpenROAD session on a DEF copy of the block, in which every other net is turned into special wiring of
the same shapes, so the router keeps it as it keeps the power grid. Their new wires are then copied into
`5_5_route_fix.odb`, which the final stage reads. With no marker, the database is written unchanged. The stage
fails when the scratch session crashes, leaves a net unrouted or a marker, when a report line cannot be read, and
when any other net's DEF record differs after the copy. Its work files stay in `build/mrf_engine/route_fix/`.

`make signoff` builds the GDS and the views, runs `signoff run` in full into `build/signoff/full`, and then the project's own
checks on the routed block: the stage-balance report from routed timing, the clock tree report at SS, TT and FF,
the SLVT share, the floorplan and scan-chain check, the scan shift simulation through every chain, the four-state
reset simulation, the bump-map check, and the lockstep simulation of the RTL against the final netlist. The stage
report, the clock report, the SLVT share, the floorplan check, the shift simulation, the reset simulation and the
lockstep simulation each have a twin target ending in `-broken` that runs them on a damaged copy, where they must
fail. The bump-map check was seen failing on a map left from an older floorplan. `make signoff` runs outside CI. In release run r22, on the same slow machine as run r21, synthesis took 4 minutes, the
steps to detailed placement 19, the clock stage 29, global routing with repair and fill 40, detailed routing 212 on 14
threads (eight passes, up to 36 GB of memory; run r21: 240), the repair on the routed database 5, the routed clone
stage 2, the final stage 7, the GDS under a minute and the three views 5. The sign-off run then took 33 minutes on 8
jobs, and the project's own checks after it 24. On the faster machine of run r24, a clean-checkout `make signoff`
took 2 h 52 min: 2 h 20 min to the GDS (detailed routing 84 minutes), 15 minutes of sign-off and 13 of own checks.

`make rtl-lockstep` stands in for sign-off's open `rtl` check. It simulates the RTL and the final netlist side by
side in Icarus Verilog with the same inputs: the link_errors case of tests/cases, then 1,000 cycles of random stubs
and candidate beats, with scan_en low and the nine SRAM macros of both sides filled with the same random words.
Every output except scan_out is compared in every cycle after the first reset. An unknown RTL bit matches
anything, while an unknown netlist bit where the RTL is known counts as a mismatch. Give `LOCKSTEP_NETLIST` to
check another netlist. `make rtl-lockstep-broken` swaps the D inputs of two rc_data flops in a copy of the netlist,
and the check must fail on it. On the final netlists of runs r16 and r18 it passed 3,123 cycles with 727 refined
candidates, in 4 minutes and 1.5 GB of memory. The check is a simulation and not a proof, so logic that these inputs never reach is
not covered.
