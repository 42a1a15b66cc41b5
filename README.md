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

**Status: not signed off (SIGNOFF OPEN), with `rtl` the one check open.** The last sign-off is run r37
([runs/r37_route_fix.rst](runs/r37_route_fix.rst)), the layout of the second supply grid on M8 and M9 (commit
`4ec1403`: one M8 strap 0.2 um wide over every rail but the bottom one, of the rail's own net) with the stub
writer that drops the entries of a half whose `stub_sof` is captured (commit `6d06532`). It is `make signoff` on
run r34's stages up to the routed ECO, with the route fix stage of commit `33e4dee` and the final stage of commit
`2d40e9b`, whose metal ECO lays the M8 strap over the top rail, clipped by the grid script at the core's edge,
at the mesh's full width; the verdict is that of `signoff run` at commit `e620cf3` on the same build. It gave
**SIGNOFF OPEN** with 27 checks passed: setup (+19.1 ps), hold (+2.8 ps), clocks, slew (`electrical`),
`routing`, `drc`, `lvs`, the drop (`ir`: VDD 1.88%, VSS 1.18%), power, the bench with the case `half_reuse`,
coverage, mutants, `equiv` and gate simulation pass. Open and listed in [signoff/pending](signoff/pending):
`rtl`, as a fault of the check, with `make rtl-lockstep` in its place. The project's own stage report misses by
3.3 ps (`link_decode`), and the clock report misses the plan's skew (50.5 ps); both are listed there too. Run
r37's layout is drawn in [runs/r37_layout.png](runs/r37_layout.png), and `runs/signoff.csv` holds its figures.
Runs r36 ([runs/r36_power_edge.rst](runs/r36_power_edge.rst)) and r35
([runs/r35_route_fix.rst](runs/r35_route_fix.rst)) were the same layout with the route fix of `813c706` (11
routing markers; run r35 also with the clipped strap), and run r33
([runs/r33_writer_and_grid.rst](runs/r33_writer_and_grid.rst)) the first grid on M8 and M9, whose straps
crossed rail stacks of the other net (a VDD to VSS short, and 3.52% of drop).

Since run r37, the stage report's measure has been corrected (commit `57ac62a`). It had added twice the clock skew
between a path's launch and capture, plus the setup uncertainty less the CRPR, to each path's data delay, so run
r37's stage figures, and the passes of runs r31 and r33, are not the rule's. The routed repair now takes its path
target from the stage report and slows the early branches of the clock tree by threshold swaps (commits `d98f2fe`
and `3b93d39`), and has not yet run on a routed database. Run r38 rebuilds the layout with these stages
([runs/r38_stage_and_clock.rst](runs/r38_stage_and_clock.rst)); its figures below are of its clock stage, since its detailed route was stopped unfinished.

The SIGNOFF OPEN before it is run r31 ([runs/r31_signoff.rst](runs/r31_signoff.rst)), `make signoff` at commit
`c8ff67d`, with the former stub writer and supply straps on M5 as well, which the requirements' layers do not
allow. It passed every check but `rtl`. What stays open from it is listed in [signoff/pending](signoff/pending).
The RTL was frozen at commit `fe01ab0`, with the outline fixed at 213.84 x 142.56 um, and the stub writer change
is the one RTL change since, made for a failing test. Release 1.0 (tag `v1.0`) is run r22's layout, described
below. Figures below name their run.

Run r31 is the first sign-off of the clock stage of commit `fad9497` ([runs/r28_clock_trials.rst](runs/r28_clock_trials.rst)),
which puts the tree's cells on SLVT, moves every tree buffer to its loads' centre, hangs the SRAM clocks before
the balance and balances to the latest branch, and of the routed stages of commits `e8aab38` and `c8ff67d`
([runs/r32_routed_eco.rst](runs/r32_routed_eco.rst)): they read the SDC after the parasitics, so that the port
budgets count from the register that sign-off chooses, add an ECO for the hold and slew misses that threshold
swaps leave, and check the ECO's routes with the router's own checker. Run r27 (the clock stage of `e436143`)
had failed sign-off on four small misses (hold 4.7 ps, a port register 0.1 ps, four slew pins, one corner
spacing marker; [runs/r27_gated_tree.rst](runs/r27_gated_tree.rst)); run r32 showed the routed stages mend the
first and third on run r27's own routed database, and run r31 has none of them. Run r24 (commit `d9b169d`,
[runs/r24_clean_signoff.rst](runs/r24_clean_signoff.rst)) was the last SIGNOFF OPEN before, with the older clock
stage.

## Targets

| Target | Required | Measured | State | Commit, run |
|---|---|---|---|---|
| Candidate interval | 2 cycles | 2 cycles | met | `c8ff67d`, run r31 (sign-off `bench`), run workload; also in CI |
| Latency, every candidate | constant, at most 29 cycles | 29 cycles, no spread | met | `c8ff67d`, run r31 (sign-off `bench`); also in CI |
| Refit passes | 2 to 4, nearest 50,000 placed cells | 2 | met | `156c708`, runs/r03_pass_count.rst |
| Coverage, lines and branches | 90% | 99.8%, 98.5% | met | `c8ff67d`, run r31 (sign-off `coverage`); also in CI |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | met | `c8ff67d`, run r31 (sign-off `mutants`); also in CI |
| Setup at SS, 891 ps | WNS 0 | runs r36 and r37: +19.1 ps (sign-off `slack`); run r33: +15.1 ps (sign-off `slack`); run r31: +11.2 ps (sign-off `slack`, both modes, every corner); run r24: +22.1 ps; run r27: +1.2 ps | met | `e620cf3`, run r37; `2d40e9b`, run r36; `88a8267`, run r33; `c8ff67d`, run r31 (sign-off `slack`); `d9b169d`, run r24 |
| Hold at FF | WNS 0 | runs r36 and r37: +2.8 ps (sign-off `slack`); run r33: +4.9 ps (sign-off `slack`); run r31: +3.3 ps (sign-off `slack`, both modes); run r24: +2.2 ps; run r27: -4.7 ps, mended at its cause by the routed stages of `e8aab38` ([runs/r32_routed_eco.rst](runs/r32_routed_eco.rst)) | met | `e620cf3`, run r37; `2d40e9b`, run r36; `88a8267`, run r33; `c8ff67d`, run r31 (sign-off `slack`) |
| Clock tree (plan) | 300 ps insertion, 30 ps skew at SS | run r38's clock stage (placement estimate): 280.8 ps mean, 294.4 ps latest, 29.2 ps skew, and a rebuild of run r31's flow to its clock stage 280.3, 292.5 and 30.3 ps, so the skew that runs r33 to r37 lost is lost in routing and extraction; runs r36 and r37: 269.5 ps mean, 298.0 ps latest, 50.5 ps skew, extracted; run r33: 273.2 ps mean, 300.3 ps latest, 45.8 ps skew, extracted; run r31: 268.1 ps mean, 290.0 ps latest, 41.6 ps skew, extracted ([runs/r31_final.clock.txt](runs/r31_final.clock.txt)); the clock stage's placement estimate read 280.8, 293.7 and 26.6 ps (run r28, [runs/r28_clock_trials.rst](runs/r28_clock_trials.rst)); run r27: 292.2, 338.6, 78.2 ps; run r24: 338.5, 376.6, 59.7 ps; run r18: 508.9, 592.5, 145.3 ps | open (run r37: skew) | `3dcb750`, run r38, `make clock-report` on the clock stage's database; `e620cf3`, run r37; `2d40e9b`, run r36; `88a8267`, run r33; `c8ff67d`, run r31, `make clock-report` on the final database |
| Port registers from the mean clock arrival | within 30 ps (plan), 5% of the period at sign-off (44.6 ps) | runs r36 and r37: 18.3, 12.5 and 9.9 ps at SS, TT and FF (own report), sign-off `clocks` 15.9, 12.4 and 11.4 ps; run r31: 15.6 ps at SS, 13.1 ps at TT, 12.1 ps at FF, chain ends included, extracted (own report); sign-off `clocks` 20.3, 17.3 and 15.8 ps; run r27: 28.1, 31.4, 34.2 ps and sign-off 44.66 ps at SS, a miss | met | `e620cf3`, run r37; `2d40e9b`, run r36; `c8ff67d`, run r31 |
| Hold buffers (own aim) | at most 3,000 | runs r36 and r37: 3,933 (3,875 from the clock stage, 58 from global routing, none after; the layout of run r34); run r33: 3,936 (3,875 from the clock stage, 61 from global routing, none after); run r31: 4,189 (4,012 from the clock stage, 177 from global routing, none after): 3,401 on functional D pins, 463 on scan inputs, 287 on SRAM pins, 37 mixed, 1 on scan enable; 2,615 protect paths from input ports and 1,573 paths whose clocks part above the clock gates (at FF on the final database); run r27: 5,725; run r24: 5,859; run r18: 19,996 | open | `e620cf3`, run r37; `2d40e9b`, run r36; `6d06532`, run r33; `c8ff67d`, run r31 (instances named hold*, `scripts/clock_tree_diagnosis.tcl`) |
| SLVT share | at most 28% | runs r36 and r37: 15.2% of 86,452 logic cells; run r33: 15.2% of 86,458 logic cells; run r31: 14.8% of 85,810 logic cells (`make vt-share` on the final database); run r24: 14.3%; run r27: 13.7% | met | `e620cf3`, run r37; `2d40e9b`, run r36; `88a8267`, run r33; `c8ff67d`, run r31 |
| Utilization at the floorplan | 54% | 54.2% (floorplan report, port buffers and tie cells counted) | met | `fe01ab0`, floorplan rebuilt at that commit |
| Outline aspect ratio and area | 1.5, 30,485 um2 | 1.500, 213.84 x 142.56 um | met | `fe01ab0` |
| Stage balance | every stage within 20% of the period of the slowest | run r38, clock stage's database with the placement estimate, data delay: `link_decode` at 607.7 ps is 41.3 ps under the floor of 649.0 ps (slowest `stub_write` at 827.2 ps), a miss; run r37, former measure, which added 2 x (launch - capture) + 27 ps - CRPR to each path: `link_decode` at 698.2 ps against a floor of 701.5 ps; runs r31 and r33 passed on the former measure | open | `57ac62a`, run r38, `make stage-report` on the clock stage's database; `e620cf3`, run r37 |
| Datapath registers above 32 sinks | none, clones listed | none on run r31's routed netlist (final stage's check); the registers that drive split clock gates are cloned in the clock stage (clones in the hand-off clone list) | met | `c8ff67d`, run r31 |
| Placed cells | about 50,000 (the plan corrects it to about 90,000) | runs r36 and r37: 86,452 logic cells on the final database, sign-off `size` 70,102 cells, buffers and ties aside; run r31: 85,810 logic cells (run r24: 87,529; run r21: 88,873; run r18: 101,484); run r31's sign-off `size` counted 69,550 | open | `e620cf3`, run r37; `2d40e9b`, run r36; `c8ff67d`, run r31 |
| Static IR drop | 3% per rail | runs r36 and r37 (second grid on M8 and M9): VDD 1.88% (13.2 mV), VSS 1.18% (8.25 mV) (sign-off `ir`); run r35 (the same, with the clipped top strap): VSS 8.27 mV; run r33 (first grid on M8 and M9): VDD 3.52%, VSS 3.32%, a miss; run r31 (M5 straps as well): VDD 1.87% (13.1 mV), VSS 1.32% (sign-off `ir`); second grid (`4ec1403`), estimate only: on run r33's clock-stage placement at default activity the worst drop falls from 50.4 to 38.8 mV on VDD and from 57.5 to 42.8 mV on VSS, and west of the stub-bank wall to a third or less ([runs/r34_grid_two.rst](runs/r34_grid_two.rst)) | met | `e620cf3`, run r37 (sign-off `ir`); `2d40e9b`, run r36; `813c706`, run r35; `88a8267`, run r33; `c8ff67d`, run r31 (sign-off `ir`) |
| Power, sustained traffic | no bound in the requirements (1.5 mW per SRAM macro assumed) | runs r36 and r37: 61.42 mW at TT (sign-off `power`); run r31: 60.68 mW; run r24: 60.0 mW; run r27: 58.77 mW | no bound | `e620cf3`, run r37; `2d40e9b`, run r36; `c8ff67d`, run r31 (sign-off `power`) |
| Global route overflow | none | 0 on M2 to M7 | met | `ccb5ea5`, run r30 (used by run r31) |
| Routing, antennas, DRC, LVS | clean | run r37 (second grid, route fix of `33e4dee`): `routing` passes (no violation, no short, no open), `drc` passes in its 66 sampled windows and `lvs` passes (no short, no open); the route fix keeps 14 of the detailed route's markers, which break only the clock nets' wider spacing ([runs/r37_route_fix.rst](runs/r37_route_fix.rst)); run r36 (same routed block as run r35): `routing` had 11 markers (9 M3 corner spacing on the routed ECO's scan-enable nets, one V6 cut spacing and one M4 end-of-line keep-out left by the detailed route), and `drc` 3 in its 66 sampled windows (2 M3.S.6 and one V6, at the routing markers) ([runs/r36_power_edge.rst](runs/r36_power_edge.rst)); run r35 (same routed block): `drc` 24, of them 20 M8.L.1 and one M8.S.5 along the top edge, where the M8 strap over the top rail was clipped to 0.109 um ([runs/r35_route_fix.rst](runs/r35_route_fix.rst)); run r34 (same layout): the detailed route ended with 17 markers, none at a supply stack; run r33: `routing`, `drc` and `lvs` fail (one VDD to VSS short on M8 at a rail stack, 412 M8 and 3,018 V8 markers at the grid's stacks, 34 corner spacing markers on route fix nets); run r31: `routing`, `drc` and `lvs` pass; the detailed route ended with no marker; ASAP7 has no antenna rules; run r27's corner spacing marker came from the route fix stage's scratch route, which now checks its routes with the router's checker ([runs/r32_routed_eco.rst](runs/r32_routed_eco.rst)) | met | `e620cf3`, run r37 (sign-off `routing, drc, lvs`); `2d40e9b`, run r36; `813c706`, run r35; `f8101d1`, run r34; `88a8267`, run r33; `c8ff67d`, run r31 (sign-off `routing, drc, lvs`) |
| Layers | M1 to M7 for signals, M8 and M9 for power | runs r36 and r37: the second grid on M8 and M9 only, with an M8 strap over every rail but the bottom one; the floorplan check's `routing layers` passes on the final database (signals on M1 to M7, supply straps on M8 and M9, 48,916 via-stack pads) and sign-off's `routing` finds no net above M7; its drop, `drc` and `lvs` pass (rows above); run r35, the same routed block, had the strap over the top rail clipped to 0.109 um, which broke two M8 rules; run r33: the first grid on M8 and M9 only, which fails `drc`, `lvs` and `ir` (rows above); run r31 had supply straps on M5 as well | met | `e620cf3`, run r37 (`make check-floorplan` on the final database, sign-off `routing`); `813c706`, run r35; `88a8267`, run r33 |
| Slew | 320 ps on data pins, 60 ps on clock pins | run r37: no data pin over the limit, worst 316.5 ps at SS on a clock gate's SE pin (sign-off `electrical`), run r36: 315.2 ps, after the routed ECO moved 19 of the scan-enable net's 95 loads (run r33: 93); the final stage counts 0 pins over; run r33: 59 scan-enable pins over, up to 497.2 ps at SS; run r31: no data pin over the limit, worst 311.1 ps at SS (sign-off `electrical`); clock pins at most 47.1 ps at TT (sign-off `clocks`); run r27: 4 scan-enable pins at 325 ps, mended at their cause by the routed ECO ([runs/r32_routed_eco.rst](runs/r32_routed_eco.rst)) | met | `e620cf3`, run r37 (sign-off `electrical`); `2d40e9b`, run r36; `88a8267`, run r33; `c8ff67d`, run r31 (sign-off `electrical, clocks`) |
| Scan chains | 16, shifted through | runs r36 and r37: 16 chains (15 of 855 and 1 of 854 flops) shift, no SRAM enable in shift; run r33: 16 chains (15 of 855 and 1 of 854 flops) shift, no SRAM enable in shift; run r31: 16 chains (11 of 849 and 5 of 848 flops, run r31's chain list) shift with their listed lengths and inversions, no SRAM enable active in any shift cycle | met | `e620cf3`, run r37; `2d40e9b`, run r36; `88a8267`, run r33; `c8ff67d`, run r31, `make scan-shift` |
| Gate simulation | the bench on the synthesized and the final netlist | 24 of 24 runs pass (sign-off `gatesim`) | met | `e620cf3`, run r37; `2d40e9b`, run r36; `c8ff67d`, run r31 (sign-off `gatesim`) |
| Netlist against the RTL | sign-off `equiv` and `rtl` pass | `equiv` passes; `rtl` still reports 64 folded refit registers (64 of 13,916 on run r31's netlist, as on runs r21 to r27), listed as a fault of the check; `rtl` reports 64 of 14,016 on runs r35's to r37's; `make rtl-lockstep` passes 3,123 cycles with 727 refined candidates on run r37's netlist, as on runs r35's and r31's | open (tool) | `e620cf3`, run r37; `2d40e9b`, run r36; `813c706`, run r35; `c8ff67d`, run r31 (sign-off `equiv, rtl`, and `make rtl-lockstep`) |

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
generator's output, runs `signoff run --only lock,design,bench,coverage,mutants`, the testbench's runs on the
RTL built with three and with four passes, against vectors that `tests/gen_cases.py` writes for that pass count
(`make test-passes`, `scripts/pass_bench.py`; sign-off's bench builds the engine at its default of two passes
and overrides no parameter, so it never simulates the code that only three or four passes elaborate), also
shown failing on a copy with the reset condition of the four-pass valid chain inverted, the flow through global
placement, `signoff run --early` on the placed database, the floorplan and scan check (also shown failing on a
database with a macro turned the wrong way), and checks that the committed bump map matches the floorplan. It
passed from a fresh clone with an empty HOME at commit `abc33ff` in 14 minutes, while a layout run shared the
machine, again at commit `97838dc`, at commit `249e442` in 15 minutes while a sign-off run shared it, at commit
`3571e81` in 13 minutes, at commit `432c1c5` in 14 minutes (with the changed synthesis script: 73,537 cells), at commit `b0ead93`
in 14 minutes while detailed routing shared the machine, at commit `673f308` in 15 minutes while a detailed
route shared the machine, at commit `bbb3126` in 21 minutes while the clock stage shared it, at commit
`e89e6a2` in 23 minutes while a sign-off run shared it, at commit `6bbccb7` in 20 minutes while the global
route of run r22 shared it, at the tag `v1.0` (`7d682b9`) in 19 minutes, and at commit `e436143` in 10 minutes while a global route shared the machine, at commit `b2cef44` in 13 minutes while a detailed route shared it, at commit `8b9ef06` in 10 minutes, at commit `24b3fc1` in 14 minutes while run r31's own checks shared the machine, at commit `6642f5a` in 11 minutes while run r33's clock stage shared it, at commit `6ed7682` in 12 minutes while run r33's own checks shared it, at commit `1310989` in 11 minutes, at commit `5ba7498` in 12 minutes, at commit `b1705c5`, the first with the three- and four-pass benches, in 26 minutes, and at commit `b623acc` in 24 minutes.

## Building

`make gds` runs the whole flow into `build/mrf_engine/`, saving a database after each stage: synthesis, the
floorplan with its power grid, global placement, register cloning, repair and detailed placement (`make place`),
the clock tree with scan stitching and timing repair (`make clock`), global routing with repair and fill (`make
route-global`), detailed routing (`make route-detail`), threshold swaps on the failing setup and hold paths of
the extracted layout, read with the SDC after the parasitics (`make route-repair`), an ECO on the routed
database (`make route-eco`: clones of any datapath register left above 32 sinks, hold buffers before the
endpoints that the swaps left under 2 ps at FF, and a buffer for the far loads of any net left over the slew
limit, placed in filler space and left unrouted), a route of the ECO's nets and of the nets left on the router's
markers with every other wire held (`make route-fix`, see below), and the final database, DEF, netlist, SDC and SPEF (`make final`) with the GDS.
The final stage first lays the M8 strap over the top rail, which the grid script's pdngen clips at the core's
edge to 0.109 um, again at the mesh's 0.2 um, centred on the rail (`flow/mrf_engine/power_edge.tcl`), so that the
rail stacks' M8 pads lie inside it: a metal ECO on the routed database, since a changed grid script would
rebuild the layout from the floorplan. `make views` writes the hand-off timing models at SS, TT and FF, each in an OpenROAD session of its own,
and the abstract LEF into `build/mrf_engine/views/`. `make handoff` collects them with the GDS, the netlist, the SPEF,
the SDC of both modes and a timing summary into `build/mrf_engine/handoff/`, as described in
[doc/integration.rst](doc/integration.rst). A stage is rebuilt when the content of its inputs changes.
Link `build/` to a folder of its own first if the checkout should stay small.

The detailed route can end with a few markers that its own passes do not clear, and a plain detailed route of the
routed block reroutes every net. `make route-fix` therefore routes only the nets that the routed ECO left
without wires and the nets named on the markers of `5_2_route_drc.rpt`, but for the markers of a net's wider
spacing only: a clock net's rule asks twice the layer's spacing, which its wire cannot keep from the shapes of a
flop whose pin it reaches, and a marker between wires whose gap is at least the LEF's spacing breaks that rule
only. Those markers are kept, and sign-off's routing check, which holds such nets to the LEF's spacing, judges
them. A net without wires, such as one that holds only an SRAM output pin, is held with the rest. The nets are
routed in a second OpenROAD session on a DEF copy of the block, in which every other net is turned into special
wiring of the same shapes, so the router keeps it as it keeps the power grid. Their new wires are then copied
into `5_5_route_fix.odb`, which the final stage reads. The router does not judge corner spacing against special
wiring, so the router's checker (`drt::check_drc`) then reads the spliced block around each routed net, in a
session of its own, since in the stage's own session it keeps the block as it first read it. Where a routed
net's shape ends on one track next to the end of another net's shape on the next track, with no parallel run,
a patch lengthens the routed net's shape 10 nm past the other one (`flow/mrf_engine/route_fix_patch.tcl`), so
that the layer's spacing, which the gap meets, applies instead of the corner spacing, and the checker reads the
block again. A marker left frees its other net, which is routed too, in up to three rounds. The scratch route's
own markers free their held nets for the next round in the same way. When the scratch route still leaves
markers in the third round, or only markers against a cell's own shapes, which no round can free, the marker
nets keep the detailed route's wires and markers, and a last round routes only the routed ECO's nets. Markers
left then stay: the count beside `5_5_route_fix.odb` holds them with the kept ones, and sign-off's routing check
judges them. With no marker and no ECO net, the database is written unchanged. The stage fails when the scratch
session crashes or leaves a net unrouted, when the checker's session fails or writes no report, when a report
line cannot be read, and when any other net's DEF record differs after the copy. Its work files stay in `build/mrf_engine/route_fix/`.

`make signoff` builds the GDS and the views, runs `signoff run` in full into `build/signoff/full`, and then the project's own
checks: on the routed block the stage-balance report from routed timing, the clock tree report at SS, TT and FF,
the SLVT share, the floorplan and scan-chain check, the scan shift simulation through every chain, the bump-map
check, and the lockstep simulation of the RTL against the final netlist, and on the RTL and the synthesized netlist
(`1_synth.v`) the four-state reset simulation. The stage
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
