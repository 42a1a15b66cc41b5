Clock tree rebuilt
==================

Run r20 rebuilds the block from the floorplan to the GDS with the clock stage and global routing of commits
``15bcfbc`` and ``80b3998``. Synthesis is run r18's (the synthesis script did not change), and the floorplan,
placement and cloning gave run r18's placement again (78,827 cells, -2.4 ps of setup at SS). A sign-off run in full
was made on the result.

Cause and fix
-------------

``runs/r18_clock_diagnosis.rst`` found 378 ps of run r18's 509 ps mean insertion above the clock gates, set by
one gate of 1,152 flops over 320 um whose own tree took 213 ps, and the 19,996 hold buffers mostly on scan hops and
flop-to-flop paths whose clocks part near the root. The trials of ``runs/r19_clock_trials.rst`` chose the changes
below, all in the clock stage:

* Gates of more than 48 flops or 40 um are split into copies on the same enable, 402 gates in all.
* A root-size buffer drives the clock port's wire, and the tree builder's own delay buffers are removed.
* The branches are balanced to the third quartile of their mean arrivals instead of the latest.
* The SRAM clock pins are tapped 50 ps ahead of the flops' mean (their inputs had 186 ps of setup slack or more).
* The scan chains are stitched leaf net by leaf net, and the port registers, chain ends included, are aligned
  after the stitching to 25 ps of the mean.

Global routing ends with one more slew repair after the hold buffers and threshold swaps (``80b3998``), which
cleared the far-load slew misses of run r18 on a new global route of its database.

Clock stage and global routing
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r18
     - Run r20
   * - Clock stage time
     - 2,191 s
     - 870 s
   * - Mean insertion at SS, placement estimate
     - not read at this stage
     - 355.8 ps
   * - Register skew at SS, placement estimate
     - not read at this stage
     - 60.1 ps
   * - Port registers from the mean, placement estimate
     - 46.8 ps before stitching, chain ends not aligned
     - 19.3 ps at SS, 16.3 ps at TT, 16.5 ps at FF, chain ends included
   * - Hold buffers after the clock stage
     - 17,965 (repair stopped short, -41.8 ps)
     - 5,730 (hold +9.2 ps)
   * - Cells after the clock stage
     - 98,965
     - 87,211
   * - Setup and hold at the end of global routing
     - 0.0 ps, +6.2 ps
     - +0.2 ps, +12.0 ps
   * - Hold buffers after global routing
     - about 20,000
     - 6,278
   * - Slew pins over the limit after global routing
     - 13
     - 0
   * - Global routing time
     - 2,558 s
     - 1,213 s

The clock report at SS on the clock-stage database (``make clock-report``, placement estimate) reads:

.. code-block:: text

   corner  reg min reg mean  reg max     skew sram min sram mean sram max    setup     hold     port
   SS        332.1    355.8    392.2     60.1    304.6    317.7    330.7    175.5   -133.4     19.3
   TT        252.0    271.6    297.5     45.5    228.0    244.3    256.3    137.8   -104.3     16.3
   FF        204.3    223.8    248.0     43.7    183.8    202.2    213.8    116.2    -88.7     16.5

Hold buffers by class
---------------------

``scripts/clock_tree_diagnosis.tcl`` at FF on the repaired global-route database, each buffer counted by the
class of its protected pin and the parting of that pin's worst hold path:

.. list-table::
   :header-rows: 1

   * - Class
     - Run r18 (final)
     - Run r20 (global route)
   * - functional D pins, launched from an input port
     - not split
     - 2,979 (719 pins)
   * - functional D pins, clocks parting above the gates
     - not split
     - 1,813
   * - scan inputs
     - 7,253
     - 981
   * - SRAM inputs
     - 3,140
     - 348
   * - mixed and other
     - 3,406
     - 157
   * - all
     - 19,996
     - 6,278

Most of what remains is on the input ports. Their minimum input delay is 0 ps at the mean clock arrival, and
their registers sit within 20 ps of the mean, so each input pin needs about four buffers at FF to cover the
uncertainty, the repair margin and the derate of the register's clock path. Clocking the input port registers
up to 25 ps ahead of the mean, which their 400 ps input budgets leave room for, would remove about half of them.
That was not tried in this run.

Routed database
---------------

Detailed routing took six passes (23,958, 3,226, 2,309, 112, 1 and 0 markers) in 101 minutes on 14 threads. On
the flow's extraction of the routed database setup read -16.6 ps at SS, and the routed repair brought it to
+5.1 ps with 16 threshold swaps, with hold at +3.2 ps at FF and no pin over the slew limit. The clock report on
the same database with its extracted parasitics (``make clock-report``) reads:

.. code-block:: text

   corner  reg min reg mean  reg max     skew sram min sram mean sram max    setup     hold     port
   SS        308.1    339.9    401.8     93.7    282.0    301.5    315.4    209.3   -152.5     25.7
   TT        232.3    258.6    313.8     81.4    214.2    230.8    241.7    170.4   -127.8     29.8
   FF        187.7    212.6    262.4     74.7    171.7    190.2    200.8    147.1   -113.3     31.9

.. list-table::
   :header-rows: 1

   * - Figure (extracted, routed)
     - Run r18
     - Run r20
   * - Mean insertion at SS
     - 508.9 ps
     - 339.9 ps
   * - Latest register at SS
     - 592.5 ps
     - 401.8 ps
   * - Register skew at SS
     - 145.3 ps
     - 93.7 ps
   * - Port registers from the mean, SS, TT and FF (own report)
     - 35.6, 34.3, 32.9 ps (chain ends not read)
     - 25.7, 29.8, 31.9 ps (chain ends included)
   * - Logic cells
     - 101,484
     - 88,109
   * - Cell area
     - 13,782 um2
     - 12,981 um2
   * - SLVT share
     - 12.2%
     - 12.9%

Routing the tree added about 34 ps of skew to the 60 ps of the clock stage's estimate, and the plan's 300 ps and
30 ps are still missed. The port register furthest from the mean at FF is 1.9 ps over the plan's 30 ps, within
sign-off's 44.6 ps.

The stage report on the routed database (``runs/r20_routed.stage.txt``, extracted before the routed repair, with
its header paths shortened) finds two of 38 stages under the floor: link_decode at 768.8 ps and out_format at
757.4 ps, against 770.0 ps below the slowest judged stage, bank_check at 948.2 ps. Both are short stages, so the
fix is the slow stage, not a longer short one. Setup closes on skew here: bank_check, stub_count and stub_write
take 935 to 948 ps, longer than the period.

Final stage and routed clones
-----------------------------

The final stage stopped on its fanout rule: ``extrap_predict_valid_reg`` had 36 sinks,
``u_road.bank_check_valid_reg`` 33 and ``u_refit_chain.refit2.s4_valid_reg_clone4`` 33. Each drives the enable of
a clock gate that the clock stage split into copies (13 copies of the bank-check gate), and every copy is one
more sink. The clone stage had run before the split. A new stage on the routed database (``route_eco.tcl``,
commits ``673f308`` and ``df3acba``) clones each such register, moves whole output branches and the scan successor
to the clone, places the clone in filler space beside its branches, and routes the changed nets again. Its first
detailed route stopped after 17 minutes on DRT-1231 (no access point on the D pin of
``u_road.u_writer.bank[3].lane_queue[1].stub_queue_entry0[12]_reg``, a net the ECO had not touched). The stage
now frees the nets of such a pin and routes again. That second route was still running when this record was
written, so the final views, the GDS and a sign-off run of run r20 are not in this record.

The cause belongs in the clock stage: the registers that drive a split gate's enable should be cloned with the
gate. That change would rebuild the clock stage and everything after it, and was not made.

What was not run
----------------

No sign-off run, GDS, shift simulation, reset simulation or lockstep simulation was made on run r20. The
setup, hold and slew figures above are the flow's own extraction and timing, not sign-off's.
