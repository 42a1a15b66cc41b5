Supply grid, second attempt (run r34)
=====================================

Run r34 is the layout of the second supply grid on M8 and M9 (commit ``4ec1403``), with the routed ECO and
route fix changes for run r33's scan-enable slew miss (commit ``f8101d1``, taken by the run before its
detailed route ended). It is ``make signoff SIGNOFF_ARGS=--record`` in the run clone, whose ``build/`` held run
r33, so that synthesis was reused and every stage from the floorplan ran again.

Cause
-----

Run r33's M8 straps were 0.6 um wide, a pair every 3.6 um, in a grid of their own, so each lay over rails of
both nets. A rail's stack to M9 leaves a pad on M8, and where that pad met a strap of the other net it shorted
to it or stood closer than the 0.5 um that the deck asks next to a strap 0.5 um wide or more. The mesh's own V8
arrays overlapped the stacks' V8 cuts. A scratch geometry check on the floorplan database (VDD against VSS on
M3 to M9 with the LEF spacing table, and V2 to V8 cuts against each other) gives the same picture as sign-off::

   r33 grid  M8 shapes 59072 shorts 8022 spacing 11025
             V8 cuts 209883 overlap 4014 close 4038

Sign-off read the shorts as one VDD to VSS short, and the rest as 412 M8.S.1, 1,038 V8.S.1-2 and 1,980 V8.W.1
markers. Its drop map of run r33 shows most of the drop in the block's west part: 14 to 23 mV west of the
stub-bank wall against 2 to 5 mV in the east half. No bump column lies west of x = 48 um, and the M8 straps,
covering 17% of the height per net, carried the current sideways.

Fix
---

Every rail now has an M8 strap of its own net above it, 0.2 um wide and centred on it, so the straps alternate
every 0.27 um with 0.07 um between them, and each covers 37% of the height per net. A rail's stack meets only a
strap of its own net. The mesh's M8 to M9 vias are two cuts in one row, which equal a stack's cuts where a rail
lies below. The grid script leaves out the second via at such a place, and the vias along the top rail whose cuts
were 0.03 um off the stack's (8,096 for VDD and 7,955 for VSS in run r34). The SRAMs' M4 pins rise to M8
instead of M9, where a strap of their own net lies above them. On the floorplan database the same check gives::

   new grid  M8 shapes 53568 shorts 0 spacing 0
             V8 cuts 41090 overlap 0 close 0

and ``check_power_grid`` finds both nets connected on run r33's clock-stage placement with the grid rebuilt.

Before the run, the drop was estimated with ``analyze_power_grid`` on run r33's clock-stage database, once with
its own grid and once with the new grid built in its place. The estimate used TT, the tool's default activity
(156 mW, two and a half times the workload's), the bump points of the sign-off map as the only sources and the
same layer resistances as sign-off's drop analysis. It is a comparison, not sign-off's figure. The scripts were
scratch scripts outside the repository.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
     - VDD worst west of the wall
     - VSS worst west of the wall
   * - run r33 (0.6 um M8 straps)
     - 50.4 mV
     - 57.5 mV
     - 32 to 50 mV
     - 44 to 57 mV
   * - new (0.2 um M8 strap over every rail)
     - 38.8 mV
     - 42.8 mV
     - 8 to 16 mV
     - 8 to 11 mV

With the default activity, the new worst points lie in the east part's datapath, where run r33's sign-off map,
with the workload's activity, read 3 to 5 mV.

Scan-enable slew
----------------

Run r33's sign-off failed slew on 59 pins, all loads of ``slew_eco_net18319``. The routed ECO had moved 93 of
the 95 loads of the scan-enable net ``net12603`` behind a ``BUFx6f`` placed beside the ``BUFx10`` that it was to
relieve, since the nearest pin over the limit was only 9.9 um from the driver. The route fix's scratch route,
with an adjustment of 0.25 on every layer, then laid 199 of the net's 257 um on M2 and M3 (the detailed route
had 81 of 240 um there), and the path resistance to the worst load rose from 1.26 to 3.38 kOhm. With the driver
swapped in a timing session, the weaker driver alone gave 381 ps on the detailed route's wire, and the scratch
wire alone missed with a ``BUFx16f``. The routed ECO now moves only the loads over the limit when most of a net
is far, the scratch route takes the global route's layer adjustments, and the final stage counts the pins over
the slew limit.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - floorplan and grid
     - 102 s; ``check_supply_grid`` and ``check_supply_pins`` pass; 8,096 VDD and 7,955 VSS vias left out
   * - placement, clone, clock tree
     - as run r33: setup +2.0 ps, hold +11.1 ps, 86,207 cells, clock stage 685 s
   * - global route
     - 731 s, no overflow (M2 53.4%, M3 47.1%, M4 30.3%, M5 24.0%, M6 21.4%, M7 10.2%), setup +0.1 ps, hold +12.0 ps
   * - detailed route
     - 11,147 s on 14 threads (run r33: 15,119 s), peak 35.8 GB; 33852, 5213, 4023, 104, 31, 19, 17 markers
   * - routed repair
     - 402 s, 163 threshold swaps, longest path 879.9 ps; 71 pins over the slew limit left for the ECO
   * - routed ECO
     - 86 s; ``net12610`` and ``net12603`` each split once, 52 and 19 loads moved
   * - route fix
     - failed after three rounds (871, 1,103 and 1,300 s of scratch route) with 8 markers left in the scratch route

None of the detailed route's 17 markers lies at a supply stack (run r33 left 7 M6 spacing markers at VSS
stacks). They are 15 metal spacing markers (13 on M2), one cut spacing and one end-of-line marker between signal
and clock nets, spread over the block, two of them in stub writer bank 1 (x = 60 to 68 um, y = 8 to 11 um).

Route fix
---------

The route fix stage took the detailed route's 17 markers and the routed ECO's 4 nets, 21 nets in all. Its
scratch route left markers between the routed nets and held ones in every round, and each round freed the held
nets on them::

   route_fix: round 1, 21 markers in the scratch route free 14 more nets
   route_fix: round 2, 26 markers in the scratch route free 18 more nets
   flow: 5_5_route_fix FAILED: 8 markers left after the scratch route, see 5_5_route_drc.rpt

Most of the scratch route's markers lie in bank 1 (x = 59 to 67 um, y = 9 to 17 um), where the freed clock
gate nets of that bank meet: 13 metal spacing markers and 7 shorts in round 1, and 5 and 3 in round 3, when
three of the eight sat where the detailed route had left its own markers. Run r33's first scratch round routed
10 nets with no marker. This run changed two things at once there: twice as many nets, most of them in bank 1, and the scratch
route's layer adjustments (0.5 on M2, 0.4 on M3 in place of 0.25), which leave the scratch route fewer M2 and M3
tracks where the held nets already take them. The stage was started again in the run clone with the former
adjustment of 0.25 on every layer (not committed), and its first round again ended with 21 markers (783 s of
scratch route), so the adjustments are not the cause. That trial was stopped after its first round.

What was not run
----------------

The run stopped at the route fix stage, so there is no final database, no sign-off of the new grid and no layout
picture. The drop figures above are estimates on run r33's placement, and the geometry check is the scratch check
on the floorplan database, not the deck. The routed ECO's log shows the new rule taken (19 of 95 loads moved on
``net12603``, against 93 in run r33), but the slew at sign-off was not measured.
