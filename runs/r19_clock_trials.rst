Clock tree trials on the run r18 placement
==========================================

These trials rebuilt only the tree part of the clock stage on run r18's placed database (``3_3_place.odb``),
each in a scratch copy of the flow, and stopped before scan stitching or after port alignment. Every figure is
a placement estimate at SS from ``scripts/clock_tree_diagnosis.tcl``, or the target that
``balance_clock_branches`` printed, so it reads lower than the extracted figures of a finished run. No timing
repair, hold repair or routing was run in these trials. The diagnosis that led to them is in
``runs/r18_clock_diagnosis.rst``.

Changes tried
-------------

* Split wide clock gates. A gate with more flops or a wider span than the limits is cloned, one copy a compact
  group of its flops (recursive bisection on the longer side), on the same enable and scan enable.
* Buffer the clock port with a root-size buffer (BUFx16f), so the port's constrained driving cell sees 2.4 fF
  instead of the 26 fF wire to the tree roots.
* Remove the tree builder's own delay buffers (56 on this placement) and leave the balancing to the flow.
* Balance to a quantile of the branch means instead of the latest branch.

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Gate limits (flops, um)
     - Port buffer
     - Builder's delay buffers
     - Balance target
     - Mean (ps)
     - Spread (ps)
     - Gates
   * - r18 as built (extracted)
     - none
     - no
     - kept
     - latest
     - 508.9
     - 145.3
     - 147
   * - C
     - 160, 90
     - no
     - kept
     - none
     - 424.6
     - 101.2
     - 195
   * - A
     - 160, 90
     - no
     - kept
     - latest (441.3)
     - not read
     -
     - 195
   * - B
     - 100, 60
     - no
     - kept
     - latest (420.6)
     - not read
     -
     - 250
   * - E
     - 100, 60
     - yes
     - kept
     - latest (384.7)
     - not read
     -
     - 250
   * - G
     - 100, 60
     - yes
     - removed
     - none
     - 327.4
     - 148.4
     - 250
   * - F
     - 100, 60
     - yes
     - removed
     - latest (380.1)
     - 394.5
     - 65.7
     - 250
   * - H
     - 48, 40
     - yes
     - removed
     - latest (381.5)
     - not read
     -
     - 402
   * - I
     - 48, 40
     - yes
     - removed
     - third quartile (343.3)
     - 347.7
     - 58.2
     - 402

In trial G, with nothing balanced, the gated branches lay from 310 to 382 ps and the ungated registers at 271
ps. The latest branches were gates whose clock pin sat on a leaf buffer that drove four gates over a long wire,
with three tree levels below the gate. Balancing to the latest branch therefore kept the mean near 380 ps
whatever the gate limits (F, H), and F needed 742 delay buffers. In trial I, the flops between the 1st and the
99th percentile lie within 35 ps (329.7 to 364.9 ps) and the inner skew of a gate is 17.3 ps at most; 306
delay buffers were added.

.. code-block:: text

   Flop clock pins: 13570, arrival min 325.1  median 348.5  mean 347.7  max 383.3 ps, skew 58.2 ps
   Gated flops: 11779. Root to gate 261.6 ps, gate 28.4 ps, gate to flop 57.8 ps (means)
   Ungated flops: 1791, root to flop min 325.1  median 350.9  mean 347.6  max 366.0 ps

Trial F also ran the new scan stitching and port alignment: 55,041 um of scan wire (45,147 um in r18), and the
port registers within 27.0 ps of the flop mean at SS, two of them beyond 25 ps.

Choice
------

The flow takes trial I: gates split at 48 flops or 40 um (two leaf clusters), the port buffer, the builder's
delay buffers removed, and the branches balanced to the third quartile of their means. The plan's 300 ps is
not reached. The top of the tree still takes 262 ps to the gates, of which about 60 ps is the wire from the
west-edge port to the tree root and a leaf level that drives up to four gates.

A trial with ``clock_tree_synthesis -no_insertion_delay`` (D) stopped in the flow's balancing, because the tree
builder then built one tree for gates and registers and left no separate register net. It was not pursued.
