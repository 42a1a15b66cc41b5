Route fix and sign-off of the second grid (run r35)
===================================================

Run r35 takes run r34's layout of the second supply grid (commit ``4ec1403``) from its detailed route
(``5_2_route_detail.odb`` in the run clone's ``build/``, whose inputs were unchanged) through the routed
repair, the routed ECO, the route fix, the final stage, the GDS, the views and sign-off. It is ``make signoff
SIGNOFF_ARGS=--record`` in the run clone at commit ``813c706``; every stage up to the detailed route was
reused, since its inputs' content had not changed.

Route fix on the routed block, tried and dropped
------------------------------------------------

Run r34's route fix stage had failed after three rounds of its scratch route, in which every other net is held
as special wiring. Commit ``3a71de0`` replaced it with a route on the routed block itself: in a child session,
an incremental global route with the wires of the 21 picked nets taken off, then a detailed route of the block,
following sign-off's closing guide (sections ECOs, and asap7 at 20,000 cells and more). It was run on run r34's
``5_4_route_eco.odb``:

* Try 1 stopped after 828 s, at the start of the first pass, on a pin of a net that the ECO had not touched::

     [ERROR DRT-1231] Pin u_road.u_writer.bank\[2\].lane_queue\[0\].stub_queue_entry1\[26\]_reg/SE does not have access point

  ``net12743`` is a scan-enable leaf net near x = 19 um, y = 74 um. In ``5_4_route_eco.odb`` that pin has a
  preferred access point, and only the two new ECO buffers' four pins have none.
* Try 2, with ``net12743``'s wires taken off too, passed pin access (2 min 53 s) and swept the whole block in
  its first pass: 0 markers at 20% of the workers, 10,759 at 30%, 17,393 at 60% and 23,912 at 80% and 90%,
  after 28 min 41 s, at 34.7 GB. The detailed route stage's first pass on the same block ended with 33,852.

These counts follow those of a route from scratch, not of a repair around 21 nets: the detailed route on the
routed block appears to route the whole block again, as run r16's record describes (section Repair on the routed
database), and would then take about as long as the detailed route stage (11,147 s in run r34). The try was
stopped, and commit ``146382b`` went back to the scratch route.

Route fix of run r35
--------------------

Commit ``813c706`` keeps the scratch route and changes only how its rounds end. The rounds repeated run r34's
exactly (14 threads):

.. code-block:: text

   route_fix: round 1, scratch route done in 788 s
   route_fix: round 1, 21 markers in the scratch route free 14 more nets
   route_fix: round 2, scratch route done in 1042 s
   route_fix: round 2, 26 markers in the scratch route free 18 more nets
   route_fix: round 3, scratch route done in 1467 s
   flow: WARNING: round 3 leaves 8 markers in the scratch route; the marker nets keep the detailed route's
     wires and its 17 markers, and the last round routes the 4 nets of the routed ECO only
   route_fix: round 4, scratch route done in 183 s
   route_fix: 4 nets changed, all of them routed again; every other net is as it was
   route_fix: round 4, 14 markers on the routed nets by the router's checker
   flow: WARNING: 31 routing violations remain after the route fix (14 found by the checker, 17 kept from the
     detailed route)

Round 3's scratch route had left two shorts (one of them to VDD on M6) and three spacing markers against a
flop's own shapes, which no round can free. Three of those were at the detailed route's own markers. The stage
took 3,544 s. The 14 checker markers lie on the two scan-enable nets of the routed ECO (``net12603`` and
``slew_eco_net18312``): M3 corner spacing and M5 end-of-line markers, the kind that the scratch route does not
judge against held nets.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - up to the detailed route
     - run r34's, reused (stamps unchanged)
   * - routed repair
     - 411 s, 163 threshold swaps, longest path 879.9 ps; 71 pins over the slew limit left for the ECO
   * - routed ECO
     - 73 s; ``net12610`` and ``net12603`` each split once, 52 and 19 loads moved
   * - route fix
     - 3,544 s, as above; 31 markers counted beside the database
   * - final
     - 255 s; no datapath register above 32 sinks; 0 pins over the slew limit
   * - GDS, views
     - 12 s; 57, 49 and 54 s at SS, TT and FF

Sign-off
--------

``build/signoff/full`` of ``make signoff``, 8 jobs, 1,090 s::

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row mrf_engine:electrical: remove the row
   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row mrf_engine:lvs: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row mrf_engine:ir: remove the row
   OPEN  rtl          5 of 6 items passed (64 of 14016 register next states, the 'tool:' pending row)
   OPEN  drc          3 of 7 items passed
           fail rule/M3.S.6: 2 at (60.83, 11.31), (76.38, 8.67)
           fail rule/M8.L.1: 20 at (121.79, 141.49), (121.97, 141.49), (100.19, 141.49) and 17 more
           fail rule/M8.S.5: 1 at (107.03, 141.34)
           fail rule/V6.S.1-2-3: 1 at (67.63, 10.96)
   OPEN  routing      5 of 8 items passed
           fail rules/Corner_Spacing/M3: 9 (7 on net12603, 2 on slew_eco_net18312)
           fail rules/Lef58CutSpacingTable/V6: 1 on u_road.u_writer.bank[1].lane_queue[2].entry0_clk_split1
           fail rules/Lef58EolKeepOut/M4: 1 between u_road.layer_road[0].read_data[46] and [1].read_data[31]
   SIGNOFF FAIL mrf_engine (not signed off): 22 passed; failed: ir, lvs, electrical; open: rtl, routing, drc

The items behind ``ir``, ``lvs`` and ``electrical`` all pass:

* ``ir``: VDD 1.88% (13.2 mV) at ``macro_clock_6`` (36.882, 86.67), VSS 1.18% (8.27 mV) at the field table's
  SRAM (72.404, 130.272), against 3%. Run r33's first grid on M8 and M9 gave 3.52% and 3.32% at the same VDD
  point, and run r31's grid with M5 straps 1.87% and 1.32%.
* ``lvs``: no short, no open of 88,150 nets.
* ``electrical``: no pin over the slew limit at any corner; the worst is 315.2 ps at SS on the SE pin of a clock
  gate in bank 1 (run r33: 59 scan-enable pins up to 497.2 ps).

Their run r33 rows were removed from ``signoff/pending`` after the run. Slack (setup +19.1 ps, hold +2.8 ps),
clocks (port registers within 15.9, 12.4 and 11.4 ps of the mean at SS, TT and FF), bench, coverage, mutants,
equiv, gatesim, grid, macros and power (61.42 mW) pass. ``--record`` wrote ``runs/signoff.csv``.

Diagnosis
---------

* M8 at the top edge. The M8 strap over the top rail is clipped by the core to 0.109 um (y = 141.380 to
  141.489 um, in the final DEF), so it stands 0.07 um from its neighbour with an edge of 80 to 120 nm, which
  M8.S.5 forbids (one marker along the whole edge), and the M8 pad of each rail stack to M9, 0.188 um wide,
  stands 11 nm above it, an M8 feature shorter than 40 nm (M8.L.1, two edges at each of the ten M9 strap
  columns in the sampled windows). The scratch geometry check of run r34 judged spacing and overlap only, not
  these two rules. A mend, not yet tried: no M8 strap over the top rail, or one that ends with the stacks' pads.
  It needs a new floorplan, and so a whole new layout.
* Routing and M3.S.6. The 9 corner spacing markers are on the routed ECO's two scan-enable nets, the last nets
  that the scratch route laid, against held nets that it does not judge for corner spacing; the checker
  reported 14 markers there and no round was left to free their other nets. The V6 and M4 markers are two of the
  detailed route's 17 that the route fix kept; sign-off's routing check lists only these two of them.
* ``V6.S.1-2-3`` at (67.63, 10.96) is the V6 routing marker above, on a clock net, not in the grid.

Own checks
----------

``make own-checks`` on the final database with its SPEF, after the sign-off run:

* Stage report: fails. ``link_decode`` at 698.2 ps is 3.4 ps under the floor of 701.6 ps (``stub_count`` at
  879.8 ps less 20% of the period). Run r33 passed with ``refit1_s2`` at 879.4 ps. Not traced.
* Clock report: 269.5 ps mean, 298.0 ps latest and 50.5 ps skew at SS, so the plan's 300 ps insertion is met and
  its 30 ps skew missed; port registers within 18.3, 12.5 and 9.9 ps of the mean at SS, TT and FF.
* SLVT share 15.2% of 86,452 logic cells; floorplan check, eight items pass, among them ``routing layers``
  (signals M1 to M7, supply straps on M8 and M9, 48,916 via-stack pads); scan shift through 16 chains; reset X;
  the bump map; ``make rtl-lockstep`` with 3,123 cycles and 727 refined candidates, no mismatch. Each broken
  copy failed as it should.

What was not run
----------------

The mend of the top edge was not tried. The deck ran on 66 of the die's 330 windows, so the M8 count is that of
the sampled windows; the clipped strap runs along the whole top edge. The stage-report miss was not traced.
