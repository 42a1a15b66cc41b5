Sign-off from a clean checkout (run r24)
========================================

Run r24 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ``d9b169d`` with an empty ``build/``
(a link to a new, empty folder). Every stage ran once, from synthesis to the GDS, the views and the sign-off
command, followed by the project's own checks. The checkout did not change while it ran. The machine was a
faster one than that of runs r21 and r22 (15 cores, 47 GB).

Stage times
-----------

From ``build/mrf_engine/logs/times.txt``, in seconds:

.. code-block:: text

   1_synth 130
   2_floorplan 112
   3_1_place_global 176
   3_2_clone 68
   3_3_place 182
   4_cts 725
   5_1_route_global 1114
   5_2_route_detail 5064
   5_3_route_repair 369
   5_4_route_eco 65
   5_5_route_fix 170
   6_final 229
   6_gds 13
   7_views_SS 63
   7_views_TT 55
   7_views_FF 50

The command started at 09:37:38 and ended at 12:29:52, 2 h 52 min in all: 2 h 20 min to the GDS, 15 minutes for
``signoff run`` (8 jobs, slowest class 914 s) and 13 minutes for the project's own checks.

What the stages printed
-----------------------

Global routing ended as in run r22: ``worst slack max 0.2``, ``worst slack min 12.0``, 133 hold buffers inserted.
The detailed route on 14 threads left, pass by pass, 21,311, 2,294, 1,530, 42, 8, 8, 1 and 1 markers, with a peak
of 35.8 GB of memory. The one marker left is on ``net10196``, as in run r22. The routed repair ran its ten path
rounds with the same counts as run r23 (round 10: 13 paths over 880 ps, longest 894.5 ps) and made 1,419
threshold swaps. The routed clone stage found nothing to clone. The route fix stage read one marker, routed
``net10196`` again (79.485 to 85.578 um, 639 opcodes) with 0 markers. The final stage read hold at +2.2 ps.

Sign-off
--------

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 590 s
   PASS  routing      6 of 6 items passed, 692 s
   PASS  slack        36 of 36 items passed, 183 s
   PASS  clocks       10 of 10 items passed, 898 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mrf_engine (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 17 figures that ``--record`` wrote to ``runs/signoff.csv`` equal the committed ones of run r23 byte for byte
(``git status`` in the clone showed no change), so setup (+22.1 ps), hold (+2.2 ps), power (59.99 mW), IR drop,
wire length (622,553 um) and the placed cell count (87,529) are the same. The ``rtl`` item fails on the same 64
register next states as in runs r21 to r23, on its pending row.

The project's own checks
------------------------

* Stage report on the final database with its SPEF: passes, the same table as run r23 (slowest judged
  ``stub_count`` 879.8 ps, floor 701.6 ps, ``link_decode`` 722.7 ps, ``out_format`` 761.6 ps), 13,573 registers
  mapped, none unmapped. Its broken twin failed on the moved register and on ``N_PASSES=5``.
* Clock report: fails against the plan, as listed: 376.6 ps latest insertion and 59.7 ps register skew at SS; port
  registers within 25.3, 20.5 and 23.2 ps of the mean at SS, TT and FF. Its broken twin failed on the missing tree
  and on the slow leaf.
* SLVT share 14.3% (12,556 of 87,529): passes; the broken twin failed at 30.0%.
* Floorplan and scan-chain check, scan shift through 16 chains, reset simulation, bump map: pass; each broken twin
  failed.
* Lockstep simulation of the RTL against the final netlist: 3,123 cycles, 727 refined candidates, no mismatch;
  the broken twin failed on the swapped rc_data bits.

``make signoff`` exits 1, because the clock report fails against the plan and the sign-off verdict is OPEN.

Layout picture
--------------

``scripts/layout_picture.py`` on run r24's ``6_final.def`` wrote a PNG equal byte for byte to the committed
``runs/layout.png`` of run r23, which is therefore kept.

What was not done
-----------------

Nothing was compared between run r24's databases and run r22's or r23's beyond the figures above, since those
build folders were on another machine. ``make handoff`` was not run, so the hand-off of release 1.0 (run r22)
stays as it was.
