Stage balance and the last marker on run r22's routed block (run r23)
======================================================================

Run r22 left two misses on its routed block. Two judged stages fell under the stage-balance floor, and the
detailed route left one marker. Run r23 mends both on run r22's own databases. Its checkout was a copy of run
r22's build folder at commit ``d690ea8``, in which the stages up to the detailed route were unchanged and
therefore not run again. The routed repair (``route_repair.tcl``, changed), the routed clone stage (its input
changed), the new route fix stage, the final stage, the GDS and the views were run again, followed by
``make signoff SIGNOFF_ARGS=--record``.

Stage balance
-------------

The stage rule puts the floor a fifth of the period (178.2 ps) below the slowest judged stage. On run r22 the
slowest was ``stub_count`` at 943.6 ps, so ``link_decode`` (722.7 ps) and ``out_format`` (761.6 ps) fell under
a floor of 765.4 ps. Both are short stages by design. The fault lay with eight judged stages whose data delay
exceeded the 891 ps period. They closed setup only because their capture clocks were late. For every judged
stage to stay within 178.2 ps of ``link_decode``, no stage may take more than 900.9 ps.

The routed repair now shortens every path from a flop whose data delay, its arrival less the launch clock's,
exceeds 880 ps. In each round it swaps the slowest LVT and RVT cells of each such path, the launching flop
included, to their SLVT twins, until the expected gain covers the path's excess. A cell moves only when the hold
slack through it is at least 10 ps. Because swaps keep the footprint, no wire moves. From the stage log:

.. code-block:: text

   route_repair: path round 1, 1032 paths over 880 ps (longest 954.8 ps), 993 cells moved to SLVT
   route_repair: path round 2, 423 paths over 880 ps (longest 936.3 ps), 149 cells moved to SLVT
   route_repair: path round 5, 84 paths over 880 ps (longest 916.0 ps), 45 cells moved to SLVT
   route_repair: path round 10, 13 paths over 880 ps (longest 894.5 ps), 4 cells moved to SLVT
   route_repair: 1419 threshold swaps, every wire kept

The longest path in a round can grow, because a cell that becomes SLVT loads its driver more. Paths above the
target that are still left are built mostly from SLVT cells already. In a trial of eight rounds, the
``stub_count`` path left at 899.1 ps had 20 of its 21 cells in SLVT. The stage took 581 s, against 328 s on run r22.

.. list-table:: Stage report on the final database, SS, extracted, ps
   :header-rows: 1

   * - Stage
     - Run r22
     - Run r23
   * - ``stub_count``
     - 943.6
     - 879.8
   * - ``stub_write``
     - 931.3
     - 877.7
   * - ``bank_check``
     - 918.5
     - 862.1
   * - ``stub_queue``
     - 908.5
     - 873.6
   * - ``refit2_s2``
     - 900.2
     - 873.0
   * - ``refit1_s2``
     - 899.6
     - 873.1
   * - ``score_mask``
     - 897.8
     - 872.4
   * - ``refit1_s4``
     - 897.0
     - 853.9
   * - ``link_decode``
     - 722.7 (under the floor)
     - 722.7
   * - ``out_format``
     - 761.6 (under the floor)
     - 761.6
   * - floor
     - 765.4
     - 701.6

.. code-block:: text

   period 891 ps, slowest judged stage stub_count at 879.8 ps, floor 701.6 ps (slowest less 20% of the period)
   20% rule holds for every judged stage

Every judged stage now takes less than the period. Sign-off's setup slack rose from +5.1 to +22.1 ps at SS, and
hold stayed at +2.2 ps at FF. The swaps cost 0.03 mW of power, 59.99 mW against 59.96 mW.

End figures of the routed repair
--------------------------------

Run r22's routed repair ended its log with ``worst slack max -900.1``, while the final stage and sign-off read
+5.1 ps on the same database. A copy of the stage, run on run r22's detailed-route database, showed the cause.
After the slew round's ``replace_cell``, ``report_worst_slack`` read -900.1 ps and ``report_tns`` read
-6262.4 ps. In the same session, every path query read +5.1 ps for each corner and for all of them, and the worst
path was the one that the final stage reports. The incremental worst-slack tally was stale, and no path failed.
The stage now prints its end figures from a path search (``report_checks -format slack_only``).

The route fix
-------------

The new route fix stage routed net10196 again among the held wiring, as on the copies of run r22
(``runs/r22_route_fix.rst``), with the same result:

.. code-block:: text

   route_fix: 1 nets to route again: net10196
   route_fix_scratch: 1 nets routed, 0 markers
   route_fix: net10196 79.485 um before, 85.578 um after, 639 opcodes
   route_fix: 1 nets changed, all of them routed again; every other net is as it was

It took 307 s on six threads.

Sign-off and own checks
-----------------------

``signoff run`` inside ``make signoff`` gave **SIGNOFF OPEN** with 27 checks passed, and only ``rtl`` open, on its
pending row. ``routing`` passed its six items, with no marker. ``rtl`` was tried again, with the same 64 of
13,910 registers as before.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Run r22
     - Run r23
   * - verdict
     - SIGNOFF OPEN, rtl and routing open
     - SIGNOFF OPEN, rtl open
   * - setup, SS, ps
     - +5.1
     - +22.1
   * - hold, FF, ps
     - +2.2
     - +2.2
   * - power, mW
     - 59.96
     - 59.99
   * - IR drop
     - 1.81%
     - 1.81%
   * - wire length, um
     - 622,547
     - 622,553
   * - placed cells
     - 87,529
     - 87,529

The project's own checks ran after sign-off, in ``make signoff``. The stage report passed (``runs/r23_final.stage.txt``).
The clock report failed the plan's targets with run r22's figures (``runs/r23_final.clock.txt``). The SLVT share
(14.3% of 87,529 cells, 12.8% on run r22), the floorplan and scan-chain check, the scan shift through all 16
chains, the four-state reset simulation, the bump map and the lockstep simulation (3,123 cycles, 727 refined
candidates, no mismatch) passed. Each broken twin failed as it must.

Not done or not checked
-----------------------

* Run r23 is not a run of ``make signoff`` from an empty ``build/``. Its stages up to the detailed route are run
  r22's, which started from an empty ``build/`` at commit ``12800e9``, with the same stage inputs as ``2d50eb1``.
* The path target (880 ps) and the gain estimates (a fifth of an RVT cell's delay, 8% of an LVT cell's) were
  set from two trial runs of the rounds on run r22's database, not derived. The target leaves 21 ps between
  ``stub_count`` and the most it may take against ``link_decode``.
* The clock tree was not changed. Its figures are run r22's (338.5 ps mean, 376.6 ps latest, 59.7 ps skew at SS).
