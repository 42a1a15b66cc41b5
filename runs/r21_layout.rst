Enable registers cloned with the clock gates
=============================================

Run r21 builds the block from an empty ``build/`` at commit ``bbb3126``, on a new machine of the same kind
(15 cores, 47 GB). It is run r20 with one change at its cause: the clock stage now clones the registers that its
split clock gates take over 32 sinks, so the final stage no longer stops on its fanout rule and the routed
clone stage has nothing to route.

Cause and fix
-------------

Run r20's final stage stopped on three valid bits with 36, 33 and 33 sinks. Each drives the enable of a clock
gate that the clock stage splits, and every copy of a gate is one more enable load. The clone stage runs before
the split, so it could not see them. The clock stage now runs the clone stage's dump, plan and apply right after
the split, before the tree is built and the chains are stitched, and stops if a datapath register is left above
the limit (``f075101``). The first try stopped at once: the clone stage had already made
``extrap_predict_valid_reg_inv``, and the second round asked for the same inverter name (``bbb3126`` numbers it).

.. code-block:: text

   clone_registers: extrap_predict_valid_reg: 36 inputs, 2 copies of 18/18 inputs, slack 394.3 ps
   clone_registers: u_refit_chain.refit2.s4_valid_reg_clone4: 33 inputs, 2 copies of 16/17 inputs, slack 43.1 ps
   clone_registers: u_road.bank_check_valid_reg: 33 inputs, 2 copies of 16/17 inputs, slack 163.6 ps
   clone_registers: 3 registers cloned, 3 clones added
   clone_registers: 3 registers above 32 inputs, 6 reset registers

The three left above 32 are reset registers, which the clone stage leaves alone too. The clones are
``extrap_predict_valid_reg_clone3``, ``u_refit_chain.refit2.s4_valid_reg_clone5`` and
``u_road.bank_check_valid_reg_clone1``, named after the first register at the next free number.

Clock stage and global routing
------------------------------

Synthesis gave the same 73,537 cells as before, and the placement up to the clock stage matches run r20's. This
machine is slower: the floorplan took 205 s (run r20: 138 s), the clock stage 1,665 s (870 s) and global
routing 2,867 s (1,213 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r20
     - Run r21
   * - Setup and hold after the clock stage
     - -1.6 ps, +9.2 ps
     - -1.8 ps, +9.2 ps
   * - Hold buffers after the clock stage
     - 5,730
     - 5,726
   * - Cells after the clock stage
     - 87,211
     - 87,214
   * - Setup and hold at the end of global routing
     - +0.2 ps, +12.0 ps
     - 0.0 ps, +7.9 ps
   * - Hold buffers added in global routing
     - 444
     - 1,035
   * - Hold buffers in the global-route database
     - 6,278
     - 7,028
   * - Overflow, and usage of M2 and M3
     - 0, 56.0% and 48.2%
     - 0, 56.1% and 48.4%

The clock report on the clock-stage database (``make clock-report``, placement estimate) reads as run r20's did:

.. code-block:: text

   corner  reg min reg mean  reg max     skew sram min sram mean sram max    setup     hold     port
   SS        331.7    355.8    392.0     60.3    305.5    315.9    330.5    169.3   -133.3     21.3
   TT        250.5    271.5    297.3     46.8    228.8    242.8    256.1    133.1   -104.3     18.4
   FF        203.4    223.7    247.8     44.3    184.4    200.8    213.6    112.5    -88.7     17.7

Global routing's hold repair added 1,035 buffers against run r20's 444 and ended at +7.9 ps, under its 12 ps
margin. Where the extra buffers sit was not split by class in this run.

The stage report on the clock-stage database (propagated clocks, placement estimate) already finds the two
short stages of run r20 under the floor: link_decode at 723.2 ps and out_format at 765.3 ps, against 767.6 ps
below bank_check at 945.8 ps. The floor is set by stages that take longer than the period and close on the
skew that the tree gives them: bank_check (945.8 ps), stub_queue (931.4 ps), score_mask (923.6 ps), stub_write
(918.7 ps), stub_count (914.3 ps) and refit1_s2 (902.6 ps). For link_decode to clear the floor, all six must
come under 901.4 ps, so shortening bank_check alone would not pass the rule.

Detailed routing
----------------

The router's eight passes left 24,413, 3,512, 2,433, 155, 4, 3, 3 and 0 markers (run r20: 23,958, 3,226, 2,309,
112, 1 and 0), in 14,399 s on 14 threads with up to 35.7 GB of memory, against run r20's 6,083 s. On the flow's
extraction setup then read -9.4 ps at SS, and the routed repair brought it to +5.1 ps with 18 threshold swaps and
every wire kept, with hold at +2.1 ps at FF. Its slew round moved one driver to SLVT and left no pin over the
limit. The routed clone stage found no datapath register above 32 sinks and rewrote the chain list from the
netlist (13,573 flops in 16 chains) in 104 s, without routing.

Final stage
-----------

The final stage passed its fanout rule (``final: no datapath register above 32 sinks``) and wrote the views in
428 s, and the GDS took 17 s. On the flow's extraction setup reads +5.1 ps at SS and hold +2.1 ps at FF. The
layout picture (``runs/layout.png``, ``scripts/layout_picture.py``) and the unit picture of the README
(``runs/units.svg``, ``make unit-picture``) are drawn from this run's ``6_final.def``. The unit picture first
stopped on ``extrap_predict_valid_reg_inv2``, the clock stage's numbered inverter, which its name rule did not
know.

Clock and stages on the routed block
------------------------------------

The clock report on the final database with its extracted parasitics (``make clock-report``,
``runs/r21_final.clock.txt``) reads:

.. code-block:: text

   corner  reg min reg mean  reg max     skew sram min sram mean sram max    setup     hold     port
   SS        309.5    340.9    432.3    122.8    283.2    299.8    311.6    234.1   -185.5     42.2
   TT        233.4    259.4    342.0    108.6    214.9    229.2    241.4    195.2   -158.0     36.5
   FF        190.4    213.3    289.9     99.5    173.2    188.8    201.2    172.6   -141.6     33.3

The mean insertion is run r20's (340.9 against 339.9 ps), but the latest register is 30.5 ps later (432.3
against 401.8 ps), so the skew grew from 93.7 to 122.8 ps, and the port registers now lie up to 42.2 ps from the
mean at SS (``u_link_rx.link_port_valid_reg`` and the ``binning[4]`` registers of the stub writer), against
25.7 ps in run r20. The clock-stage estimate was the same for both runs (60.3 and 60.1 ps of skew), so the
change came with routing. Which clock nets took the longer wires was not traced in this run.

The stage report on the same database (``runs/r21_final.stage.txt``) finds one of 38 stages under the floor:
out_format at 757.0 ps against 781.7 ps below bank_check at 959.9 ps. link_decode now takes 837.7 ps and
passes. Seven judged stages take longer than the period (bank_check 959.9, stub_queue 953.1, stub_write
952.6, stub_count 920.5, refit2_s2 912.9, refit2_s4 898.0 and score_mask 896.9 ps) and close on skew.

Sign-off
--------

``signoff run signoff/mrf_engine.toml -j 8 --record`` on the final database, in 1,856 s, side by side with
``make views``, ``make handoff`` and ``make -k own-checks`` (these are the steps of ``make signoff``):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 290 s
           fail pending/slew/*: nothing fails under the pending row mrf_engine:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 304 s
   OPEN  rtl          5 of 6 items passed, 1476 s
   FAIL  clocks       8 of 11 items passed, 1840 s
           fail pending/port_skew/*: nothing fails under the pending row mrf_engine:clocks:port_skew/*: remove the row
           fail slew/func/TT: 63.17 ps (at most 60), u_road.u_writer.bank[5].lane_queue[2].stub_queue_read_reg_clone2/CLK; 5 of 13573 pins over [open: ...]
   SIGNOFF FAIL mrf_engine (not signed off): 25 passed; failed: clocks, electrical; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both failures are pending rows that nothing fails any more: run r18's data slew and its scan-chain port register
are mended, and the two rows were removed. What remains is the clock slew of 5 pins at TT, now listed with its
run r21 figure, and the ``rtl`` check's 64 folded refit registers, which signoff 1.6d reports as before.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run r18
     - Run r21
   * - setup, hold
     - +5.1 ps, +2.7 ps
     - +5.1 ps, +0.8 ps
   * - data slew pins over the limit
     - 5 at SS, 5 at TT, 3 at FF
     - none
   * - clock slew at TT
     - 60.3 ps on 2 pins
     - 63.17 ps on 5 pins
   * - port registers from the mean
     - 78.1 ps at SS (3 over 44.6 ps)
     - none over 44.6 ps
   * - IR drop, worse rail
     - 1.77%
     - 1.73%
   * - power at TT
     - 59.0 mW
     - 60.2 mW
   * - cell area
     - 13,782 um2
     - 13,040 um2

The project's own checks on the final database (``make -k own-checks``) pass the SLVT share (12.8% of 88,873
logic cells), the floorplan check (8 items), the scan shift on all 16 chains, the reset simulation, the bump map
and the lockstep simulation (3,123 cycles, 727 refined candidates, no mismatch), and each broken twin fails as it
should. The stage report and the clock report fail, as above. In that run the stage twin could not build its
damaged copy, because the clock stage splits the out_format gate into two copies; mended, it failed the report
as it should on the same database.

What was not run
----------------

With the two rows removed, ``signoff run --only electrical,clocks`` on the same database gave ``PASS electrical``
and ``OPEN clocks`` (the 5 clock pins at TT, on their pending row). No full run was made after that change, so the
OPEN verdict for the whole block is inferred from the two runs, not read from one.

What was not run
----------------

The hold buffers were not split by class, and the clock nets that routing lengthened were not traced. The flow
ran as ``make synth`` and ``make gds`` from an empty ``build/``, and the sign-off steps side by side, not as
``make signoff`` from a fresh clone, so this run is not the release run.
