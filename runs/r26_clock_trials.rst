Clock gates that drive their flops, and a balance of the register tree's leaves (run r26)
=======================================================================================

Run r25 found that the tree the clock stage builds puts an H-tree of two buffer levels below each clock gate (63 ps
of a gated flop's 364 ps at SS) and drives each gate with an ICGx1. These trials take that level out: each gate
drives its flops itself, sized for them, and the gate groups are made compact enough for that. They ran on this
session's own placed database (``build/mrf_engine/3_3_place.odb``, built from an empty ``build/`` by commit
``947d65e``), with the scratch clock stage of ``scripts/clock_trial.py`` (it stops after the port registers are
aligned, before the scan hops are buffered and before setup and hold repair) on 4 threads, three trials side by
side. Each trial then had ``scripts/clock_tree_diagnosis.tcl`` (``DIAG_PAIRS=0``, SS alone) write every sink's
and tree cell's arrival; ``scripts/clock_tree_split.py`` and short summaries of its ``sinks.tsv`` and
``tree_cells.tsv`` gave the figures below. They are placement estimates before repair at SS, as in run r25, and
read higher than a routed and extracted tree (run r24: 357.8 ps here, 338.5 ps signed off).

Trial ``base``, the flow as at ``947d65e``, gave run r25's figures to the tenth (357.8 ps mean, 62.0 ps skew), so
the trials repeat on this machine.

.. list-table:: Flops' clock arrival at SS, placement estimate before repair, ps
   :header-rows: 1

   * - Trial
     - Gates
     - Mean
     - Min
     - 1st pct
     - 99th pct
     - Max
     - Skew
     - Balance buffers
     - Worst clock pin slew
   * - ``base``
     - 402
     - 357.8
     - 332.9
     - 337.2
     - 377.8
     - 394.9
     - 62.0
     - 306
     - 62.1
   * - ``c48``
     - 402
     - 329.9
     - 294.5
     - 299.7
     - 358.8
     - 383.5
     - 89.0
     - 418
     - 188.1
   * - ``c32``
     - 531
     - 319.3
     - 290.6
     - 298.9
     - 343.9
     - 366.9
     - 76.3
     - 507
     - 130.8
   * - ``p32``
     - 1,117
     - 324.6
     - 301.3
     - 307.5
     - 341.3
     - 352.8
     - 51.5
     - 887
     - 58.8
   * - ``p24``
     - 1,571
     - 322.8
     - 271.3
     - 306.0
     - 343.7
     - 351.5
     - 80.2
     - 1,112
     - 56.6
   * - ``p48``
     - 853
     - 321.0
     - 266.2
     - 302.0
     - 344.7
     - 377.9
     - 111.7
     - 872
     - 59.3
   * - ``r50``
     - 1,117
     - 321.7
     - 297.9
     - 305.2
     - 350.0
     - 371.3
     - 73.4
     - 506
     - 55.1
   * - ``q40``
     - 878
     - 315.4
     - 278.9
     - 285.4
     - 339.7
     - 348.7
     - 69.8
     - 765
     - 58.4
   * - ``q48``
     - 770
     - 314.4
     - 283.1
     - 290.1
     - 341.1
     - 364.8
     - 81.7
     - 690
     - 69.6
   * - ``s40``
     - 878
     - 314.5
     - 292.7
     - 295.9
     - 344.4
     - 356.5
     - 63.8
     - 597
     - 58.4
   * - ``w40`` (adopted)
     - 878
     - 310.2
     - 286.0
     - 289.7
     - 343.6
     - 355.8
     - 69.8
     - 474
     - 58.4

Skew is the latest minus the earliest flop. Slew is the worst at a flop or gate clock pin (``slew_max``) on the
same estimate; the plan allows 60 ps. The trials not in the table: ``a30`` (``p32`` with
``-macro_clustering_max_diameter 30``: 281 gate clusters for 280, 324.7 ps and 56.0 ps), ``c30bl`` (``a30`` with
``-balance_levels``: equal to ``a30`` in every figure), ``b40`` (40 flops, 40 um, with the 30 um clusters: 318.8
ps, 123.2 ps), ``r60`` and ``r75`` (the re-tap below at other quantiles: 322.9 and 325.8 ps, 79.9 and 70.0 ps),
``s32`` and ``s36`` (322.7 and 323.6 ps, with one register leaf at 394 to 398 ps), ``t32``, ``t40`` and ``t44``
(the SRAM clock buffer moved to its tap net's driver; ``t40`` gave 313.7 ps and 63.8 ps against ``s40``'s 314.5
and 63.8, and the change was taken out again).

What each step did
------------------

``c48`` and ``c32`` hang every sink below a gate on the gate's output and size the gate by its sinks (ICGx5 up to
16, ICGx8DC above), with the gate split as in the flow: by count, into halves, at 48 flops and 40 um (``c48``) or
32 and 30 (``c32``). The mean fell by 28 to 39 ps, but the clock slew at flops reached 131 to 188 ps. On ``c32``,
the per-gate figures (an own listing of each gate's sinks, box and the slew at its output and its farthest sink)
showed why: a split by count left groups whose box was 50 to 112 um of width plus height, and those read 50 to
131 ps at the farthest flop, while the groups within 35 um read 21 to 45 ps.

``p32``, ``p24`` and ``p48`` halve a gate's flops along the wider side until each group has at most that many flops
within the span (32 and 30 um, 24 and 22, 48 and 36), and make every gate over 12 flops an ICGx8DC. The slew came
under 60 ps, but 1,117 to 1,571 gates made one more tree level above them (every gate cluster at depth 7 against
6), and the gain below the gates went to the top of the tree. ``p48`` kept depth 6 but its balance left 9
branches still moving at its last round.

``r50``, ``r60`` and ``r75`` fed each gate whose branch mean lay beyond the balance target through a BUFx4 of its
own from a tree net higher up (as the port registers are re-tapped). Of 212 re-taps at the median, 93 were undone
as no nearer, and the late end did not come in (99.9th percentile 369.9 ps against 347.6 without); not kept.

``q40`` (40 flops, 36 um, six balance rounds in place of four) gave 878 gates at depth 6 and a mean of 315.4 ps;
its earliest flops, down to 278.9 ps, were the register tree's: that tree was one branch of the balance, and its
own leaves spread over 43 ps (38 ps on ``q32``). ``s40`` balanced each leaf net of the register tree as a branch of
its own and swapped to BUFx16f the buffer that feeds each branch over the target (43 buffers): earliest flop 292.7
ps. Its latest flops were 24 on one register leaf at 356.5 ps, behind four balance buffers that had overshot its
target by 56 ps. ``w40`` lets a branch more than twice the tolerance past the target give back its last buffer, and
get no more: 120 buffers were given back and the mean came to 310.2 ps. Its latest flops are now those of a gate
on the west side (355.8 ps), a branch that came late from the tree and that the balance, which only delays, does
not move.

What was adopted
----------------

Commit ``2503a4c`` puts ``w40`` into the clock stage: gate groups of at most 40 flops within 36 um, each gate an
ICGx5 (up to 12 flops) or an ICGx8DC at its group's centre, every buffer below a gate removed after the tree is
built (2,640 here), the feeds of late branches upsized, the register tree's leaves balanced one by one, and
the give-back. On the placement estimate the mean fell from 357.8 to 310.2 ps and the balance buffers from 306 to
474 with 878 gates in place of 402; the skew rose from 62.0 to 69.8 ps, and the plan's 30 ps is not in reach of
this balance, which delays early branches and cannot hasten late ones. The first two runs of the adopted stage in the flow (run r27) stopped in the
stage's ``repair_design`` with a segmentation fault in ``odb::dbModITerm::getParent``: the trials had removed the
buffers below the gates, and the balance had taken back its buffers, by destroying them and their nets in the
database, and the trials stopped before any repair. Commit ``e8a03e9`` makes and takes out the balance buffers in
the database itself, as the port registers' taps are; that alone did not help. Commit ``e436143`` removes the
buffers below the gates with ``remove_buffers``, which joins the nets across the module boundaries, and the stage
then ran through with the trial's figures (2,640 buffers removed, the same balance rounds). Not run for these trials: any repair,
routing or extraction of a trial, and any corner but SS. The trial states ``q``, ``s`` and ``t`` were run from an
uncommitted checkout between commits ``2516dd9`` (which holds the re-tap of the ``r`` trials) and ``2503a4c``; each
differs from ``2503a4c`` only as described above.
