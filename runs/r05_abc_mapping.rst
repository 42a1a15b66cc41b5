Logic mapping script
====================

The first synthesis of the full RTL (three passes, commit ``4ff355a`` with the units then in the work tree)
mapped with a deep ABC delay script: five rounds of ``&syn2``, ``&if -K 6`` and ``&nf``, then ``buffer``,
``upsize`` and ``dnsize``. It gave 158,108 cells and 25,335 um2 with the macros, 21% of them SLVT, and ABC alone
took 398 s of the 522 s run::

   ABC: WireLoad = "none"  Gates = 138012 ( 20.0 %)   Cap =  1.9 ff (  2.7 %)   Area =    15340.11 ( 91.5 %)   Delay =  1142.75 ps

The netlist was saved just before ABC and mapped again four ways on one thread each, with the same Liberty,
dont-use list, driver and load. ABC's estimate ignores wires, and the scripts without buffering leave every
high-fanout net unbuffered, so their delays only show that the fanout was left for placement.

.. list-table::
   :header-rows: 1

   * - Script
     - Cells
     - Area with macros (um2)
     - ABC delay (ps)
     - ABC time (s)
   * - deep ``&if``/``&nf`` with buffering and sizing (first run)
     - 158,108
     - 25,335
     - 1,143
     - 398
   * - the same without buffering and sizing
     - 136,961
     - 23,385
     - 5,231
     - 276
   * - ``map -B 0.9``
     - 154,061
     - 24,201
     - 4,806
     - 113
   * - ABC's own delay script, ``abc -D 891``
     - 129,171
     - 22,521
     - 887
     - 53

The flow then took ``abc -D 891`` with ABC's own script. It gave the fewest cells, the shortest estimated path and
a seventh of the mapping time, and its sizing put 14% of the cells on SLVT, under the 28% allowed. The buffers
that ABC adds are removed at the floorplan (``remove_buffers``, 12,855 of them in that run), since
placement-aware repair replaces them.

Two more findings of the same runs:

* The five reset-region registers of ``mrf_reset_tree`` share one input, so ``opt_merge`` folded them into one
  flop. Synthesis now sets ``keep`` on the reset tree's flops, and they come out as ``rst_link_n_reg`` and the
  like, named after the nets they drive.
* ``synth`` runs with ``-noabc`` and no adder map, so the single ABC call sees the whole arithmetic.

Not compared: timing after placement for each script. Only the ABC estimate and the cell count decided, and
ABC's estimate starts every path at zero, SRAM outputs included. Run r08 later found ripple carry chains of
``MAJx2`` cells in the placed worst paths and moved synthesis to Kogge-Stone carry trees and the deep speed
script.
