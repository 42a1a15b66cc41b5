CI time of the placement target
===============================

``make ci-place`` from a fresh clone of commit ``87b32f7`` took 1,196 s, right at the 20 minutes that CI aims
for. It passed every check.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - unpacking Liberty, SRAM views
     - 6
   * - synthesis
     - 458
   * - floorplan, grid, port buffers and checks
     - 211
   * - timing-driven global placement and checks
     - 521

Since run r08, ABC runs the five-round speed script, and it took 228 s of the synthesis. The netlist just
before ABC was saved and mapped again with fewer rounds, on one thread each. The worst paths ending at flops were
then timed at SS without wires or repair (SRAM pins left out, since unbuffered nets spoil those paths before
placement).

.. list-table::
   :header-rows: 1

   * - ABC script
     - ABC time (s)
     - Cells
     - Area with macros (um2)
     - Worst flop path (ps)
     - Failing flop endpoints
   * - speed script, five rounds
     - 228
     - 76,187
     - 15,356
     - -51.9
     - 53
   * - speed script, three rounds
     - 156
     - 75,984
     - 15,356
     - met
     - 0
   * - speed script, two rounds
     - 120
     - 75,390
     - 15,310
     - met
     - 0
   * - ABC's own delay script
     - 34
     - 66,982
     - 14,537
     - -125.9
     - 367

Synthesis now writes a two-round script at run time. Global placement ran twice more from the floorplan database
of the same clone:

.. list-table::
   :header-rows: 1

   * - Timing-driven passes
     - Placement (s)
     - WNS / TNS at SS (ps)
   * - two, at the default overflows
     - 486
     - -150 / -192,335
   * - one, at 30% overflow
     - 265
     - -185 / -123,349

The flow now runs one timing-driven pass. The full flow at commit ``562b0c1`` then gave these times (in the
work tree, on a machine shared with other jobs):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis (ABC 131 s)
     - 240
   * - floorplan, grid, port buffers and checks
     - 209
   * - timing-driven global placement and checks
     - 309
   * - ``ci-place`` in all
     - 758 (12.6 minutes)
   * - cloning
     - 114
   * - repair and detailed placement
     - 343

.. list-table::
   :header-rows: 1

   * - Figure after repair and detailed placement
     - Run r11
     - This run
   * - WNS / TNS at SS (ps)
     - -44 / -1,138
     - -24 / -106
   * - hold WNS at FF, ideal clocks (ps)
     - -17
     - -14
   * - cells, flops
     - 82,786, 13,631
     - 82,464, 13,604
   * - registers cloned, copies
     - 212, 381
     - 196, 354

The netlist differs between the two runs (two mapping rounds instead of five), so the gain is not the placement
change alone. The stage reports of global placement and cloning counted the ``scan_en`` paths, which the flow
leaves free for repair (WNS -281 ps after global placement, on paths from ``scan_en`` to scan-enable pins). The
reports now hold ``scan_en`` low, as the functional mode does. Not measured: ``ci-place`` in one fresh clone
with these changes.
