The clock tree on SLVT, its buffers at their loads' centre, and a balance to the latest branch (run r28)
=====================================================================================================

Run r27 left the clock stage at 309.4 ps mean, 352.6 ps latest and 66.3 ps of skew at SS on the placement
estimate, with the latest quarter of the branches left as built by the balance (``runs/r27_gated_tree.rst``).
These trials look for the cause of that quarter and of the top of the tree's 275 ps, and take the tree to the
plan's 300 ps and 30 ps on the same estimate. They ran on the placed database of this session's rebuild of run r27
(``3_3_place.odb``, from an empty ``build/`` at commit ``e75023f``), with the scratch clock stage of
``scripts/clock_trial.py`` (it stops after the port registers are aligned, before the scan hops are buffered and
before setup and hold repair). Trials ``w40`` and ``sl40`` ran on 4 threads, the others on one, beside run r27's
detailed route. Each was measured by ``scripts/clock_tree_report.py --corners SS`` on the trial's database (late
arrivals with the SDC's derates, placement estimate), and read by ``scripts/clock_tree_diagnosis.tcl`` at SS with
``DIAG_PAIRS=0``, whose ``sinks.tsv`` and ``tree_cells.tsv`` give each branch's mean and each tree cell's input and
output arrival and place.

.. list-table:: Flops' clock arrival at SS, placement estimate before repair, ps
   :header-rows: 1

   * - Trial
     - What changes, each on the row above
     - Min
     - Mean
     - Max
     - Skew
     - Port
     - Tree buffers
   * - ``w40``
     - the clock stage of commit ``3657486`` (run r27's, its code shared out)
     - 286.0
     - 310.2
     - 355.8
     - 69.8
     - 17.4
     - 831
   * - ``sl40``
     - tree buffers, root, port and SRAM clock buffers and clock gates on SLVT
     - 238.9
     - 267.2
     - 313.1
     - 74.2
     - 18.8
     - 689
   * - ``ct40``
     - every tree buffer moved to the centre of its loads, from the leaves up
     - 250.6
     - 274.7
     - 298.2
     - 47.6
     - 20.5
     - 701
   * - ``cm40``
     - a centre on an SRAM macro taken to the macro's nearest edge
     - 244.4
     - 263.6
     - 285.3
     - 40.8
     - 13.4
     - 699
   * - ``cs40``
     - an overshooting balance buffer first made one flavour faster
     - 247.5
     - 266.2
     - 290.1
     - 42.6
     - 17.2
     - 822
   * - ``cl40``
     - the moved buffers legalized before the balance
     - 247.2
     - 267.6
     - 287.5
     - 40.3
     - 16.7
     - 892
   * - ``ch40``
     - the SRAM clock pins hung before the balance, which leaves them out
     - 251.9
     - 269.9
     - 285.9
     - 33.9
     - 14.9
     - 965
   * - ``cq90``
     - the balance target at the 90th percentile of the branch means
     - 257.8
     - 275.7
     - 291.3
     - 33.5
     - 12.9
     - 1,236
   * - ``cq100``
     - the balance target at the latest branch
     - 267.0
     - 280.8
     - 293.7
     - 26.6
     - 12.4
     - 1,561

Skew is the latest minus the earliest flop, and port the largest distance of a port register from the mean. The
worst clock pin slew (``slew_max`` at a flop or gate clock pin) was 58.4 ps in ``w40``, 52.8 ps in ``sl40`` and
52.0 to 52.7 ps in the others, under the plan's 60 ps. Trial ``w40`` gave run r26's figures for its trial of the
same name to the tenth, so the stage with its code shared out (commit ``3657486``) repeats the adopted one.

What each step found
--------------------

``sl40``. The clock-tree buffers, the gates and the port buffer were all LVT. On SLVT the mean fell by 43 ps, and
the tree builder made 689 buffers in place of 831. The skew stayed (74.2 ps): the latest branches were the same.

``ct40``. In ``sl40`` the 30 latest branches all hung below one level-4 buffer, ``clkbuf_4_1_0_clk``, a BUFx12f at
(55, 13) um, which drove 13 leaf buffers up to 82 um away around (12 to 32, 35 to 56) um. Its net had 46 ps of wire
delay from its output (187 ps) to its farthest leaf's input (233 ps), and the leaf took its gates to 272 ps,
against 226 to 229 ps for the leaves of the east half. Eleven of its leaves had been swapped to BUFx16f as late
feeds, which added to the load of that net. A second level-4 buffer with 20 loads stood at the same point. The
tree builder places its upper levels at the points of an H-tree rather than at their loads. Moving every tree
buffer whose farthest load lay more than 40 um away to the centre of its loads' box, when that brought it more
than 10 um closer, from the leaves up (33 buffers, all above the leaves), took the latest flop from 313.1 to
298.2 ps and the skew from 74.2 to 47.6 ps.

``cm40``. The root (``clkbuf_0_clk``) stayed at (125, 70) um in ``ct40``, 16 um east of the centre of its two
loads. Its loads' centres had fallen on SRAM macros, legalization had later moved them out, and the root had been
centred on the places before that. A centre on a macro (with 2 um of halo) now goes to the macro's nearest edge:
the root moved 7.4 um, the mean fell to 263.6 ps and the skew to 40.8 ps. The 12 latest branches were then all in
the west half of the tree and the 12 earliest in the east half, 8 ps apart at level 1.

``cs40``. In ``cm40`` the earliest branches had no balance buffer: one BUFx2 (26 to 36 ps at SS) had taken them
more than 16 ps past the target, and the balance had taken it back and left them up to 19 ps early. An
overshooting LVT buffer is now made SLVT first (104 in ``cs40``) and taken out only when it is SLVT already (33):
the spread at the end of the balance narrowed from 245.7 to 280.3 ps to 252.3 to 280.3 ps, but the flops' skew
did not fall (42.6 ps), since branches moved after the balance.

``cl40`` and ``ch40``. The branch means written at the end of the balance and at the end of the trial showed the
move: a mean of 3.5 ps, and 11 to 12 ps for the entry gates of bank 3's lane queues, whose tree nets the SRAM
clock buffers, hung after the balance, had loaded. Legalizing the moved tree buffers before the balance
(``cl40``) changed little (40.3 ps). Hanging the SRAM clock pins before the balance, 50 ps ahead of its target,
and leaving the SRAM buffers' own nets out of the branches (``ch40``) made the spread at the end of the balance
the spread at the end (252.6 to 285.2 ps, and 252.5 to 285.5), and the skew 33.9 ps.

``cq90`` and ``cq100``. What was left lay above the balance target: the third quartile left every branch above it
as built, and those ran to 20 ps past it. With the tree on SLVT the mean was 30 ps under the plan's 300 ps, so the
target could move up: at the 90th percentile the skew was 33.5 ps, at the latest branch 26.6 ps, with 293.7 ps
latest and 280.8 ps mean. Run r19 had rejected the latest branch as the target (a mean near 380 ps), when the
branches spread over 70 ps before the balance; here they spread over about 30. The price is in balance buffers:
the tree had 1,561 buffers in ``cq100`` against 965 in ``ch40`` and 831 in ``w40``.

The SLVT tree on the flow to global routing
-------------------------------------------

The ``sl40`` change alone (tree cells on SLVT, nothing else) was run through the whole clock stage and global
routing on 8 threads, on the same placed database, from a checkout of commit ``b2578d8`` with the change
uncommitted:

.. code-block:: text

   clock stage (550 s):    wns_ps 0.2    hold_wns_ps 6.8    cells 84974
   global route (1019 s):  worst slack max 0.1   worst slack min 12.0   overflow 0 / 0 / 0   87 hold buffers inserted

Instances named ``hold*`` after global routing: 4,541, against run r27's 5,725 in this session's rebuild (5,490
at its clock stage).

What was adopted
----------------

Commit ``fad9497``, which adds this record, puts ``cq100`` into the clock stage: SLVT tree cells, ``center_tree_buffers`` in
place of ``center_leaf_buffers``, the faster-flavour step in ``balance_clock_branches``, the SRAM clock pins hung
before the balance, and the balance target at the latest branch. ``upsize_late_feeds`` goes: with the target at
the latest branch no branch lies past it. The change puts about 1,300 clock-tree cells on SLVT (1,269 on the global-route database
of run r28: 878 gates, 345 buffers of the tree and 46 balance buffers made faster; its other 1,158 balance
buffers are LVT), of some 85,000 cells; run r24's final database had 14.3% of its cells on SLVT against the
requirements' 28%. The setup comment of commit ``fad9497`` said about 1,600; the next commit corrects it.

Run r28 is the adopted clock stage and global route, run by hand (``openroad -no_init -exit -threads 8
flow/mrf_engine/clock.tcl``, then ``route_global.tcl``; the stages set 8 threads themselves) from that commit's
files on the same placed database, beside run r27's detailed route. From its log (797 s):

.. code-block:: text

   clock: clock gates sized: ICGx5_ASAP7_75t_SL 443 ICGx8DC_ASAP7_75t_SL 435
   clock: 33 tree buffers moved to their loads' centre
   balance_clock_branches: round 5, target 275.4 ps, 0 branches moved, 1205 buffers added, 47 made faster and 1 taken back so far
   clock: furthest port register -12.1 ps from the mean at u_road.u_writer.stub_port_data\[192\]_reg, 0 beyond 25 ps
   [INFO RSZ-0032] Inserted 4012 hold buffers.
   wns_ps 0.6
   hold_wns_ps 6.2
   cells 85412

``scripts/clock_tree_report.py --corners SS`` on the stage's ``4_cts_tree.odb`` (written after the port alignment,
where the trials stop) gave ``cq100``'s figures to the tenth:

.. code-block:: text

   corner  reg min reg mean  reg max     skew sram min sram mean sram max    setup     hold     port
   SS        267.0    280.8    293.7     26.6    211.9    223.9    237.0    124.6   -123.2     12.4

Its global route (``route_global.tcl``, 1,359 s) read:

.. code-block:: text

   Total          3795973       1103650           29.07%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 176 hold buffers.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   worst slack max 0.0
   worst slack min 12.0

Setup and hold are met on the routed estimate with no overflow. Instances named ``hold*``: 4,012 in the clock
stage's database and 4,189 after global routing, against run r27's 5,490 and 5,725 in this session's rebuild;
the aim of 3,000 is not reached. ``scripts/clock_tree_diagnosis.tcl`` at FF on the global-route
database (``runs/r28_clock_tree.txt``, picture ``runs/r28_clock_tree.png``) splits them by the class of the pin
they protect: 3,401 on functional D pins, 463 on scan inputs, 287 on SRAM inputs, 37 mixed and 1 on a scan-enable
path (run r27: 4,367, 491, 789, 73 and 5). Matched by the first protected pin each buffer reaches to that pin's
worst hold path, 2,615 protect paths launched from an input port and 1,573 paths between registers whose clocks
part above the gates; 1 was not matched (run r27: 3,083 and 2,636). The paths between registers lost 1,063
buffers and the SRAM inputs 502; the input ports' hold budgets, which count from the mean clock arrival, still
set more than half of the buffers.

Run r30, ``make route-global`` in a fresh clone of commit ``ccb5ea5`` with an empty ``build/``, made every stage
from synthesis and gave run r28's clock stage and global route again: the same balance line, 4,012 hold buffers
at the clock stage, 85,412 cells, and at global routing setup 0.0 ps, hold +12.0 ps, 143,145 cells and 4,189
instances named ``hold*``.

Not run for these trials: any repair, routing or extraction of a trial, and any corner but SS. The trial states
between ``b2578d8`` and the adopting commit were run from an uncommitted checkout; each differs from the next as
the table says. Run r28 has not been routed in detail, extracted or signed off.

A trial not adopted: input port registers clocked early (run r29)
-----------------------------------------------------------------

Of run r28's 4,189 hold buffers, 2,615 protect paths launched from input ports, whose input delay is 0 ps at the
mean clock arrival for hold and 356 to 400 ps for setup. Run r29 balanced each branch that clocks only input port
registers to a target 15 ps before the common one (``balance_clock_branches`` given a per-branch advance; the
change was run from an uncommitted checkout of commit ``3cae5f7`` and is kept out of the flow), and ran the clock
stage and global route by hand as run r28 was, on the same placed database, alone on the machine:

.. code-block:: text

   clock: 23 branches of 719 input port registers balanced 15 ps early
   clock: furthest port register -29.6 ps from the mean at u_link_rx.link_port_data\[34\]_reg, 32 beyond 25 ps
   clock: furthest port register -23.2 ps from the mean at u_passthru.passthru_north_data\[68\]_reg, 0 beyond 25 ps
   [INFO RSZ-0032] Inserted 3765 hold buffers.
   wns_ps 0.5
   hold_wns_ps 6.2

   corner  reg min reg mean  reg max     skew sram min sram mean sram max    setup     hold     port
   SS        256.8    280.4    293.7     36.9    211.9    223.9    236.4    124.6   -123.2     23.6

Only 23 branches clock nothing but input port registers; the port alignment then brought 32 registers that lay
beyond 25 ps back towards the mean, and the clock stage's hold buffers fell from 4,012 to 3,765. The early port
registers took the skew from 26.6 to 36.9 ps and the port registers' distance from the mean from 12.4 to 23.6 ps,
where run r27 showed 10 ps more once routed (port registers at 28.1, 31.4 and 34.2 ps, and one over sign-off's
limit). A saving of 247 buffers does not pay for the plan's skew and the port margin, so the change was not
adopted. Its global route (947 s) met setup (+0.8 ps) and hold (+12.0 ps) with no overflow, with 3,976
instances named ``hold*`` against run r28's 4,189.
