Clock tree and hold buffers of run r18
======================================

This record reads the clock tree and the hold buffers of run r18 (commit ``b0ead93``) on its final database
with its extracted parasitics, before any change to the tree. It was made with ``scripts/clock_tree_diagnosis.tcl``
at SS (tree) and FF (hold), one corner to a session, and summarized with ``scripts/clock_tree_diagnosis.py``
into ``runs/r18_clock_tree.txt`` and the picture ``runs/r18_clock_tree.png`` (flops coloured by their clock gate,
gates as black squares, tree cells joined to their parents in grey).

Insertion
---------

The mean insertion at SS is 508.9 ps and the flops spread over 145.3 ps, against the plan's 300 ps and 30 ps.

.. code-block:: text

   Flop clock pins: 13570, arrival min 447.2  median 508.2  mean 508.9  max 592.5 ps, skew 145.3 ps
   Gated flops: 11779. Root to gate 377.6 ps, gate 28.2 ps, gate to flop 102.6 ps (means)
   Ungated flops: 1791, root to flop min 481.5  median 514.7  mean 512.1  max 572.7 ps
   Tree cells from the port to a flop: min 13.0  median 16.0  mean 15.5  max 19.0
   Clock gates with flops: 147
     flops per gate: min 6.0  median 31.0  mean 80.1  max 1152.0
     span of a gate's flops (half perimeter, um): min 6.1  median 52.5  mean 72.9  max 319.9

Most of the insertion lies above the gates (377.6 ps of 508.9). The tree builder gives every gate a tree of its
own and then delays the gates so that their branches match. The slowest branch was the count gate of the stub
writer, whose 1,152 flops span 320 um of the die: its own tree took 213 ps below the gate and spread its flops
over 116.9 ps. Its clock pin was reached first (299.2 ps), and every other gate was padded to match it, then
delayed once more by the flow's branch balancing to the latest branch. A clock path of the tree also showed the
clock port itself: the port's driving cell in the constraints (BUFx2) drove the 26 fF wire to the two tree
roots with 171 ps of slew and 92 ps of delay.

Hold buffers
------------

The 19,996 hold buffers are classed by the pins behind them (through at most three logic levels), and each
protected flop or macro pin by where the clock paths of its worst hold path part at FF:

.. code-block:: text

   Hold buffers: 19996
     scan_in        7253
     data           6186
     mixed          3406
     sram           3140
   pin          parting        pins      skew_ps     apart_ps     slack_ps
   data         port            719
   data         root            582          8.4        605.2         34.1
   data         top            2755          6.4        311.5         34.6
   scan_in      gate_branch     281          2.3         90.4         24.5
   scan_in      root            576          0.4        609.6         26.4
   scan_in      top            5010          0.2        258.3         20.6
   sram         port            790
   sram         root            594         16.5        604.0         41.5

``apart_ps`` is the launch and capture clock delay below their last common tree cell, on which the 5% derate
acts on both sides. Three causes follow from the table:

* Scan hops (7,253 buffers, 36%). Chains were stitched flop by flop in order of clock arrival, so 5,586 of 5,880
  protected SI pins took their data from a flop whose clock path parted from theirs near the root or above the
  gates, 258 to 610 ps apart. The derate on both sides (13 to 30 ps at FF), the repair margin of 12 ps and the
  uncertainty of 8 ps then exceed a direct QN to SI hop.
* Functional paths between gates (about 3,300 pins). Flop-to-flop paths between stages part above the gates,
  311 ps apart on average. A shallower tree cuts the derate on them in proportion.
* SRAM inputs (3,140 buffers on 1,384 pins). The macros need 50 ps of hold on every input. The same database
  has at least 186 ps of setup slack on every macro input (``wmask_in`` 185.7 ps, ``raddr_in`` 257.9 ps,
  ``wdata_in`` 329.1 ps) and 5 ps on the read paths out of the macros.

The remaining pins are inputs from ports (``pt_in`` 384, ``stub_data`` 256, ``cand_data`` 64), whose minimum
input delay is 0 ps at the mean clock arrival by the specification. The ``port`` rows for SRAM pins are
launch registers whose clock pins the script could not name, and are not classed further.

What was not read
-----------------

The hold pairs name only the worst hold path into each pin, so a pin reached by paths from several gates is
classed by one of them. Hold buffers in front of logic are followed three levels at most (5 of them reached no
register). The TT corner was not read.
