Pass count from trial synthesis
===============================

The first synthesis of the full RTL, with three refit passes and four-entry lane queues, gave 158,108 cells (run
r05), about three times the planned 50,000. Synthesis of each unit alone showed where the cells were: the refit chain (24 multipliers a pass)
and the stub writer's 48 lane queues.

Two changes followed before the pass count was chosen. Each refit pass now shares its multipliers between the two
cycles of a slot, because a stage holds a candidate at most every other cycle. The lane queues became two entries
deep, with a clock gate per entry in place of hold multiplexers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Before (cells)
     - After (cells)
   * - refit chain, three passes
     - 66,254
     - 38,187
   * - road unit (stub writer, banks, scoring)
     - 49,801
     - 26,877

The same RTL (commit ``156c708``) was then synthesized by the flow's own script at each pass count:

.. list-table::
   :header-rows: 1

   * - N_PASSES
     - Cells
     - Flops
     - Area with macros (um2)
   * - 2
     - 62,801
     - 12,731
     - 13,990
   * - 3
     - 75,789
     - 14,653
     - 15,717
   * - 4
     - 88,731
     - 16,322
     - 17,421

A timing-driven global placement of a three-pass netlist with the flow's settings grew 73,435 cells to 88,951
(21%). With that growth the placed counts are about 76,000, 91,700 and 107,400, so two passes come nearest
50,000 and ``N_PASSES`` is 2. The two-pass global placement (run r04) then gave 72,484 cells from 59,681 placed at
the floorplan, 21.5% more, which agrees.

Not checked yet: the count after the clock tree and hold repair, which the size rule asks for before the outline
is frozen.
