Routed timing read as sign-off reads it, and a routed ECO for the hold and slew misses (run r32)
================================================================================================

Run r27 missed sign-off by 4.7 ps of hold at FF (``scan_in[5]`` to ``phi_window[0]_reg/SI``; seven endpoints in
shift mode) and by 5 ps of slew on four scan-enable pins of one split clock gate, while its own final stage read
hold at +0.3 ps and its routed repair left the slew pins over the limit with no driver to swap
(``runs/r27_gated_tree.rst``). This record finds why the flow read hold differently from sign-off, changes the
routed stages (commit ``e8aab38``), and runs them on run r27's detailed route (run r32). Run r32 is a trial on a
copy of run r27's ``5_2_route_detail.odb`` in a build folder of its own, not a ``make`` run from an empty build.

Why the flow read +0.3 ps where sign-off read -4.7 ps
-----------------------------------------------------

Sign-off's hold report for the path (``timing/func/FF/hold.rpt`` of run r27) starts the input's data at the clock
pin of ``u_road.layer_road[1].score_word1_dz[0][0]_reg`` (157.2 ps at FF): the SDC's port budgets count from the
register whose clock arrives nearest the mean, and that register is chosen once, when the SDC is read
(``at_mean_arrival`` in the sign-off tool's ``sdc.tcl``). The same path was timed in sessions of this project's
own, on run r27's ``6_final.odb``:

.. list-table:: Hold slack of ``scan_in[5]`` to ``phi_window[0]_reg/SI`` at FF, ps
   :header-rows: 1

   * - Session
     - Register the budgets count from
     - Slack
   * - FF alone, SDC read before the parasitics (as the flow's stages read it), flow's SPEF
     - ``u_road.u_writer.bank[2].count_array[108]_reg``, 160.3 ps at FF
     - -1.6047
   * - the same with sign-off's own SPEF of run r27
     - the same
     - -1.6047
   * - FF alone, parasitics read before the SDC
     - ``u_road.layer_road[1].score_word1_dz[0][0]_reg``, sign-off's
     - -4.7336 (sign-off: -4.7336)
   * - SS, TT and FF, parasitics read before the SDC
     - ``u_road.layer_road[5].u_select.score_best_score[2][2]_reg``, within 0.06 ps of the mean at each corner
       (SS 268.91, TT 206.51, FF 171.37 ps)
     - -4.8829
   * - run r27's final stage (three corners, SDC before the parasitics)
     - chosen on arrivals without wires
     - +0.3

The two SPEFs give the same slack, so the extraction agrees with sign-off's; the difference is the register the
budgets count from. Every routed stage read the SDC in ``load_stage`` before it extracted the layout, so the
register was chosen on clock arrivals with no wire at all, 3.1 ps late at FF against sign-off's. Read after the
parasitics, three corners in one session come within 0.15 ps of sign-off's figure, on the safe side.

What changed (commit ``e8aab38``)
---------------------------------

* ``scripts/routed_timing.tcl``: ``load_routed_db`` reads the database and the Liberty, ``read_routed_timing``
  extracts, writes and reads the SPEF for every corner, then reads the SDC. The routed repair and the final
  stage use it; the final stage writes its database, DEF and netlist before extraction, as before, and its SDC
  after.
* Routed repair (``5_3``): after its swaps it lists the endpoints still under its 2 ps hold target at FF, with the
  scan enable free so that shift paths count, and their setup slack (``5_3_hold_eco.tsv``), and every load of
  each net that still has a pin over the slew limit (``5_3_slew_eco.tsv``).
* Routed ECO (``5_4``): before each listed hold endpoint, a chain of ``BUFx2_ASAP7_75t_R`` (one for every 10 ps
  short of the target) when setup keeps 20 ps after 25 ps a buffer; for each listed net, the loads at least 0.8
  times as far from the driver as its nearest pin over the limit move to a new ``BUFx6f_ASAP7_75t_SL`` beside the
  driver. New cells go into filler space near their place, as the routed clones did. The stage no longer routes:
  it leaves the changed nets without wires and lists them (``5_4_eco_nets.txt``).
* Route fix (``5_5``): routes the listed nets together with the nets on the detailed route's markers, in its
  scratch session where every other net is held as special wiring, and splices the new wires in.

The first form of the ECO routed in its own session with ``detailed_route`` over the whole block, as the routed
clones had. On 4 cores beside run r31's detailed route it had done 10% of its first pass after 15 minutes and was
stopped. While it ran, the machine ran out of memory and the kernel stopped run r31's detailed route (36 GB) at
1 h 26 min; run r31 was started again from its global route. The trials after that ran with an OOM score that
makes the kernel stop them first.

Run r32 on run r27's detailed route
-----------------------------------

Each stage ran alone on 4 cores (``taskset``), from a copy of run r27's ``5_2_route_detail.odb`` and marker
report, with the flow's files of commit ``e8aab38``.

* Routed repair: 835 threshold swaps (run r27: 831), setup +5.0 ps after swaps; hold rounds moved 55 cells to
  RVT; slew rounds left 4 pins over the limit. Listed for the ECO: 8 hold endpoints (``phi_window[0]_reg/SI``
  -4.88 ps; the SE pins of ``u_road.layer_road[4].u_select.score_best_dphi[2][4..6]_reg`` -3.80 to -4.15 ps and of
  ``u_road.u_writer.bank[2].count_array[66]_reg`` -1.77 ps, the scan enable's own paths; three endpoints between
  0 and 2 ps) and one net, ``net12869``: the scan-enable net of 57 loads that a ``BUFx6f`` at (104, 121) um drives
  to the split copies of ``u_link_rx.u_refit1_s8_coef_gate`` up to 71 um away, four of them at 322 to 325 ps.
* Routed ECO: 8 hold buffers, each within 1.1 um of its endpoint; ``net12869`` keeps 47 loads and
  ``slew_eco20051`` takes the 10 loads from 39.8 um on; 15 nets left without wires.
* Route fix: 6 markers in the detailed route's report (all on ``net12556``, as in run r27) and the 15 ECO nets,
  16 nets routed in the scratch session: 126, 3 and 0 markers in its first three passes; 16 nets changed, every
  other net as it was; 484 s.
* Final stage: setup +9.3 ps at SS, hold +2.4 ps at FF (functional mode), reference register
  ``u_road.layer_road[5].u_select.score_best_score[2][2]_reg``.

Sign-off on that final database (``signoff run signoff/mrf_engine.toml --only slack,electrical -j 2``, 364 s):

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 364 s
           fail pending/slew/func/SS: nothing fails under the pending row mrf_engine:electrical:slew/func/SS: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row mrf_engine:electrical:slew/shift/SS: remove the row
   FAIL  slack        36 of 38 items passed, 364 s
           fail pending/hold/func/FF: nothing fails under the pending row mrf_engine:slack:hold/func/FF: remove the row
           fail pending/hold/shift/FF: nothing fails under the pending row mrf_engine:slack:hold/shift/FF: remove the row
   figures: period_ns=0.891 setup_slack_ns=0.006559 hold_slack_ns=0.002613

Every timing and slew item passes: setup +6.6 ps (an output path to ``scan_out[2]`` at SS), hold +2.6 ps at FF
in both modes, worst slew 318.9 ps at SS. The only failures are the four pending rows of run r27's misses, which
no longer fail.

Sign-off's routing check on the same layout, and the route fix stage's check rounds
-----------------------------------------------------------------------------------

``signoff run signoff/mrf_engine.toml --only routing -j 1`` on run r32's final database failed on seven corner
spacing markers on M2 and M3, each between a net that the scratch session routed and a net that it held
(``net12808``, ``net12869``, ``slew_eco_net20051`` and ``net12556`` against ``_002252_``, ``_015453_``,
``_003385_``, ``net16049``, ``net13923``, ``u_link_rx.link_decode_coef1_write`` and the clock net
``u_road.u_writer.bank[2].lane_queue[5].entry0_clk_split1``); the fourth is run r27's marker again. The scratch
route's own count was 0: the router does not judge corner spacing against the special wiring that holds the
other nets. The tool noted that nets with a non-default rule were held to the LEF's spacing.

The route fix stage now reads the router's own checker (``drt::check_drc``) on the spliced block, where every net
is a routed net again, in a box around each routed net, and routes again with the other net of each marker freed
too, three rounds at most (this commit). On run r32's ``5_4_route_eco.odb`` its first round found the same seven
markers as sign-off and freed seven more nets; the second scratch route of 23 nets ended with 0 markers after
779 s on 4 cores. The stage's own session was then stopped by the kernel for memory (11 GB, beside run r31's
detailed route of 36 GB), before its second check, so the rounds' end was not seen on run r32.

What was not run or not shown
-----------------------------

* The route fix stage's second check and its database were not reached on run r32 (see above); sign-off's
  routing check was not run on a layout from the rounds.
* Run r32 is a trial on run r27's routed database with run r27's clock tree; it is not the sign-off of the
  current clock stage (run r31 is).
* The guards of the new list readers (missing list, missing header, unparsed line) were not provoked on a
  damaged list.
* The slew ECO's choice of loads (0.8 of the nearest distance) and its buffer were set from this one net.
