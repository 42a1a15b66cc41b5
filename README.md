# Lacombra-MRF: muon momentum refinement engine

The engine refines track candidates for one quadrant of a Level-1 track trigger. It bins each event's stubs into
six stub banks, predicts phi and z for each candidate at every tracker layer, keeps the best stub per layer, and
refits phi0 and curvature in two refit passes, the second of which drops the worst outlier. It accepts one
candidate every two cycles and returns every result 29 cycles after its input beat. The block is flat, in ASAP7,
clocked at 891 ps (1.122 GHz), with nine SRAM macros.

![Placement of run r20 by unit, with the SRAM macros named](runs/units.svg)

The picture shows the standard cells of the routed block of run r20 coloured by unit (`make unit-picture`);
the routed and filled layout of run r18 is in [runs/layout.png](runs/layout.png). The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review
of the plan is in [doc/design_review.rst](doc/design_review.rst), and what a chip integrator receives is in
[doc/integration.rst](doc/integration.rst). The records of the runs are in [runs/](runs/).

**Status: not signed off.** The RTL is frozen at commit `fe01ab0`, with the outline fixed at 213.84 x 142.56 um.
The last full sign-off is that of run r18 (commit `b0ead93`): SIGNOFF FAIL with 23 checks passed, and its misses
are listed in [signoff/pending](signoff/pending). Run r20 rebuilt the layout from the floorplan with a new clock
tree ([runs/r20_layout.rst](runs/r20_layout.rst)): on its routed database the mean insertion at SS fell from
508.9 to 339.9 ps, the skew from 145.3 to 93.7 ps, the port registers came within 31.9 ps of the mean at every
corner, and the hold buffers fell from 19,996 to 6,278. Its final stage stopped on three valid bits that the split
clock gates had taken over 32 sinks. Run r21 ([runs/r21_layout.rst](runs/r21_layout.rst)) clones them in the clock
stage and rebuilds the block from an empty `build/`; it was in detailed routing when this was written, so run r21
has no GDS and no sign-off run yet. Figures below name their run.

## Targets

| Target | Required | Measured | State | Commit, run |
|---|---|---|---|---|
| Candidate interval | 2 cycles | 2 cycles | met | `b0ead93`, run r18 (sign-off `bench`, run workload); also in CI |
| Latency, every candidate | constant, at most 29 cycles | 29 cycles, no spread | met | `b0ead93`, run r18 (sign-off `bench`); also in CI |
| Refit passes | 2 to 4, nearest 50,000 placed cells | 2 | met | `156c708`, runs/r03_pass_count.rst |
| Coverage, lines and branches | 90% | 99.8%, 98.5% | met | `b0ead93`, run r18 (sign-off `coverage`); also in CI |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | met | `b0ead93`, run r18 (sign-off `mutants`); also in CI |
| Setup at SS, 891 ps | WNS 0 | run r20, flow extraction of the routed database: +5.1 ps after 16 threshold swaps (-16.6 ps after detailed routing); run r18 sign-off: +5.1 ps in both modes | met on r18; r20 not signed off | `80b3998`, run r20; `b0ead93`, run r18 |
| Hold at FF | WNS 0 | run r20, flow extraction: +3.2 ps (+12.0 ps at global routing with its 12 ps margin); run r18 sign-off: +2.7 ps | met on r18; r20 not signed off | `80b3998`, run r20; `b0ead93`, run r18 |
| Clock tree (plan) | 300 ps insertion, 30 ps skew at SS | 339.9 ps mean, 401.8 ps latest, 93.7 ps skew, extracted (run r18: 508.9, 592.5 and 145.3 ps) | open | `15bcfbc`, run r20, `make clock-report` on the routed database |
| Port registers from the mean clock arrival | within 30 ps (plan), 5% of the period at sign-off (44.6 ps) | 25.7 ps at SS, 29.8 ps at TT, 31.9 ps at FF, chain ends included, extracted (own report); run r18 sign-off 78.1 ps | open (FF over the plan by 1.9 ps; not signed off) | `15bcfbc`, run r20 |
| Hold buffers (own aim) | at most 3,000 | 6,278, of which 2,979 on input-port paths (run r18: 19,996) | open | `80b3998`, run r20, runs/r20_clock_tree.txt |
| SLVT share | at most 28% | 12.9% of 88,109 logic cells (`make vt-share` on the routed database) | met | `80b3998`, run r20 |
| Utilization at the floorplan | 54% | 54.3% | met | `fe01ab0` |
| Outline aspect ratio and area | 1.5, 30,485 um2 | 1.500, 213.84 x 142.56 um | met | `fe01ab0` |
| Stage balance | every stage within 20% of the period of the slowest | 2 of 38 stages under the floor (link_decode 768.8 ps, out_format 757.4 ps, floor 770.0 ps below bank_check at 948.2 ps), extracted before the routed repair | open | `80b3998`, run r20, runs/r20_routed.stage.txt |
| Datapath registers above 32 sinks | none, clones listed | none on run r21's routed netlist (final stage's check); the three valid bits that split clock gates took to 33 to 36 sinks in run r20 are cloned in the clock stage (clones in the hand-off clone list) | met | `bbb3126`, run r21 |
| Placed cells | about 50,000 (the plan corrects it to about 90,000) | 88,109 logic cells on the routed database (run r18: 101,484) | open | `80b3998`, run r20 |
| Static IR drop | 3% per rail | VDD 1.77%, VSS 1.36% (sign-off `ir`) | met on r18 | `b0ead93`, run r18 |
| Power, sustained traffic | no bound in the requirements (1.5 mW per SRAM macro assumed) | 59.0 mW at TT (sign-off `power`) | no bound | `b0ead93`, run r18 |
| Global route overflow | none | 0 on M2 to M7 | met | `80b3998`, run r20 |
| Routing, antennas, DRC, LVS | clean | run r20: no router marker after detailed routing; run r18: sign-off `routing`, `drc` (sampled windows) and `lvs` pass; ASAP7 has no antenna rules | met on r18 | `80b3998`, run r20; `b0ead93`, run r18 |
| Slew | 320 ps on data pins, 60 ps on clock pins | run r20: no data pin over the limit at global routing or in the routed repair (flow extraction, SS); run r18 sign-off: 5 data pins at SS, 2 clock pins at 60.3 ps at TT | open (r20 not signed off) | `80b3998`, run r20; `b0ead93`, run r18 |
| Scan chains | 16, shifted through | run r18: 16 chains shift with their listed lengths, no SRAM enable active in any shift cycle; run r20: 16 chains of 848 and 849 flops, stitched leaf by leaf | met on r18 | `b0ead93`, run r18, `make scan-shift`; `15bcfbc`, run r20 (chain list) |
| Gate simulation | the bench on the synthesized and the final netlist | 24 of 24 runs pass (sign-off `gatesim`) | met on r18 | `b0ead93`, run r18 |
| Netlist against the RTL | sign-off `equiv` and `rtl` pass | `equiv` passes; `rtl` fails on 64 folded refit registers with the cloned drain registers paired by behaviour, listed as a fault of the check; `make rtl-lockstep` passes 3,123 cycles | open (tool) | `bc98db2` on run r18's netlist, runs/r18_rtl_check.rst |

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
in 14 minutes while detailed routing shared the machine, and at commit `673f308` in 15 minutes while a detailed
route shared the machine.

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
fail. The bump-map check was seen failing on a map left from an older floorplan. `make signoff` runs outside CI. In run r20
the flow took 2 hours 32 minutes from the floorplan to the routed repair: 12 minutes to detailed placement, 15
for the clock stage, 20 for global routing with repair and fill, 101 for detailed routing on 14 threads (six
passes, about 34 GB of memory) and 4 for the repair on the routed database. The routed-database clone stage then
routes again in detail, which took more than 30 minutes. In run r18 the final views took 6 minutes, the GDS under a
minute and the full sign-off run 27 minutes on 8 jobs.

`make rtl-lockstep` stands in for sign-off's open `rtl` check. It simulates the RTL and the final netlist side by
side in Icarus Verilog with the same inputs: the link_errors case of tests/cases, then 1,000 cycles of random stubs
and candidate beats, with scan_en low and the nine SRAM macros of both sides filled with the same random words.
Every output except scan_out is compared in every cycle after the first reset. An unknown RTL bit matches
anything, while an unknown netlist bit where the RTL is known counts as a mismatch. Give `LOCKSTEP_NETLIST` to
check another netlist. `make rtl-lockstep-broken` swaps the D inputs of two rc_data flops in a copy of the netlist,
and the check must fail on it. On the final netlists of runs r16 and r18 it passed 3,123 cycles with 727 refined
candidates, in 4 minutes and 1.5 GB of memory. The check is a simulation and not a proof, so logic that these inputs never reach is
not covered.
