Clock tree
==========

The first tree was built on the placed database of commit ``aec3735`` with the flow's first tree options: root
BUFx16f, BUFx4, BUFx8 and BUFx12f, clusters of 24 sinks within 40 um, wires estimated on M5, and the SRAM clock
pins taken off the net first. The tree builder puts the 147 clock gates on a tree of their own, as it does with
macros, and builds a tree below each gate::

   [INFO CTS-0011]  Clock net "clk" for macros has 148 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1719 sinks.

The branch means below the gates then lay 80 ps apart (426 to 508 ps at SS), and setup after the tree missed by
up to 327 ps at the gate of the writer's count array::

   clone_1_u_road.u_writer.u_count_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1103.6 1323.2 -219.6 (VIOLATED)

Four causes were found and fixed in turn.

* Gated branches. ``balance_clock_branches`` in ``flow/lib/clock.tcl`` measures the mean arrival below each gate
  and below the register tree, and puts BUFx2 buffers ahead of the early ones until each lies within 8 ps of the
  latest. The target stays at the first round's latest mean. A moving target crept up by 10 ps a round, because
  the added buffers load the tree. It now takes 220 buffers in three rounds.
* SRAM clocks. Hung straight on the nearest register leaf, two regfile clock pins loaded one BUFx8 leaf with
  124 fF. Its slew reached 214 ps and the macro was clocked 180 ps after the flops that read it (score paths
  -175 ps). Each SRAM clock pin now has a BUFx8 of its own on the register tree net whose arrival comes nearest
  the flops' mean. The 15 pins landed between 557 and 583 ps against a mean of 566 ps.
* Gate enables. The count and write gates are clocked about 270 ps ahead of their flops, and their enable came
  through a 48-input OR of the drain choice. The RTL now keeps a drain flag per bank for the gates (commit
  ``fe01ab0``).
* Scan hops. Stitched by placement alone, the QN to SI hops crossed up to 170 ps of skew. The chains are now
  stitched once the tree is built, each strip from its latest clocks to its earliest in 10 ps steps, which left
  2,400 of the 13,608 SI pins failing hold before repair (worst -33 ps) against about 11,000 endpoints before.

Results at SS with the placement estimate (``build/mrf_engine/4_cts.rpt`` and ``make clock-report`` on
``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Hold buffers
     - Cells
   * - first tree, chains by placement
     - ``aec3735``
     - -327 before repair
     - -94 before repair
     - 13,531 (still -65 ps)
     - not saved
   * - r13, chains by clock arrival
     - ``e811524``
     - -101 / -793 after legalization (+0.01 before it)
     - -26.7
     - 15,698
     - 96,313

.. list-table::
   :header-rows: 1

   * - Corner
     - Register arrival min / mean / max (ps)
     - Skew (ps)
     - SRAM clock pins (ps)
     - Port registers, furthest from the mean (ps)
   * - SS
     - 427 / 485 / 539
     - 111
     - 458 to 513
     - 58.2
   * - TT
     - 316 / 357 / 410
     - 94
     - 331 to 372
     - 41.0
   * - FF
     - 254 / 286 / 339
     - 85
     - 260 to 294
     - 35.5

The plan's targets of 300 ps insertion, 30 ps of skew and port registers within 30 ps of the mean are missed.
The spread left is inside the branches, below the gates, where the tree builder's own subtrees differ by up to
110 ps. Hold repair then needs a buffer or more on most flop-to-flop paths between branches, because the 5% clock
derate on the branches' own part of the tree alone costs about 25 ps at FF. It put 15,698 buffers in, more than
the first run even with the chains reordered, and legalizing them cost 101 ps of setup on the stub-bank write
mask, whose net repair had strung as a chain of 22 buffers along the macro's pin column. Freeing the HB delay
cells for hold repair changed nothing: the repair chose the same BUFx2 cells, so the flow no longer frees them.

Not done: a balance of the leaves themselves (tried on a copy, it moved slack by less than 15 ps while adding
917 buffers, because the leaves that set the worst paths drive the tree below them too and were left out), and
a per-register move of the port registers to leaves nearer the mean.

The stage report now subtracts the launch clock's arrival from a path's data arrival with propagated clocks too
(before, it subtracted the source latency, which is 0 with a built tree, so every delay included the clock's
480 ps). On ``4_cts.odb`` with the placement estimate it finds 2 of 38 stages under the floor, ``link_decode`` at
806.7 ps and ``out_format`` at 772.6 ps, against 806.9 ps below the slowest judged stage (``refit1_s4``,
985.1 ps, whose capture clock is later than its launch). The report is ``runs/r13_clock_tree.stage.txt``.
