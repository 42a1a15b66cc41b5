The layout of the tree whose clock gates drive their flops (run r27, to global routing)
======================================================================================

Run r27 is the layout of the clock stage adopted from run r26's trials (``runs/r26_clock_trials.rst``). It ran in a
clone of this repository whose ``build/`` was linked to a new, empty folder at the start of the session: ``make
place`` at commit ``947d65e``, then ``make route-global`` and ``make signoff SIGNOFF_ARGS=--record`` at commit
``e436143``. The detailed route had not ended when the session had to stop, which ended the run (see the end of
this record), so nothing of run r27 was signed off. Stages are rebuilt when the content of their inputs changes, so the changed clock library
(``flow/lib/clock.tcl``, part of every stage's inputs) rebuilt the floorplan and placement stages at ``e436143``; only
synthesis, whose inputs did not change, is ``947d65e``'s. Every stage therefore ran from the committed files of
``e436143``, as a fresh clone of it would, on 8 threads (14 in detailed routing).

Two tries stopped in the clock stage before it (segmentation faults in its ``repair_design``, see run r26's record);
commits ``e8a03e9`` and ``e436143`` are the fixes.

Clock stage
-----------

From ``build/mrf_engine/logs/4_cts.log`` (827 s):

.. code-block:: text

   clock: 140 clock gates split, 731 copies added
   clock: clock gates sized: ICGx5_ASAP7_75t_L 443 ICGx8DC_ASAP7_75t_L 435
   clock: 216 delay buffers of the tree builder removed
   [INFO RSZ-0026] Removed 2640 buffers.
   clock: 2640 buffers below the clock gates removed
   upsize_late_feeds: target 299.3 ps, 43 buffers swapped to BUFx16f_ASAP7_75t_L
   balance_clock_branches: round 6, target 299.8 ps, 0 branches moved, 594 buffers added and 120 taken back so far
   clock: furthest port register 20.7 ps from the mean at u_road.u_writer.binning\[4\].bin\[2\]_reg, 0 beyond 25 ps
   stage 4_cts
   wns_ps -1.4
   hold_wns_ps 10.2
   cells 86186

The tree on the stage's database, at SS on the placement estimate (``runs/r27_clock_tree.txt``, picture
``runs/r27_clock_tree.png``): flops from 286.3 to 352.6 ps, mean 309.4 ps, skew 66.3 ps (run r20's record of the
tree before: 355.8 ps and 60.1 ps). A gated flop's path is now 275.3 ps to its gate, 32.7 ps through the gate and
1.7 ps of wire; the skew inside one gate's flops is at most 8.8 ps. The tree has 878 gates (402 before) with 1 to
40 flops each, a median of 12.

``make clock-report`` on the same database (``scripts/clock_tree_report.py --db build/mrf_engine/4_cts.odb``, one
session a corner, placement estimate; ``runs/r27_cts.clock.txt``):

.. code-block:: text

   corner  reg min reg mean  reg max     skew sram min sram mean sram max    setup     hold     port
   SS        286.3    309.4    352.6     66.3    238.1    273.9    296.1    149.0   -129.0     18.2
   TT        218.3    238.7    281.5     63.2    183.7    210.9    227.5    120.2   -102.8     13.0
   FF        179.9    199.0    243.2     63.2    152.3    175.1    188.7    104.1    -89.0     12.2

   SS   insertion delay at most 300 ps               FAIL  352.6 ps
   SS   register skew at most 30 ps                  FAIL  66.3 ps
   SS   port registers within 30 ps of the mean      PASS  18.2 ps (u_road.u_writer.stub_port_data[171]_reg)
   TT   port registers within 30 ps of the mean      PASS  13.0 ps (u_road.u_writer.stub_port_data[171]_reg)
   FF   port registers within 30 ps of the mean      PASS  12.2 ps (pt_out[296]_reg)

The report judges insertion by the latest register (352.6 ps), so the plan's 300 ps is missed at the clock stage
already, by the latest quarter of the branches that the balance leaves as built. Run r24's final database read
376.6 ps latest, 338.5 ps mean and 59.7 ps skew, extracted, with its port registers at 25.3, 20.5 and 23.2 ps;
the routed and extracted figures of run r27 are not known.

Global route
------------

From ``5_1_route_global.log`` (1,048 s): ``worst slack max 0.5``, ``worst slack min 12.0``, no overflow (0 / 0 / 0 on
the final congestion report), 235 hold buffers added.

Hold buffers
------------

Counted as instances named ``hold*``, as in earlier runs: 5,490 in the clock stage's database and 5,725 after global
routing (run r24: 5,726 and 5,859). ``scripts/clock_tree_diagnosis.tcl`` at FF on the global-route database split
them by the class of the pin they protect: 4,367 on functional D pins, 789 on SRAM inputs, 491 on scan inputs, 73
mixed and 5 on scan-enable paths. Matched by the first protected pin each buffer reaches to that pin's worst hold
path (``hold_pairs.tsv``), 3,083 buffers protect paths launched from an input port (2,850 of them on D pins) and
2,636 paths between registers whose clocks part above the gates; 1 sits on a path inside one leaf, and 5 were not
matched. The flatter tree took 236 buffers out of the clock stage's count and 134 out of the global route's. More
than half of the buffers are set by the input ports' hold budgets, which count from the mean clock arrival, not by
the tree, and the aim of 3,000 is not reached.

FINAL

Detailed route, to the stop
---------------------------

``make signoff SIGNOFF_ARGS=--record`` started at 20:02 UTC with the detailed route on 14 threads. By 22:38 UTC its
passes had left 30,126, 4,162, 3,135, 132, 25, 14 and 14 violations (run r24: 21,311, 2,294, 1,530, 42, 8, 8, 1
and 1 in 84 minutes), with a peak of 35.8 GB, and the next pass was running. The session then had to stop, which
ended the run. Why the first passes left more violations than run r24's was not traced; the 878 gates at their
groups' centres, each with a clock net of its own, are a guess. Not run: the routed repair, the final stage, the
GDS, the views, ``signoff run`` and the project's own checks, so the new tree has no routed and extracted clock
figures, no sign-off and no final hold-buffer count. The layout picture and ``runs/signoff.csv`` stay run r24's.

