The layout of the tree whose clock gates drive their flops (run r27, to global routing)
======================================================================================

Run r27 is the layout of the clock stage adopted from run r26's trials (``runs/r26_clock_trials.rst``). It ran in a
clone of this repository whose ``build/`` was linked to a new, empty folder at the start of the session: ``make
place`` at commit ``947d65e``, then ``make route-global`` and ``make signoff SIGNOFF_ARGS=--record`` at commit
``e436143``. The detailed route had not ended when the session had to stop, which ended the run (see the end of
this record), so nothing of run r27 was signed off. Stages are rebuilt when the content of their inputs changes, so the changed clock library
(``flow/lib/clock.tcl``, part of every stage's inputs) rebuilt the floorplan and placement stages at ``e436143``; only
synthesis, whose inputs did not change, is ``947d65e``'s. Every stage therefore ran from the committed files of
``e436143``, as a fresh clone of it would, on 8 threads (14 in detailed routing).

Two tries stopped in the clock stage before it (segmentation faults in its ``repair_design``, see run r26's record);
commits ``e8a03e9`` and ``e436143`` are the fixes.

Clock stage
-----------

From ``build/mrf_engine/logs/4_cts.log`` (827 s):

.. code-block:: text

   clock: 140 clock gates split, 731 copies added
   clock: clock gates sized: ICGx5_ASAP7_75t_L 443 ICGx8DC_ASAP7_75t_L 435
   clock: 216 delay buffers of the tree builder removed
   [INFO RSZ-0026] Removed 2640 buffers.
   clock: 2640 buffers below the clock gates removed
   upsize_late_feeds: target 299.3 ps, 43 buffers swapped to BUFx16f_ASAP7_75t_L
   balance_clock_branches: round 6, target 299.8 ps, 0 branches moved, 594 buffers added and 120 taken back so far
   clock: furthest port register 20.7 ps from the mean at u_road.u_writer.binning\[4\].bin\[2\]_reg, 0 beyond 25 ps
   stage 4_cts
   wns_ps -1.4
   hold_wns_ps 10.2
   cells 86186

The tree on the stage's database, at SS on the placement estimate (``runs/r27_clock_tree.txt``, picture
``runs/r27_clock_tree.png``): flops from 286.3 to 352.6 ps, mean 309.4 ps, skew 66.3 ps (run r20's record of the
tree before: 355.8 ps and 60.1 ps). A gated flop's path is now 275.3 ps to its gate, 32.7 ps through the gate and
1.7 ps of wire; the skew inside one gate's flops is at most 8.8 ps. The tree has 878 gates (402 before) with 1 to
40 flops each, a median of 12.

``make clock-report`` on the same database (``scripts/clock_tree_report.py --db build/mrf_engine/4_cts.odb``, one
session a corner, placement estimate; ``runs/r27_cts.clock.txt``):

.. code-block:: text

   corner  reg min reg mean  reg max     skew sram min sram mean sram max    setup     hold     port
   SS        286.3    309.4    352.6     66.3    238.1    273.9    296.1    149.0   -129.0     18.2
   TT        218.3    238.7    281.5     63.2    183.7    210.9    227.5    120.2   -102.8     13.0
   FF        179.9    199.0    243.2     63.2    152.3    175.1    188.7    104.1    -89.0     12.2

   SS   insertion delay at most 300 ps               FAIL  352.6 ps
   SS   register skew at most 30 ps                  FAIL  66.3 ps
   SS   port registers within 30 ps of the mean      PASS  18.2 ps (u_road.u_writer.stub_port_data[171]_reg)
   TT   port registers within 30 ps of the mean      PASS  13.0 ps (u_road.u_writer.stub_port_data[171]_reg)
   FF   port registers within 30 ps of the mean      PASS  12.2 ps (pt_out[296]_reg)

The report judges insertion by the latest register (352.6 ps), so the plan's 300 ps is missed at the clock stage
already, by the latest quarter of the branches that the balance leaves as built. Run r24's final database read
376.6 ps latest, 338.5 ps mean and 59.7 ps skew, extracted, with its port registers at 25.3, 20.5 and 23.2 ps;
the routed and extracted figures of run r27 are not known.

Global route
------------

From ``5_1_route_global.log`` (1,048 s): ``worst slack max 0.5``, ``worst slack min 12.0``, no overflow (0 / 0 / 0 on
the final congestion report), 235 hold buffers added.

Hold buffers
------------

Counted as instances named ``hold*``, as in earlier runs: 5,490 in the clock stage's database and 5,725 after global
routing (run r24: 5,726 and 5,859). ``scripts/clock_tree_diagnosis.tcl`` at FF on the global-route database split
them by the class of the pin they protect: 4,367 on functional D pins, 789 on SRAM inputs, 491 on scan inputs, 73
mixed and 5 on scan-enable paths. Matched by the first protected pin each buffer reaches to that pin's worst hold
path (``hold_pairs.tsv``), 3,083 buffers protect paths launched from an input port (2,850 of them on D pins) and
2,636 paths between registers whose clocks part above the gates; 1 sits on a path inside one leaf, and 5 were not
matched. The flatter tree took 236 buffers out of the clock stage's count and 134 out of the global route's. More
than half of the buffers are set by the input ports' hold budgets, which count from the mean clock arrival, not by
the tree, and the aim of 3,000 is not reached.


Detailed route of the first session, to the stop
-------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` started at 20:02 UTC with the detailed route on 14 threads. By 22:38 UTC its
passes had left 30,126, 4,162, 3,135, 132, 25, 14 and 14 violations (run r24: 21,311, 2,294, 1,530, 42, 8, 8, 1
and 1 in 84 minutes), with a peak of 35.8 GB, and the next pass was running. The session then had to stop, which
ended the run. Why the first passes left more violations than run r24's was not traced; the 878 gates at their
groups' centres, each with a clock net of its own, are a guess. Not run: the routed repair, the final stage, the
GDS, the views, ``signoff run`` and the project's own checks, so the new tree has no routed and extracted clock
figures, no sign-off and no final hold-buffer count. The layout picture and ``runs/signoff.csv`` stayed run r24's then.


Run r27 made again, to sign-off
-------------------------------

In the next session the build folder was gone, so run r27 was made again: ``make signoff SIGNOFF_ARGS=--record``
in a fresh clone of commit ``e75023f`` (whose flow equals ``e436143``'s) with ``build/`` linked to a new, empty
folder, from 22:56 to 02:51 UTC. The checkout did not change while it ran. For most of its detailed route it
shared the machine with the clock trials of run r28 and their clock stage and global route on 8 threads
(``runs/r28_clock_trials.rst``) and with one CI run. Stage times (``logs/times.txt``, s):

.. code-block:: text

   1_synth 108  2_floorplan 85  3_1_place_global 148  3_2_clone 57  3_3_place 150  4_cts 652
   5_1_route_global 913  5_2_route_detail 9681  5_3_route_repair 244  5_4_route_eco 49  5_5_route_fix 106
   6_final 187  6_gds 10  7_views_SS 45  7_views_TT 40  7_views_FF 40

The clock stage and global route repeated the first session's figures (2,640 buffers removed, 594 balance
buffers added and 120 taken back, wns -1.4 ps and hold +10.2 ps; global route +0.5 ps and +12.0 ps, 235 hold
buffers), and the detailed route the same markers pass by pass: 30,126, 4,162, 3,135, 132, 25, 14, 14 and, in the
eighth pass, 6. The routed repair made 831 threshold swaps (round 10: 3 paths over 880 ps, longest 908.5 ps). The
routed clone stage found no datapath register above 32 sinks. The route fix stage read 6 markers, all on
``net12556``, routed it again with 0 markers, and left every other net as it was. The final stage read setup
+12.3 ps and hold +0.3 ps. Instances named ``hold*`` in the final database: 5,725, as after global routing.

Sign-off (``build/signoff/full``, 8 jobs, about 15 minutes):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 140 s
           fail slew/func/SS: 4 pins over; worst u_link_rx.u_refit1_s8_coef_gate.u_icg_split2/SE 0.3251 ns (at most 0.32), u_link_rx.u_refit1_s8_coef_gate.u_icg_split3/SE 0.325 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 140 s
           fail hold/func/FF: -0.004734 ns (at least 0), scan_in[5] to phi_window[0]_reg/SI; 3 of 29449 endpoints miss, by 0.00796 ns in all
           fail hold/shift/FF: -0.004734 ns (at least 0), scan_in[5] to phi_window[0]_reg/SI; 7 of 43906 endpoints miss, by 0.02117 ns in all
   OPEN  rtl          5 of 6 items passed, 315 s
           fail registers: 64 of 13916 registers' next states differ from the RTL: u_refit_chain.refit1.s3_dcurv[0], ...
   FAIL  clocks       9 of 10 items passed, 738 s
           fail port_skew/func/SS/clk: 0.044655 ns (at most 0.04455), u_config_regs.bank_check_z_window[11]_reg/CLK at 0.3136, mean 0.2689; 1 of 1236 port registers over
   FAIL  routing      5 of 6 items passed, 798 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net12556 and u_road.u_writer.bank[2].lane_queue[5].entry0_clk_split1 at 7.839 63.259 um
   SIGNOFF FAIL mrf_engine (not signed off): 23 passed; failed: routing, slack, clocks, electrical; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other class passed (DRC, LVS, IR drop, power, gate simulation, equiv, the bench, coverage, mutants and the
rest). The figures that ``--record`` wrote are in ``runs/signoff.csv``: setup +1.2 ps, hold -4.7 ps, power 58.77
mW (run r24: 59.99), wire length 625,545 um, cell area 12,801.3 um2.

The four misses, each small and each on a cause that the clock stage of run r27 brought in, were read from the
sign-off lines and not traced further in this session:

* ``electrical``: four SE pins of the split copies of one clock gate (``u_refit1_s8_coef_gate``) read 325 ps of
  slew against 320 at SS: the gate copies load the scan-enable nets, and the flow's repair on the estimate left
  them just under its limit.
* ``slack``: hold at FF misses by 4.7 ps on three endpoints, from ``scan_in[5]`` to an SI pin; the routed repair
  swaps thresholds and adds no buffer.
* ``clocks``: one port register, ``u_config_regs.bank_check_z_window[11]_reg``, lies 44.66 ps after the mean at
  SS on the extracted layout, 0.1 ps over sign-off's 5% of the period; the clock stage aligns port registers to
  25 ps on the placement estimate.
* ``routing``: one Corner_Spacing marker on M3 between ``net12556``, the net the route fix stage routed again,
  and a clock net of a split gate. The route fix stage checks the router's markers, which were 0 after it.

The ``rtl`` item fails on the same 64 register next states as in runs r21 to r24 (13,916 registers here), on its
pending row. The four misses are listed in ``signoff/pending``, item by item, with their figures and causes;
they are misses of run r27, to be mended at their causes in the next run of the flow (a scripted stage on the
routed database for what the clock stage of commit ``fad9497`` still leaves).

The project's own checks, on the final database with its SPEF:

* Clock report (``runs/r27_final.clock.txt``): fails against the plan: 292.2 ps mean, 338.6 ps latest and 78.2 ps
  skew at SS (the clock stage's estimate read 309.4, 352.6 and 66.3 ps, so routing took 17 ps off the mean and
  added 12 ps of skew); port registers within 28.1 ps at SS, 31.4 ps at TT and 34.2 ps at FF, so TT and FF miss
  the plan's 30 ps (run r24: 25.3, 20.5 and 23.2 ps). Its broken twins failed.
* Stage report (``runs/r27_final.stage.txt``): passes; slowest judged stage ``stub_write`` at 879.9 ps, floor
  701.7 ps; 11,779 registers placed by their clock gate and 1,800 ungated ones by name. Its broken twin failed.
* SLVT share 13.7% (11,913 of 86,642 logic cells): passes; the broken twin failed.
* Floorplan and scan-chain check, scan shift through 16 chains, reset simulation, bump map: pass; each broken
  twin failed.
* Lockstep simulation of the RTL against the final netlist: 3,123 cycles, 727 refined candidates, no mismatch;
  the broken twin failed.

``make signoff`` exited 1. The layout picture of run r27, from its ``6_final.def`` with
``scripts/layout_picture.py``, is ``runs/r27_layout.png``. ``make handoff`` was not run.
