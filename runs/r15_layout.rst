Layout to GDS
=============

Run r15 rebuilds the block from synthesis to the GDS with the flow of commit ``e48c323``, which adds three
changes to run r14's flow, each from a finding of runs r13 and r14:

* Write masks. Before repair, the placement stage gives every net that drives more than eight pins of one macro
  a BUFx4f for each eight pins, beside their middle outside the halo: 12 nets of 25 write-mask pins, one per
  bank for ``write_odd`` and one for its inverse, 48 buffers. In run r14 repair had strung the mask as a chain of
  22 buffers along the pin column, the -103.7 ps path at global routing.
* Port registers. The clock stage moves a port register that lies more than 40 ps from the flops' mean
  arrival. One register moved (``rc_valid``, +46.8 ps at SS), and the furthest port register at that point was
  then ``pt_out[316]`` at +39.7 ps (placement estimate). With a limit of 30 ps, an earlier start of the stage
  re-tapped 45 registers, whose loads on the tap nets took the furthest from 46.8 to 48.3 ps; it was stopped.
* Layer adjustments. The global router keeps 0.5 of M2 and 0.4 of M3 free, 0.25 of M4 and 0.15 of M5 to M7, in
  place of 0.25 everywhere. Run r14's route had left M6 and M7 at 17% and 11%, and a detailed route of it, tried
  on six threads outside the flow, ended its first pass after 41 minutes with 67,818 markers, 18,756 of them
  shorts on M3.

Detailed routing runs on 14 threads, and it now hands a database with markers on to the final views.

Stages
------

Times are wall-clock seconds from ``build/mrf_engine/logs/times.txt``; slack is at SS for setup and FF for
hold, from each stage's report (placement estimate up to the clock stage, routed estimate after global route).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Cells
   * - synthesis
     - 127
     -
     -
     -
   * - floorplan, global placement, cloning
     - 130, 192, 84
     -
     -
     -
   * - repair and detailed placement
     - 231
     - +0.7 / 0 (ideal clocks)
     - -14.3
     - 78,477
   * - clock tree, scan stitching, repair
     - 1,776
     - -6.9 / -43.5
     - -26.7
     - 96,178
   * - global route, repair, fill
     - 2,453
     - -5.7 / -14.7
     - +10.4
     - 97,548 before the fill

In run r14 the clock stage ended at -101 ps and global routing at -103.7 ps, both at the write mask. Here setup
repair after global routing started from -347.6 ps (at a ``lane_pop`` copy of bank 3; the path was not read)
and ended at +0.017 ps on the routed estimate; legalizing the 864 new hold buffers left -5.7 ps at the count
array of bank 3.

Clock tree
----------

``make clock-report`` on ``4_cts.odb`` (placement estimate):

.. list-table::
   :header-rows: 1

   * - Corner
     - Register arrival min / mean / max (ps)
     - Skew (ps)
     - Port registers, furthest from the mean (ps)
   * - SS
     - 427 / 485 / 539
     - 111
     - 58.2
   * - TT
     - 316 / 357 / 410
     - 94
     - 41.0
   * - FF
     - 254 / 286 / 339
     - 85
     - 31.7

The tree itself is the tree of run r13. The port registers furthest out at SS are the last flops of scan chains,
which drive ``scan_out`` and so count as port registers once the chains are stitched: the chains run from the
latest clocks to the earliest, so each ends on its earliest flop (``write_odd_reg_clone1`` of bank 0 at -58.2
ps, ``extrap_predict_k[54]`` at -50.3 ps). The port-register move of the clock stage runs before the stitching
and cannot see them. A change that ends each chain on the flop within one 10 ps step of the mean nearest the
chain's last flop was tried on this run's tree database: the 16 chain ends then lay between -9.3 and +8.6 ps of
the mean, for 19 um more scan wire. It is not in run r15.

Global route
------------

No overflow on M2 to M7. As in run r14, the router found no overflow-free solution in its first 50 extra
iterations, dropped the non-default rule of one lane-queue clock root net, and then finished. Use per layer
(run r14 in brackets): M2 57.2% (49.6%), M3 57.2% (52.8%), M4 37.8% (29.9%), M5 31.1% (26.5%), M6 18.5%
(16.8%), M7 12.6% (11.0%); against the adjusted capacity, so M2 and M3 carry 24% and 17% less wire than in r14.
Wire length 826,625 um. The fill placed 109,737 decaps and fillers.

Detailed route
--------------

The router ran on 14 threads. Its first run took passes of 20, 30 and 26 minutes, which left 57,029, 20,064
and 19,105 markers, and was stopped in its fourth pass: it writes nothing until its last pass, and with up to 64
passes it could have run for hours. The flow now stops it after pass 3 (passes 0 to 3, commit ``037f541``), and
the second run repeated the first exactly (the same counts after each pass, on the same thread count) and ended
with 7,778 markers after 96 minutes (``build/mrf_engine/5_2_route_drc.rpt``)::

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     M6     M7
   CutSpcTbl            0      0      0     14      0      9      0      0      0
   EOL                  0     19     41      0      7      0      1      0      0
   Metal Spacing       25     15   1007      0     10      0     13      1      0
   Recheck              2     99    109      0     24      0      2      0      0
   Short                0     21   6127      0      9      0      1      0     20
   eolKeepOut           0    117     40      0     42      0      3      0      0

The fourth pass cut the markers from 19,105 to 7,778, so the limit of four passes left the router short of
what more passes would have reached; it was set from the three passes seen before it.

The M3 shorts are not the router's alone. 6,133 of the 6,178 shorts are between a signal and VDD or VSS, and
every M3 short and 97.9% of the M3 spacing markers lie under an M9 strap, although the 40 straps cover 29.6% of
the die's width (``drc_columns``, a reading of the marker file against the straps' x ranges, not committed).
The rails reach the M9 straps through via stacks whose cuts fill the strap's 1.6 um width, 14 cuts at a 0.114
um pitch, so every stack puts a 1.6 um pad on M3 to M8 at every rail, every 0.27 um along the strap. No M3
track can pass under a strap; the global router's capacity (25.75% off M3 in run r14, of which 25% is the
layer adjustment) hardly sees it, so it sends wires there that the detailed router cannot place.
A grid whose stacks are a few cuts wide (``add_pdn_connect -max_columns``), or whose rails reach narrow
straps on M7 first, would free those tracks; neither was built or routed in this run.

Final views and GDS
-------------------

``make final`` (397 s) checked the cloning rule on the routed netlist (no datapath register above 32 sinks),
wrote the database, DEF, netlist and SDC, extracted the layout with the kit's rules and read the SPEF for each
corner; ``make gds`` merged the DEF with the cells' layouts in 19 s (the SRAM macros stay empty cells). The
flow's own report (``build/mrf_engine/6_final.rpt``, all corners in one session) gives setup WNS -20.4 ps and
TNS -549.2 ps at SS, at the count array of bank 0, and hold +0.6 ps at FF. Its cell count (151,857) and
utilization (91.6%) count the decaps of the fill as cells; without fill and decaps the block has 97,548
cells, 12.4% of them SLVT, and cells and macros cover 62.9% of the core (``make vt-share``).

The layout picture (``runs/layout.png``) is drawn from ``6_final.def`` by ``scripts/layout_picture.py``.

Own checks on the final database
--------------------------------

* ``make vt-share VT_DB=build/mrf_engine/6_final.odb``: passed, SLVT 12.4% against 28%.
* ``make scan-shift`` on ``6_final.v``: passed, 16 chains of 850 and 851 flops shift with their listed lengths
  and inversions, and no SRAM enable is active in any shift cycle.
* ``make check-floorplan FLOORPLAN_DB=build/mrf_engine/6_final.odb``: 8 items pass.
* ``make stage-report`` with ``6_final.spef`` (``runs/r15_final.stage.txt``): 1 of 38 stages under the floor,
  ``out_format`` at 760.7 ps against 810.5 ps below the slowest judged stage (``stub_count``, 988.7 ps);
  ``link_decode``, under the floor in run r13, is at 878.4 ps.

Sign-off
--------

``signoff run signoff/mrf_engine.toml -j 8 --out build/signoff/full --record`` on the final database and GDS of
run r15, in both modes (``func`` and ``shift``). Results of the checks that had finished when this record was
written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, size, structure, design, bench, coverage, parasitics, corners, grid, crossings, equiv,
       macros, power, ir, gatesim
     - pass (gatesim: 24 of 24 items, the bench on the synthesized and the final netlist; ir: VDD 2.33% and VSS
       2.83% of drop against 3%, at the 75 bump points of each rail)
   * - frozen, rebuilt, antenna
     - N/A (nothing frozen, no rebuilt view, ASAP7 has no antenna rules)
   * - slack
     - fail: setup in ``func`` at SS, -20.4 ps, 75 endpoints, -0.549 ns in all; hold and the ``shift`` mode
       pass at every corner
   * - electrical
     - fail: 146 D pins over the slew limit at SS (0.92 ns against 0.32 ns), all on one tie-low net that
       synthesis shares among constant D pins of the refit passes' product registers and ``scan_out``; and
       ``scan_out[9]``, ``[10]`` and ``[15]`` without a port buffer
   * - lvs
     - fail: 14 shorts, VDD to VSS among them (ASAP7 has no LVS deck; the GDS's metal was traced to the pins)
   * - routing
     - fail: 4 of 26 items, the router's markers by rule and layer
   * - rtl
     - fail: 6 of 488 outputs (``mon_stub_drop``), 6,364 register next states and 720 macro inputs differ
       from the RTL, with 1,224 RTL and 1,218 netlist registers left without a partner; not yet investigated

Excerpt of the timing report (``build/signoff/full/timing/func/SS/setup.rpt`` is not committed)::

   fail setup/func/SS: -0.020397 ns (at least 0), u_road.u_writer.bank[0].lane_queue[5].stub_queue_read_reg/QN
        to u_road.u_writer.bank[0].count_array[24]_reg/D; 75 of 28737 endpoints miss, by 0.5492 ns in all

Later in the same run, ``drc`` failed on 66 of the die's 330 windows (the deck's sample): 4,832 V8 spacing and
5,476 V8 width markers in the grid's M8 to M9 via arrays, 2,170 markers of M7 wider than 640 nm at the grid's
via stacks (the first ones lie under a VSS strap at x = 23.9 to 25.5 um), and 14 markers on M4 and V4 from the
router. The deck's note for V8 spacing is to give add_pdn_connect a wider cut pitch.

The run ended ``SIGNOFF FAIL mrf_engine (not signed off): 21 passed; failed: rtl, routing, drc, lvs, slack,
clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record`` after about 25 minutes
on eight jobs. The checks not yet given above:

* ``clocks`` failed: port registers up to 53.5 ps from sign-off's mean arrival at SS (427.7 ps) against
  44.6 ps, 9 of 1,235 over, worst ``extrap_predict_phi[84]``; 56.2 ps at TT and FF; and 5 of 13,608 clock pins
  with a slew over 60 ps at TT, up to 177.6 ps at a lane-queue entry of bank 3. Sign-off's clock skew is 113 ps.
* ``sdc``, ``constrained``, ``exceptions``, ``mutants`` and ``goals`` passed (``mutants``: the draw set aside
  three mutants by rule, as changing only a RAM's idle pins, unused reads, word order or scan mode, and drew
  others).
* ``power``: 59.5 mW at TT over the workload from 2,224.6 ns to its end at 4,051.2 ns, of which 15.3 mW in the
  macros (1.5 mW each from the limits and 1.82 mW in all from their Liberty without internal power), 9.6 mW
  in the clock network and 1.4 mW of leakage.
* ``record`` wrote the run's 17 main figures to ``runs/signoff.csv``; the next run is compared with them.

The clone list of run r15 (``runs/r15_layout.clones.csv``, copied from the clone stage's ``clones.csv``, placed
timing) names the same 209 datapath registers with the same 322 new copies as run r13's, and 3 reset registers
that are listed but not copied; the final stage found no datapath register above 32 sinks on the routed netlist.
