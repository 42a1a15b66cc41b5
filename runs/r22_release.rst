Release run with the resistance-weighed global route
=====================================================

Run r22 is the release run. It was started as ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``12800e9`` with an empty ``build/``, followed by ``make handoff``. Two causes found while it ran were fixed in
the same checkout before the stages they touch began, so every stage ran once, from the commit named below:

* While the clock stage ran, the checkout moved to ``2d50eb1``, which routes globally with layer resistance
  weighed (runs/r21_clock_routing.rst). That commit changes only the scripts of the global route and the routed
  clone stage, so the stages up to the clock tree have the same inputs at both commits, and their outputs equal
  run r21's (the same synthesized netlist byte for byte, the same clock-stage report).
* While the routed repair ran, the checkout moved to ``b72cc96``, whose routed clone stage routes again the nets
  on the marker that the detailed route left, and to ``3b72cfb``, which removes the clock slew row from the
  pending list after it was measured away (below). That route ran as a detailed route of the whole block and was
  stopped. ``24dbe2d`` takes it back and ``d430cc8`` lists the marker, and ``make signoff`` was started again in
  the same checkout, where only the routed clone stage and the stages after it were out of date.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r21
     - Run r22
   * - Setup at SS after the first global route, before repair
     - -126.1 ps
     - -23.3 ps
   * - Hold buffers added by global routing's repair
     - 1,011 and 24
     - 133
   * - Hold buffers in the global-route database
     - 7,028
     - 5,859
   * - Setup and hold at the end of global routing
     - 0.0 ps, +7.9 ps
     - +0.2 ps, +12.0 ps
   * - Usage of M2, M3, M6 and M7 after the first route
     - 56.1%, 48.4%, 15.3%, 7.1%
     - 53.5%, 45.9%, 19.6%, 10.5%
   * - Global routing time
     - 2,867 s
     - 2,385 s

Detailed routing
----------------

The router's passes left 14,499, 2,022, 1,309, 24, 8, 8, 1 and 1 markers (run r21: 16,615, 2,748, 1,970, 80, 4,
3, 3 and 0) in 12,712 s on 14 threads with up to 36.3 GB of memory (run r21: 14,408 s). The one marker left is a
Lef58EolKeepOut on M4 between ``net10196`` and ``u_road.layer_road[1].read_data[63]`` at that SRAM's pin column.
The routed repair read -28.6 ps at SS on the flow's extraction (run r21: -9.4 ps) and brought it to +5.1 ps with 55
threshold swaps, every wire kept.

The routed clone stage found no datapath register above 32 sinks. With ``b72cc96`` it took the marker's two nets,
reconnected a pin of each, destroyed their wires and started a detailed route. Its first pass reached 20% after
10.5 minutes with 29.7 GB of memory, the pace of the full route, so it was stopped. The marker stays, listed in
``signoff/pending`` under ``routing:rules``, and a route confined to the two nets is left for the next run.

Clock tree on the routed block
------------------------------

``make clock-report`` on the detailed-route database with the routed repair's extraction (the clock nets are the
final ones, since the later stages swap only data cells):

.. code-block:: text

   corner  reg min reg mean  reg max     skew sram min sram mean sram max    setup     hold     port
   SS        316.8    338.5    376.6     59.7    283.8    296.7    305.1    181.3   -128.0     25.3
   TT        238.6    256.1    288.9     50.4    214.4    225.5    232.8    144.4    -99.3     20.5
   FF        191.4    209.3    242.3     50.8    174.2    184.4    191.5    123.7    -86.2     23.2

Against run r21's 340.9, 432.3 and 122.8 ps at SS, the latest register comes 55.7 ps earlier and the skew halves
to 59.7 ps, close to the clock stage's own estimate (60.3 ps). The port registers lie within 25.3, 20.5 and 23.2
ps of the mean (run r21: 42.2, 36.5 and 33.3 ps), inside the plan's 30 ps at every corner. The plan's 300 ps of
insertion and 30 ps of skew are still missed. The slowest register clock pin reads 47.65 ps at TT
(``u_refit_chain.refit1.out_valid_reg``), so no pin is over the 60 ps limit, against five in run r21, and the
clock slew row was removed from the pending list before sign-off.

Final stage and sign-off
------------------------

The routed clone stage, run again with the marker route taken back, left the database as it was in 122 s. The
final stage passed its fanout rule in 439 s and read +5.1 ps of setup at SS and +2.2 ps of hold at FF on the
flow's extraction, the GDS took 20 s and the three views 109, 108 and 120 s.

``signoff run signoff/mrf_engine.toml -j 8 --record --out build/signoff/full``, in 1,989 s:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 1192 s
   PASS  clocks       10 of 10 items passed, 1956 s
   FAIL  routing      5 of 7 items passed, 1989 s
           fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: net10196 and
                u_road.layer_road[1].read_data[63] at 56.959 29.988 um
           fail pending/rules: nothing fails under the pending row mrf_engine:routing:rules: remove the row
   SIGNOFF FAIL mrf_engine (not signed off): 26 passed; failed: routing; open: rtl; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Every other check passed. The pending row named the check item ``rules``, while sign-off names it
``rules/Lef58EolKeepOut/M4``, so the marker was not caught by it. ``cb9a757`` keys the row ``rules/*``.

.. list-table:: Sign-off figures, run r21 against run r22
   :header-rows: 1

   * - Figure
     - Run r21
     - Run r22
   * - setup at SS, hold at FF
     - +5.1 ps, +0.8 ps
     - +5.1 ps, +2.2 ps
   * - clock skew, mean arrival at SS (sign-off ``clocks``)
     - 116.4 ps, 315.0 ps
     - 57.5 ps, 313.1 ps
   * - furthest functional port register from the mean at SS
     - 41.5 ps
     - 25.5 ps
   * - slowest clock pin at TT
     - 63.17 ps, 5 pins over 60 ps
     - 47.65 ps
   * - router markers
     - 0
     - 1
   * - placed cells, cell area
     - 88,873, 13,040 um2
     - 87,529, 12,927 um2
   * - wire length (M6 and M7)
     - 642,085 um (56,507 and 28,371 um)
     - 622,547 um (130,509 and 119,396 um)
   * - IR drop on VDD, power at TT
     - 1.73%, 60.2 mW
     - 1.81%, 60.0 mW

Own checks
----------

``make signoff`` then ran the project's own checks on the final database in 24 minutes. The clock report and the
stage report fail against the plan, both listed. Each broken twin failed as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Run r22
     - Run r21
   * - clock report at SS (mean, latest, skew, port registers)
     - 338.5, 376.6, 59.7, 25.3 ps, fails the plan's 300 ps and 30 ps
     - 340.9, 432.3, 122.8, 42.2 ps
   * - stage report
     - 2 of 38 under the floor: link_decode 722.7 ps, out_format 761.6 ps, floor 765.4 ps below stub_count 943.6 ps
     - 1 of 38: out_format 757.0 ps, floor 781.7 ps below bank_check 959.9 ps
   * - SLVT share
     - 12.8% of 87,529 cells, pass
     - 12.8% of 88,873 cells, pass
   * - floorplan and scan check
     - 8 items pass
     - 8 items pass
   * - scan shift
     - 16 chains (5 of 849 and 11 of 848 flops), pass
     - the same, pass
   * - reset simulation, bump map
     - pass, pass
     - pass, pass
   * - lockstep against the RTL
     - 3,123 cycles, 727 refined candidates, no mismatch
     - the same

Eight judged stages now take longer than the period (stub_count 943.6, stub_write 931.3, bank_check 918.5,
stub_queue 908.5, refit2_s2 900.2, refit1_s2 899.6, score_mask 897.8 and refit1_s4 897.0 ps) and close on clock
skew, so the floor rose above link_decode as well.

Second sign-off run and hand-off
--------------------------------

With the row keyed ``routing:rules/*``, ``signoff run signoff/mrf_engine.toml -j 8 --record --out
build/signoff/rerun`` on the same final database, side by side with the own checks, took 2,199 s:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 1378 s
   OPEN  routing      5 of 6 items passed, 2092 s
   PASS  clocks       10 of 10 items passed, 2199 s
   SIGNOFF OPEN mrf_engine (not signed off): 26 passed; open: rtl, routing; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Its figures equal the first run's, and ``runs/signoff.csv`` is the file it recorded. ``make handoff`` then wrote
the 13 files of the hand-off into ``build/mrf_engine/handoff/``. Its timing summary is kept as
``runs/r22_handoff.timing.txt``, the stage and clock reports as ``runs/r22_final.stage.txt`` and
``runs/r22_final.clock.txt``, and the clone list as ``runs/r22_layout.clones.csv``. The hand-off LEF and clone
list are byte for byte those of run r21.

Not done or not checked
-----------------------

* The routing marker is not cleared. A route confined to its two nets needs an ECO stage that does not start a
  detailed route of the whole block.
* The ``route_repair`` stage's log ends with ``worst slack max -900.1`` after its hold and slew swaps, where run
  r21's read +5.1 ps. A fresh single-corner session on its database with the extracted parasitics read +5.1 ps at
  SS, as did the final stage and sign-off, so the stage's own last report is wrong. Its cause was not traced.
* The handoff SDC files were not read back against sign-off on this run.
* The release run was one clone and one empty ``build/``, but not one make invocation at one commit, for the
  reasons above.
