Route fix without rounds, and sign-off (run r37)
================================================

Run r37 is ``make signoff SIGNOFF_ARGS=--record`` in the run clone with the route fix stage of commit
``33e4dee`` (on top of ``1310989``), then, after the routing and drc rows were taken off the pending list
(commit ``e620cf3``), ``signoff run signoff/mrf_engine.toml -j 8 --record --out build/signoff/full`` at
``e620cf3`` on the same build. The stages up to the routed ECO are run r34's (the second supply grid of commit
``4ec1403``); the route fix, the final stage with the top-edge strap of ``2d40e9b``, the GDS and the views were
rebuilt.

The detailed route's markers
----------------------------

Run r34's detailed route left 17 markers (``5_2_route_drc.rpt``), and run r36's sign-off found two of them:

* 13 ``Metal Spacing`` markers on M2, each between a clock net and the flop whose clock pin it reaches. The clock
  nets carry the clock tree's rule, twice the layer's spacing; the cell's own shapes stand closer to the pin
  than that.
* One ``Metal Spacing`` marker on M4 between ``bank[1].lane_queue[1].entry1_clk`` and
  ``u_entry1_gate.enable``, 24 nm across (M4's spacing is 24 nm), and one on M7 within
  ``bank[1].lane_queue[2].entry0_clk_split1``, 32 nm across (M7's spacing is 32 nm): both break only the
  clock rule.
* One ``Lef58CutSpacingTable`` marker on V6 (``entry0_clk_split1``) and one ``Lef58EolKeepOut`` marker on M4
  (``layer_road[0].read_data[46]`` and ``[1].read_data[31]``): the two that sign-off found.

Sign-off's routing check holds a net with a rule to the LEF's spacing, so the first 15 are not sign-off markers.
Runs r34 and r35 routed their nets again in every round, and each scratch round left markers at the same flop
pins, so the rounds ended with markers that no round could free and the stage fell back to the ECO's nets alone.

Route fix of commit 33e4dee
---------------------------

The stage now keeps a ``Metal Spacing`` marker of a net with a rule against one cell, or between wires whose
gap, the marker's smaller side, is at least the layer's spacing, and routes the nets of the others. It runs the
router's checker in an OpenROAD session of its own (``flow/mrf_engine/route_fix_check.tcl``), and it patches
corner spacing markers (``flow/mrf_engine/route_fix_patch.tcl``): where a routed net's shape ends on one track
next to the end of another net's shape on the next track, with no parallel run, the routed net's shape is
lengthened 10 nm past the other one, so the layer's spacing, which the 18 nm gap meets, applies instead of the
20 nm corner spacing. The stage's log::

   route_fix: 17 markers in 5_2_route_drc.rpt
   route_fix: 15 markers of a net's wider spacing only are kept, 2 free their nets
   route_fix: u_road.layer_road\[1\].read_data\[31\] is held
   route_fix: 6 nets to route: net12603, net12610, slew_eco_net18312, slew_eco_net18313,
     u_road.u_writer.bank\[1\].lane_queue\[2\].entry0_clk_split1, u_road.layer_road\[0\].read_data\[46\]
   route_fix_scratch: 6 nets routed, 0 markers
   route_fix: round 1, scratch route done in 285 s
   route_fix: net12603 patched on M3 at 21.852 44.323 to 21.870 44.347 against net9730
   ... 8 patches: 4 on net12603, 2 on slew_eco_net18312, 2 on read_data[46], all on M3
   route_fix: round 1, 8 corner spacing markers patched
   route_fix: round 1, 0 markers on the routed nets by the router's checker, 0 of them of a net's wider spacing only
   flow: WARNING: 14 routing violations remain after the route fix (0 found by the checker, 14 kept from the
     detailed route)

The 14 counted are the 13 flop-pin markers and the M4 marker; the M7 marker went with its net's new route. The
stage took 428 s (run r35: 3,544 s, four rounds).

How the stage was changed
-------------------------

Each try ran a copy of the stage outside the flow on run r35's inputs (the routed ECO's database and the
detailed route's markers):

* Routing the ECO's four nets with a scratch rule of twice the spacing on every layer, so that the router keeps
  them apart from held nets by more than the corner and end-of-line distances: 779 markers after the first pass
  and 375 after seven; with twice the spacing on M3 to M7 only, 82 (shorts and end-of-line markers on M2 and M3,
  mostly at the scan-enable pins). Dropped.
* Keeping only the flop-pin markers: 8 nets, and the first scratch round left 13 markers around ``entry1_clk``
  in bank 1, whose M4 marker breaks only the clock rule. Then the geometric test above was added: 6 nets, and
  the scratch round left none, but the checker found 8 corner spacing markers after the splice.
* Routing the freed nets in a round of their own, holding the spliced ones: round 2 found the same 8 markers at
  the same places. A test of the patch on run r35's route fix database then showed why: run in the same
  session, the checker reported all 14 markers again after the patches; in a new session it reported none of the
  9 corner markers, and 5 markers on M5 within ``net12603`` that sign-off had not found. The checker keeps the
  block as it first read it, so the stage now runs it in a session of its own, and the try with rounds of freed
  nets alone was dropped.

The route fix stages of earlier runs ran the checker in their own session; where they spliced more than one
round (before run r35), the checks after the first may have read the first round's block. Those runs were not
examined again.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - up to the routed ECO
     - run r34's, reused (stamps unchanged)
   * - route fix
     - 428 s, as above
   * - final
     - 319 s; the top-edge strap laid again; no datapath register above 32 sinks; 0 pins over the slew limit
   * - GDS, views
     - 16 s; 67, 59 and 71 s at SS, TT and FF

Sign-off
--------

The first pass (``make signoff`` with the pending list of ``1310989``) ended in SIGNOFF FAIL with 25 checks
passed: ``routing`` and ``drc`` failed only on their pending rows ("nothing fails under the pending row"), and
``rtl`` stayed open. ``routing``: 0 violations, 0 shorts, 0 opens of 88,148 signal nets; ``drc``: no marker in
the deck's 66 sampled windows. Commit ``e620cf3`` removed the two rows, and the second pass gave:

``build/signoff/full``, 8 jobs, about 1,090 s::

   OPEN  rtl          5 of 6 items passed (64 of 14016 register next states, the 'tool:' pending row)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN mrf_engine (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt,
     levels, faults, record

Every check but ``rtl`` passes; ``rtl`` is the pending row that names a fault of the check, with ``make
rtl-lockstep`` in its place. ``--record`` wrote ``runs/signoff.csv``.

Figures: setup +19.1 ps at SS, hold +2.8 ps at FF (``slack``); worst data slew 316.5 ps at SS on the SE pin of
a clock gate in bank 1 (run r36: 315.2 ps; limit 320 ps); ``ir`` VDD 1.88% (13.2 mV), VSS 1.18% (8.25 mV);
``lvs`` no short and no open of 88,150 nets; power 61.42 mW at TT; port registers within 15.9, 12.4 and 11.4 ps
of the mean at SS, TT and FF (``clocks``); sign-off ``size`` 70,102 cells, buffers and ties aside.

Own checks
----------

``make own-checks`` within the first pass, on the final database with its SPEF:

* Stage report: fails. ``link_decode`` at 698.2 ps is 3.3 ps under the floor of 701.5 ps (``stub_count`` at
  879.7 ps less 20% of the period). Not traced.
* Clock report: 298.0 ps latest at SS (the plan's 300 ps met) and 50.5 ps skew (the plan's 30 ps missed); port
  registers within 18.3, 12.5 and 9.9 ps of the mean at SS, TT and FF.
* SLVT share 15.2% of 86,452 logic cells; floorplan check, eight items pass, among them ``routing layers``; scan
  shift through 16 chains; reset X; the bump map; ``make rtl-lockstep`` with 3,123 cycles and 727 refined
  candidates, no mismatch. Each broken copy failed as it should.

The layout is drawn in ``runs/r37_layout.png``.

DRC at a second seed
--------------------

``signoff run signoff/mrf_engine.toml --only drc --seed 2 -j 8`` with its own output folder, after the second
pass: another draw of 66 windows passes (3 of 3 items). Which windows it took was not read.

What was not run
----------------

No new layout was made: the detailed route and every stage before it are run r34's. The deck ran on 66 of the
die's 330 windows in each of two draws. The 14 markers that the stage keeps break only the clock tree's wider spacing, which the
router cannot keep at the flop pins; they stay in the layout. The geometric test takes a marker's smaller side
as the gap, which keeps a marker it cannot read as a spacing marker. A corner patch is not made where the other
net has no wire, and the patched shapes were judged only by the router's checker and sign-off.
