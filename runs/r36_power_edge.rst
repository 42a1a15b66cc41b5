M8 strap at the top edge and sign-off (run r36)
===============================================

Run r36 is ``make signoff SIGNOFF_ARGS=--record`` in the run clone at commit ``2d40e9b``. Its inputs up to the
route fix were unchanged, so it reused run r35's ``5_5_route_fix.odb`` (and, through it, run r34's stages up to
the detailed route) and rebuilt the final stage, the GDS, the views and sign-off. The layout is run r34's second
supply grid (commit ``4ec1403``) with the stub writer of commit ``6d06532``.

The top edge
------------

Run r35's ``drc`` had 20 M8.L.1 and one M8.S.5 markers along the top edge (``runs/r35_route_fix.rst``). In the
final DEF of run r35, the M8 strap over the top rail (VSS, y = 141.480 um, the core's north edge) was 0.109 um
wide, y = 141.380 to 141.489 um: pdngen lays one 0.2 um strap centred on each rail and clips this one at the
core's edge. The top rail's via stacks to M8 put pads 0.04 um tall, centred on the rail, whose tops stand at
141.500 um, 11 nm above the clipped strap (M8.L.1 asks every M8 edge to be 40 nm or longer). The clipped strap's
ends, 109 nm long, make the deck ask 80 nm of spacing (M8.S.5, edges of 80 to 120 nm), and the next strap lies
70 nm below it.

A new grid script would change the floorplan and so every stage after it (about 6.5 hours of flow). Commit
``2d40e9b`` instead adds a metal ECO to the final stage on the routed database:
``flow/mrf_engine/power_edge.tcl`` finds each supply strap on M8 narrower than the mesh's 0.2 um, checks that it
lies at the core's edge (otherwise the stage fails), and lays it again at 0.2 um centred on its rail, so that the
stacks' pads lie inside it and it has the width, ends and spacing of every other strap. It stands 0.1 um above the
core, inside the die, where no signal wire runs (signals use M1 to M7). The final stage's log::

   power edge: VSS M8 strap x 2.280 to 209.080, y 141.380 to 141.489 laid again at y 141.380 to 141.580
   power edge: 1 M8 straps at the core's edge laid at the full width

The same procedure, run twice on run r35's database in a scratch session, found nothing to do the second time.
The bottom rail (VSS, y = 1.080 um) has no M8 strap at all, since the mesh's first strap lies 0.27 um above the
core's edge; its stacks reach the M9 straps through pads of their own, as in runs r34 and r35, and the deck
found no marker there.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - up to the route fix
     - run r35's, reused (stamps unchanged)
   * - final
     - 262 s; the strap above; no datapath register above 32 sinks
   * - GDS, views
     - 13 s; 68, 57 and 57 s at SS, TT and FF

Sign-off
--------

``build/signoff/full`` of ``make signoff``, 8 jobs, about 1,180 s::

   OPEN  rtl          5 of 6 items passed (64 of 14016 register next states, the 'tool:' pending row)
   OPEN  drc          3 of 5 items passed
           fail rule/M3.S.6: 2 at (60.83, 11.31), (76.38, 8.67)
           fail rule/V6.S.1-2-3: 1 at (67.63, 10.96)
   OPEN  routing      5 of 8 items passed
           fail rules/Corner_Spacing/M3: 9 (on net12603 and slew_eco_net18312)
           fail rules/Lef58CutSpacingTable/V6: 1 on u_road.u_writer.bank[1].lane_queue[2].entry0_clk_split1
           fail rules/Lef58EolKeepOut/M4: 1 between u_road.layer_road[0].read_data[46] and [1].read_data[31]
   SIGNOFF OPEN mrf_engine (not signed off): 25 passed; open: rtl, routing, drc; not applicable: frozen,
     antenna, rebuilt, levels, faults, record

Every check that failed is on ``signoff/pending``. The M8 markers are gone; the three ``drc`` markers left lie
at the routing markers, which are run r35's (the same routed block). Figures: setup +19.1 ps and hold +2.8 ps
(``slack``), ``ir`` VDD 1.88% (13.2 mV at ``macro_clock_6``), VSS 1.18% (8.25 mV, run r35: 8.27 mV), ``lvs`` no
short and no open of 88,150 nets, ``electrical`` worst slew 315.2 ps at SS, power 61.42 mW at TT, port
registers within 15.9, 12.4 and 11.4 ps of the mean at SS, TT and FF (``clocks``), sign-off ``size`` 70,102
cells, buffers and ties aside. ``--record`` wrote ``runs/signoff.csv`` with the same figures as run r35.

Own checks
----------

``make own-checks`` within ``make signoff``, on the final database with its SPEF:

* Stage report: fails, as in run r35: ``link_decode`` at 698.2 ps is 3.4 ps under the floor of 701.6 ps. Not
  traced.
* Clock report: 269.5 ps mean, 298.0 ps latest and 50.5 ps skew at SS (the plan's 30 ps skew missed); port
  registers within 18.3, 12.5 and 9.9 ps of the mean at SS, TT and FF.
* SLVT share 15.2% of 86,452 logic cells, of which 3,933 are hold buffers (instances named ``hold*``: 3,875 from
  the clock stage, 58 from global routing); floorplan check, eight items pass, among them ``routing layers``
  (signals M1 to M7, supply straps on M8 and M9, 48,916 via-stack pads); scan shift through 16 chains; reset X;
  the bump map; ``make rtl-lockstep`` with 3,123 cycles and 727 refined candidates, no mismatch. Each broken copy
  failed as it should.

The layout is drawn in ``runs/r36_layout.png`` (``scripts/layout_picture.py`` on the final DEF).

DRC at a second seed
--------------------

``signoff run signoff/mrf_engine.toml --only drc --seed 2 -j 8`` with its own output folder, on the same GDS
after the sign-off run: the deck ran on another draw of 66 of the 330 windows and passed (3 of 3 items, 476 s,
SIGNOFF PARTIAL as a partial run). Which windows the draw took was not read, so this does not say that every
part of the top edge was judged.

What was not run
----------------

The grid script itself was not changed: ``flow/mrf_engine/power.tcl`` still lays the clipped strap, and its
comment that every rail has an M8 strap holds for neither the bottom rail nor, before the final stage, the top
one. Changing the script would rebuild the layout from the floorplan, which was not run. The deck ran on 66 of
the die's 330 windows (a second draw above); the routing markers and the stage-report miss were not
worked on in this run.
