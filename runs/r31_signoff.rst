Sign-off of the SLVT clock stage with the routed stages of c8ff67d (run r31)
===========================================================================

Run r31 is ``make signoff SIGNOFF_ARGS=--record`` in the checkout of run r30 at commit ``c8ff67d``. Run r30 had
built every stage from synthesis to global routing from an empty ``build/`` at commit ``ccb5ea5``; the commits
since change no input of those stages, so their content stamps held and ``make`` reused them, and it ran the
detailed route, the routed stages, the GDS, the views, ``signoff run`` and the project's own checks. The clock
stage is that of commit ``fad9497`` (``runs/r28_clock_trials.rst``); the routed repair, routed ECO, route fix
and final stages are those of commits ``e8aab38`` and ``c8ff67d`` (``runs/r32_routed_eco.rst``).

The first detailed route of this run was stopped by the kernel for memory at 1 h 26 min, when a trial's ECO route
ran beside it (``runs/r32_routed_eco.rst``); ``make route-detail`` was started again and the rest followed in one
``make signoff``.

Flow
----

.. code-block:: text

   1_synth 92  2_floorplan 73  3_1_place_global 132  3_2_clone 54  3_3_place 141  4_cts 552  5_1_route_global 963
   5_2_route_detail 10390  5_3_route_repair 232  5_4_route_eco 46  5_5_route_fix 2  6_final 192  6_gds 10
   7_views_SS 46  (seconds; stages to global route from run r30)

* Clock stage and global route: run r30's figures, equal to run r28's (4,012 hold buffers at the clock stage,
  4,189 after global routing; global route setup 0.0 ps, hold +12.0 ps, no overflow).
* Detailed route on 14 threads: 29,639, 4,274, 3,075, 160, 25, 15, 15 and 0 markers in its eight passes, 10,390 s.
* Routed repair: port budgets from ``u_refit_chain.refit2.s3_dcurv[0]_reg_clone1`` (the SDC read after the
  parasitics); setup -40.7 ps before and +5.2 ps after threshold swaps; no hold round had a cell to move; the slew
  rounds moved one driver to SLVT and left no pin over the limit; path rounds ended at 885.4 ps in round 10; 334
  swaps. It listed no hold endpoint under 2 ps and no slew pin, so the routed ECO added nothing and the route fix
  stage, with no marker and no ECO net, left the database as it was.
* Final stage: setup +11.2 ps at SS, hold +3.3 ps at FF (functional mode).

Sign-off
--------

``build/signoff/full``, 8 jobs, 837 s for the longest class:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   OPEN  rtl          5 of 6 items passed
           fail registers: 64 of 13916 registers' next states differ from the RTL: u_refit_chain.refit1.s3_dcurv[0], ... [open: tool: ...]
   figures: ... cell_area_um2=12735 wire_length_um=6.1918e+05 power_mw=60.682 period_ns=0.891 setup_slack_ns=0.011215 hold_slack_ns=0.003278 ...
   SIGNOFF OPEN mrf_engine (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every class passes but ``rtl``, which fails on the same 64 register next states as in runs r21 to r27, on its
'tool:' pending row (retried here with signoff 1.6d). Figures: setup +11.2 ps at SS, hold +3.3 ps at FF, both
modes; worst data slew 311.1 ps at SS; clock pin slew at most 47.1 ps at TT; port registers within 20.3, 17.3 and
15.8 ps of the mean at SS, TT and FF (sign-off's limit 44.55 ps); IR drop 1.87% on VDD and 1.32% on VSS; power
60.68 mW at TT; wire length 619,180 um; 69,550 cells in sign-off's size count. ``--record`` rewrote
``runs/signoff.csv`` with these figures.

Own checks on the final database with its SPEF
----------------------------------------------

* Clock report (``runs/r31_final.clock.txt``): 268.1 ps mean and 290.0 ps latest at SS, so the plan's 300 ps
  insertion is met; register skew 41.6 ps at SS against the plan's 30 ps, a miss; port registers within 15.6, 13.1
  and 12.1 ps of the mean at SS, TT and FF. Its broken twins failed as they should. On the clock stage's placement
  estimate the tree read 280.8 ps mean, 293.7 ps latest and 26.6 ps of skew (run r28): routing added 15 ps of
  skew, as it added 12 ps in run r27.
* Stage report (``runs/r31_final.stage.txt``): passes; slowest judged stage ``stub_count`` at 878.6 ps, floor
  700.4 ps; 13,579 registers mapped, none unmapped.
* SLVT share 14.8% (12,705 of 85,810 logic cells): passes.
* Hold buffers (instances named ``hold*``): 4,012 in the clock stage's database, 4,189 in the final database.
  By endpoint and by where launch and capture clock paths part (``scripts/clock_tree_diagnosis.tcl`` at FF on the
  final database with its SPEF): 3,401 on functional D pins, 463 on scan inputs, 287 on SRAM pins, 37 mixed and 1
  on a scan-enable path; 2,615 protect paths from input ports and 1,573 paths whose clocks part above the clock
  gates, 1 unmatched.
* Layout picture from the final DEF: ``runs/r31_layout.png``.

* Floorplan and scan-chain check: 8 items pass (16 chains of 848 to 849 flops, every flop an SDFH). Scan shift
  through the 16 chains with their listed lengths and inversions, no SRAM enable in shift: passes. Reset
  simulation: passes. The committed bump map matches the database. Lockstep simulation of the RTL against the
  final netlist: 3,123 cycles, 727 refined candidates, no mismatch. Each broken twin failed as it should.

``make signoff`` exited 2: the own clock report fails on the plan's skew, as above; every other own check passed.

What is open after run r31
--------------------------

* ``rtl``: the check's fault, on its 'tool:' row; the lockstep simulation stands in its place.
* Clock skew: 41.6 ps at SS against the plan's 30 ps (the ``clock_tree`` row); insertion is met.
* Hold buffers: 4,189 against the aim of 3,000; 2,615 of them protect input-port paths, whose hold budget counts
  from the mean clock arrival while the capturing registers' clocks lie up to 15.6 ps after it.
* Placed cells: 85,810 logic cells against the requirements' estimate of about 50,000 (the plan's corrected
  estimate is about 90,000).

Noticed and left as it is
-------------------------

* The global route stage still reads the SDC in ``load_stage`` before any parasitics, so its hold repair, which
  adds 177 buffers, times the input ports from a register chosen on arrivals without wires. ``load_stage`` is an
  input of every stage, so the change would rebuild the block from the floorplan; it was not made in this run.
* ``make views`` reads its model SDC before the SPEF, so the hand-off views may count port budgets from such a
  register too; not checked.
* The routed ECO and the route fix stage's check rounds had nothing to do on run r31; they were exercised only on
  run r27's routed database (run r32), where the second round's check was not reached.
