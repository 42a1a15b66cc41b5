Stale stub-writer entries and a supply grid on M8 and M9 (run r33)
==================================================================

Run r33 is the first layout of two changes made together, so that the block is laid out once: the stub writer
drops the entries of a half whose ``stub_sof`` is captured (commit ``6d06532``), and every supply strap lies on
M8 or M9 (commit ``de66064``). It is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty
``build/``, started at commit ``6d06532``. While synthesis ran, the checkout moved to ``0dcd2d8``, which adds
only test vectors and documents and changes no input of a flow stage.

Stub writer
-----------

A queue entry carried only its half bit. The capture of a ``stub_sof`` cleared the counts of its half, but the
entries of that half still in the queues, and the requests pushed in the capture cycle, stayed. From the next
cycle their half equalled the new event's, so they were counted into its bins, written there and held back its
complete bit. Two events of one half in a row (an event number lost upstream) or a window shorter than 17 cycles
between them led to it. With the input sequence of the new testbench case ``half_reuse`` (event 1, then event 3
in cycle s+30, event 4 in s+50), all eight candidates of event 3 were refined with event 1's stubs, and three of
eight with event 2 started in between. The entry drained in the capture cycle itself lost its count to the
clear and vanished with no drop shown.

Each queue entry now has a stale bit, set for every entry of half h when the ``stub_sof`` of half h is captured,
the pushes of that cycle included. A stale head drains first and is dropped with ``mon_stub_drop`` of its layer,
as is an entry of half h drained in the capture cycle, and stale entries are left out of the complete test. The
reference model has the same rule. On the former RTL the bench fails::

   mismatch run half_reuse cycle 195 mon_stub_drop: got 000000, expected 000001
   mismatch run half_reuse cycle 271 rc_data: got 00170008207d000000000064, expected 00170000007d000000000064
   mismatch run event_edge cycle 5687 mon_stub_drop: got 000000, expected 100000

and on the new RTL ``make test-rtl`` passes: coverage 99.76% of lines and 98.61% of branches, mutants 30 of 30
and 20 of 20 control (commit ``0dcd2d8``; at ``6d06532`` one mutant of the new logic survived, and the case was
widened to every layer). The case ``event_edge`` already had two events of one half in a row, and its vectors
changed by one line, the drop of the entry drained in the capture cycle.

Supply grid
-----------

The grid had M5 straps (0.12 um, a pair every 5.4 um, and a pair every 3.6 um over the SRAMs) between the rails
and the M8 mesh, against the requirements' layers (M8 and M9 for power), and the floorplan check had been widened
to accept them. The check again holds the straps to M8 and M9. On a floorplan with the former grid it fails::

   check_floorplan: routing layers     FAIL        91 stripe shapes of VSS on M5; 84 stripe shapes of VDD on M5

The new grid takes the M1 and M2 rails straight to M9 straps of 1.6 um, one of each net every 5.4 um, by via
stacks limited to two cuts (``add_pdn_connect -max_columns 2``, 0.114 um cut pitch). Run r15 had stacked the
rails through the whole 1.6 um width of each strap, with pads that blocked 30% of the M3 tracks. The narrow
stacks leave pads 0.14 to 0.19 um wide on M5 to M8 (read from the floorplan database: 9,308 of them on M5 for
VDD). The SRAMs' M4 supply pins reach the same M9 straps by the same stacks, and M8 keeps its 0.6 um straps every
3.6 um. pdngen built it with no warning, and ``check_power_grid`` found both nets connected.

Before the run, the drop was estimated on one netlist (the former RTL) with both grids, each on its own legalized
global placement: ``analyze_power_grid`` at TT, default activity (132 mW, more than the workload's), every M9
strap fed. This is a comparison and not sign-off's figure, which feeds the grid at the bumps.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
     - VDD average
   * - M5 straps to M8 (former)
     - 24.3 mV
     - 20.0 mV
     - 2.1 mV
   * - rails stacked to M9 every 5.4 um
     - 25.7 mV
     - 21.4 mV
     - 1.3 mV

A global route of the former netlist on the new grid (the clock stage and global route of a scratch build, not
kept) had no overflow in its first pass, with M3 at 46.1% and M5 at 22.5% of their capacity, so the run went
ahead on this grid, the first attempt.

Flow
----

.. code-block:: text

   1_synth 101  2_floorplan 103  3_1_place_global 181  3_2_clone 82  3_3_place 194  4_cts 815  5_1_route_global 839

* Clock stage: setup +2.0 ps and hold +11.1 ps on the placement estimate, 3,875 hold buffers (run r31: 4,012).
* Global route: setup +0.5 ps, hold +12.0 ps, no overflow on M2 to M7 (M2 53.2%, M3 47.0%, M4 30.3%, M5 23.8%,
  M6 21.7%, M7 10.9% of capacity), 3,936 hold buffers in all (run r31: 4,189), 143,727 cells with the fill.
* Detailed route on 14 threads: 34,459, 5,315, 4,169, 368, 94, 42, 38 and 7 markers in its eight passes (run
  r31: 29,639, 4,274, 3,075, 160, 25, 15, 15 and 0), 15,119 s (run r31: 10,390 s), with a peak of 42.4 GB in
  the last pass. The first pass took 33 minutes and the second 57. Every one of the 7 markers left is an M6
  spacing marker between a signal wire and a VSS stack pad (0.168 um wide on M6, centred on a rail), for example
  ``net9870`` and VSS at (56.512, 42.336) um. The pads lie off the M6 tracks, and the router did not clear the
  last of them. Pads on the tracks (``add_pdn_connect -ongrid``) were not tried.
* Routed repair: 146 threshold swaps; its path rounds ended with the longest path at 892.9 ps against the
  880 ps target; no hold endpoint under 2 ps; 26 pins over the slew limit. The routed ECO split 2 nets with a slew
  buffer each and left 4 nets to the route fix stage.
* Route fix: it routed the 7 markers' signal nets and the 4 ECO nets (10 nets) in a scratch session. The
  router's checker then found 18 corner spacing markers on M2 to M4 between them and held nets, which freed
  18 more. The second round's scratch route left one M3 spacing marker between the routed clock net
  ``u_road.u_writer.bank[2].lane_queue[0].entry0_clk`` and the held net ``net13632``, and the stage stopped on it,
  since it freed nets only for the checker's markers. Commit ``88a8267`` frees the held net of a scratch route's
  marker in the same way, and ``make signoff`` was started again from the route fix stage, every stage before it
  reused by its content stamp.
* Route fix, again (1,406 s): round 2 freed ``net13632`` and round 3 routed 28 nets with no marker of its own,
  but the router's checker then read 28 markers on them (corner spacing on M2 to M4, EOL keep-out, one M5
  spacing), which were left to sign-off after the third round.
* Final stage: setup +15.1 ps at SS, hold +4.9 ps at FF.

Sign-off
--------

``build/signoff/full`` of the second ``make signoff``, 8 jobs::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 59 pins over; worst u_road.u_writer.bank[2].lane_queue[3].stub_queue_entry1[16]_reg/SE 0.4972 ns (at most 0.32)
   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: VDD to VSS
   FAIL  ir           0 of 2 items passed
           fail drop/VSS: 3.3166 % (at most 3), 23.2 mV at macro_clock_11 (36.882, 52.92)
           fail drop/VDD: 3.522 % (at most 3), 24.7 mV at macro_clock_6 (36.882, 86.67)
   FAIL  drc          3 of 8 items passed
           fail rule/M8.S.1: 412 of 'Min. spacing between two M8' ...
           fail rule/V8.S.1-2: 1038 of 'Min. spacing between V8 : 57.nm' ...
           fail rule/V8.W.1: 1980 of 'Exact width of a V8 instance' ...
           (and 4 M2 and 11 M3 corner-to-corner markers by the route fix stage's nets)
   FAIL  routing      4 of 8 items passed
           fail rules/Corner_Spacing/M2: 6, M3: 26, M4: 2
           fail shorts: 1 shorts: VDD to VSS on M8 at 5.780 1.890 um
   OPEN  rtl          5 of 6 items passed (64 of 14016 register next states, the 'tool:' pending row)
   SIGNOFF FAIL mrf_engine (not signed off): 22 passed; failed: routing, ir, drc, lvs, electrical; open: rtl

Slack (setup +15.1 ps, hold +4.9 ps), clocks, bench (with ``half_reuse``), coverage, mutants, equiv, gatesim,
power (61.29 mW) and the grid's connectivity pass. ``--record`` wrote ``runs/signoff.csv`` with this run's
figures.

Diagnosis
---------

The first grid on M8 and M9 fails four ways, three of them in the grid itself. These causes are read from the
reports. None was tried in a layout.

* Short and M8 and V8 rules. Each stack from a rail to M9 leaves a pad on M8, and the M8 mesh, which is a grid of
  its own, lays 0.6 um straps across the rails of both nets. Where a stack of one net meets an M8 strap of the
  other, the pad shorts to it (VDD to VSS at 5.780, 1.890 um) or sits too close to it (412 M8 spacing markers),
  and its V8 cuts break the V8 spacing and width rules (1,038 and 1,980 markers, all near x = 20 to 28 um in the
  deck's sampled windows). The next grid must keep the M8 straps off the stacks of the other net, for example
  with M8 straps of one net only over rails of that net, or put M8 into the rail grid so that pdngen sees both.
* Drop. Both worst points are SRAM clock buffers at x = 36.88 um, beside the stub-bank column, where a rail is fed
  from one side. The two-cut stacks have more resistance than the M5 straps they replace, and the estimate made
  before the run (every M9 strap fed) did not show it. The next grid needs more stacks there, or wider ones along
  the macro edge.
* Slew. 59 scan-enable pins in the writer queues of banks 2 and 4 read 478 to 497 ps at every corner. The routed
  ECO had split the two scan-enable nets over the limit (``slew_eco18318`` and ``slew_eco18319``), and the route
  fix stage rerouted their nets. The nearly equal figure at every corner points at wire resistance on the rerouted
  nets. It was not traced.
* Routing and corner-to-corner DRC. The 34 corner spacing markers lie on nets of the route fix stage's third round,
  which the router's checker had reported and which no round was left to free.

Own checks
----------

``make own-checks`` on the final database with its SPEF, after the sign-off run:

* Clock report: 273.2 ps mean, 300.3 ps latest and 45.8 ps skew at SS, so the plan's 300 ps insertion is missed
  by 0.3 ps and its 30 ps skew by 15.8 ps (run r31: 268.1, 290.0 and 41.6 ps); port registers within 15.2, 11.5 and
  12.0 ps of the mean at SS, TT and FF. The report fails, as on run r31.
* Stage report: passes, slowest judged stage ``refit1_s2`` at 879.4 ps, floor 701.2 ps.
* SLVT share 15.2% of 86,458 logic cells, passes.
* Floorplan and scan check: every item passes, the routing layers among them::

     check_floorplan: routing layers     pass        signals M1 to M7, supply straps on M8 and M9, 56361 via-stack pads, 87953 signal nets wired on M1, M2, M3, M4, M5, M6, M7

* Scan shift: 16 chains (15 of 855 and 1 of 854 flops) shift with their listed lengths and inversions, no SRAM
  enable in any shift cycle.
* Four-state reset simulation on the RTL and on ``1_synth.v``: passes.
* Lockstep of the RTL against the final netlist: 3,123 cycles, 727 refined candidates, no mismatch.
* Bump map: the committed map matches the floorplan.
* Every broken twin (stage, clock, SLVT, scan shift, reset, lockstep) failed as it must. ``make signoff`` ended
  with an error from the clock report alone.
