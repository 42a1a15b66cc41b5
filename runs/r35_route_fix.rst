Route fix and sign-off of the second grid (run r35)
===================================================

Run r35 takes run r34's layout of the second supply grid (commit ``4ec1403``) from its detailed route
(``5_2_route_detail.odb`` in the run clone's ``build/``, whose inputs were unchanged) through the routed
repair, the routed ECO, the route fix, the final stage, the GDS, the views and sign-off. It is ``make signoff
SIGNOFF_ARGS=--record`` in the run clone at commit ``146382b``; every stage up to the detailed route was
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

So in this OpenROAD a detailed route on the routed block routes every net again, as run r16 found
(``runs/r16_layout.rst``), and would take about as long as the detailed route stage (11,147 s in run r34). The
try was stopped, and commit ``146382b`` went back to the scratch route.
