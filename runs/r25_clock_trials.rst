Where the clock insertion goes, and a trial of the gate tree's clustering (run r25)
==================================================================================

The plan asks for at most 300 ps of mean insertion at SS, and runs r22 to r24 read 338.5 ps on the extracted
layout. These trials look at where the insertion goes in the tree that the clock stage builds, on run r24's
placed database (``3_3_place.odb``, commit ``d9b169d``), and try one change of the tree builder's settings. No
layout was made from them, and the flow is unchanged.

Each trial ran a scratch copy of ``flow/mrf_engine/clock.tcl`` that stops after the port registers are aligned,
before the scan hops are buffered and before setup and hold repair, and writes that database. The copy reads
the clock buffers, cluster limits and extra ``clock_tree_synthesis`` options from the environment, and was run
on 2 to 4 threads, partly while run r24 routed. ``scripts/
clock_tree_diagnosis.tcl`` (``DIAG_PAIRS=0``) then wrote every sink's arrival and every tree cell's input and
output arrival at SS on the placement estimate. The means below were summed from its ``sinks.tsv`` and
``tree_cells.tsv`` by ``scripts/clock_tree_split.py``; the scratch copy is written by ``scripts/clock_trial.py``, which fails when the
clock stage lacks a line it edits (seen on ``route_eco.tcl``). The figures are placement estimates before any
repair, so they read higher than the final block's extracted mean (run r24: 338.5 ps) by the repair and
routing that follow.

What the tree builder prints
----------------------------

From run r24's own clock stage log (``4_cts.log``):

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 402 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1794 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 93.6 um.
   [INFO CTS-0019]  Total number of sinks after clustering: 101.
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

The tree builder takes the 402 clock gates' clock pins as macro sinks, on a tree of their own. It clusters them
by its macro settings, at most four a cluster, which the flow leaves at the defaults, and builds three H-tree
levels over the 101 clusters. Below each gate, a net of 32 to 48 flops gets an H-tree of two levels, since the
builder splits until at most 15 sinks are left in a region.

The path of a gated flop
------------------------

Trial ``base`` rebuilt run r24's tree as the flow does (balance target 343.3 ps, 306 balance buffers, as in run
r24's log). The clock path of ``u_road.layer_road[0].u_bank.u_sram.write_data[2]_reg``, a flop of a typical
gated branch, arrives at 363.9 ps. The arrival at each cell's input and output, in ps:

.. code-block:: text

   clock_port_buffer (BUFx16f, at the west edge)        7.7    33.9
   clkbuf_0_clk (BUFx16f, root at x = 125.9 um)         60.7   100.1
   clkbuf_1_0_0_clk (BUFx12f)                           108.2  134.1
   clkbuf_2_0_0_clk (BUFx12f)                           139.4  163.6
   clkbuf_3_1__f_clk (BUFx16f)                          168.7  202.7
   clkbuf_leaf_89_clk (BUFx8, cluster of gates)         206.6  242.9
   clock_delay_29214053 (BUFx2, balance)                243.4  269.9
   u_road.u_writer.u_write_gate.u_icg_split3 (ICGx1)    270.2  298.1
   clkbuf_0_..._gated_clk_split3 (BUFx16f)              298.5  329.7
   clkbuf_2_0__f_..._gated_clk_split3 (BUFx16f)         333.5  361.0

Above the gate, the wire from the port at the west edge to the root near the middle takes 26.8 ps, the root and
three H-tree levels 142 ps with their wires, the gate cluster's leaf buffer 36 ps. Below the gate, the two H-tree
levels take 63 ps for the branch's 33 flops.

.. list-table:: Mean arrivals at SS, placement estimate before repair, ps
   :header-rows: 1

   * - Trial
     - Gate clock pin
     - Gate output
     - Gated flops (11,779)
     - Ungated flops (1,794)
     - All flops, mean
     - Skew
     - Balance target
     - Balance buffers
   * - ``base`` (as the flow)
     - 272.0
     - 300.6
     - 358.4
     - 354.3
     - 357.8
     - 62.0
     - 343.3
     - 306
   * - ``gates16``
     - 252.0
     - 281.2
     - 339.0
     - 341.4
     - 339.3
     - 104.9
     - 342.0
     - 432

Trial ``gates16``
-----------------

Trial ``gates16`` gave the tree builder ``-macro_clustering_size 16 -macro_clustering_max_diameter 40``, so that
a leaf buffer drives up to 16 gates within 40 um. The builder then made 36 gate clusters instead of 101, and the
mean arrival at the gates' clock pins fell by 20 ps. The balance target, the third quartile of the gated branches'
means, moved only from 343.3 to 342.0 ps, so the late branches stayed late; the earliest flop came 39 ps earlier
(294.2 ps) and the skew grew from 62.0 to 104.9 ps, with 432 balance buffers against 306. Why the balance left
the early branches short of its target was not traced. The trial is not adopted.

Trials ``flat4`` and ``flat4g16``
---------------------------------

Trial ``flat4`` (``TRIAL_FLATTEN=1 TRIAL_ICG=ICGx4_ASAP7_75t_L``) takes out the first buffer below each gate when it
is the gate's only load, so the gate drives its leaf buffers, and swaps every gate to ICGx4. It removed 402
buffers. The balance target fell to 330.7 ps (401 balance buffers); the flops' mean came to 343.7 ps at 65.0 ps of
skew (base 357.8 and 62.0). The gate output sits 38.1 ps after its clock pin (ICGx1: 28.6 ps), and the flops 33.3
ps after the gate output (base: 57.8 ps). Trial ``flat4g16`` adds the 16-gate clusters: mean 327.9 ps, target
328.2 ps, but 98.2 ps of skew with 644 balance buffers, and round 4 of the balance still delayed 34 branches, so
the balance may have stopped at its round limit (not traced). Neither is adopted yet; ``flat4`` is the first
change with a gain at the same skew, and none reaches the plan's 300 ps before repair and routing.

What follows from it
--------------------

The insertion above 300 ps is spread over the whole path, not one stage: 27 ps of wire from the west-edge port to
the root, four buffer levels of about 35 ps above each gate cluster, a weak gate (ICGx1, 28 ps) and two levels
below it. Fewer gate clusters shorten only the gates' side, and the balance then holds the mean at the late
branches. A next attempt would take a level out below the gates (an upsized gate driving its leaf buffers, or
one leaf buffer for a gate's flops within 40 um) together with fewer gate clusters, and judge the balance
target and skew at the clock stage before routing. Not run here: any trial of that, any repair, routing or
extraction of a trial, and any corner but SS.
