Route fix of run r22's last marker
==================================

Release run r22's detailed route ended its eight passes with one marker, which reached the final database and
sign-off's routing check:

.. code-block:: text

   violation type: Lef58EolKeepOut
   	srcs: net:net10196 net:u_road.layer_road\[1\].read_data\[63\]
   	bbox = (56.9590, 29.9760) - (56.9590, 30.0000) on Layer M4

``u_road.layer_road[1].read_data[63]`` holds only the SRAM's ``rdata_out[63]`` pin, so the conflict is between
net10196's M4 wire and that pin. A plain detailed route of the routed block reroutes every net (about 3.5 hours),
and neither wire type FIXED nor dont_touch keeps the other nets in place.

The route fix stage (``make route-fix``, ``flow/mrf_engine/route_fix.tcl``) routes net10196 again in a second
OpenROAD session on a DEF copy of the block, in which the other 89,224 nets are held as special wiring of the same
shapes, and copies the new wire into ``5_5_route_fix.odb``. It was run on copies of run r22's
``5_4_route_eco.odb`` and ``5_2_route_drc.rpt``, and the final stage and sign-off's routing check were run on its
result. No other stage was run again.

Stage
-----

.. code-block:: text

   route_fix: 1 markers in 5_2_route_drc.rpt
   route_fix: u_road.layer_road\[1\].read_data\[63\] is held
   route_fix: 1 nets to route again: net10196
   route_fix_scratch: 89224 nets held as special wiring in 2013938 boxes
   route_fix_scratch: 1 nets routed, 0 markers
   route_fix: net10196 79.485 um before, 85.578 um after, 639 opcodes
   route_fix: 1 nets changed, all of them routed again; every other net is as it was

The scratch router's passes left 16, 2, 2, 2 and 0 markers. A second run of the stage in a fresh clone wrote a
database byte for byte equal to the first.

.. list-table:: Stage times on six threads, s
   :header-rows: 1

   * - Step
     - Time
   * - Held nets turned into special wiring
     - 100
   * - Global route
     - 1
   * - Detailed route (pin access 2 s, five passes)
     - 229
   * - Scratch session in all
     - 333
   * - Stage in all, with the DEF copies and the comparison
     - 372

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``5_4_route_eco.odb``
     - ``5_5_route_fix.odb``
   * - Router markers
     - 1
     - 0
   * - net10196 centerline length, um
     - 79.485
     - 85.578
   * - net10196 on M2 and M3, um
     - 2.2
     - 79.4
   * - net10196 on M5 to M7, um
     - 73.4
     - 3.6
   * - Nets whose DEF record changed
     -
     - 1 (net10196)
   * - Setup at SS, final stage, ps
     - +5.1
     - +5.1
   * - Hold at FF, final stage, ps
     - +2.2
     - +2.2

The final stage took 459 s on six threads.

Sign-off
--------

``signoff run signoff/mrf_engine.toml --only routing -j 4 --out build/signoff/fix`` on the final database first
failed only on the marker's pending row, in 762 s:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 762 s
           fail pending/rules/*: nothing fails under the pending row mrf_engine:routing:rules/*: remove the row
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

With the row removed, the same command gave, in 691 s:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 691 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: wire_length_um=6.2255e+05
   SIGNOFF PARTIAL mrf_engine (not signed off): 1 passed; not run: lock, design, bench, ...

Its items read 0 violations under ``rules``, 0 shorts, 0 of 89,225 signal nets open, and no net outside the die
or above M7. Only the routing check was run.

Not done or not checked
-----------------------

* The new wire runs mostly on M2 and M3, where the old one ran on M6 and M7, and why the scratch global route
  chose them was not traced. Timing did not move, but the stage does not keep a net's layers.
* The scratch router judges only the rerouted nets. A marker between two held nets would not show until
  sign-off's routing check.
* The stage's failure on an unrouted net was not provoked. Its failures on a malformed report line, on a crashed
  scratch session and on a marker with no routed net were seen. The report reader stopped on a copy of the
  report whose box line lacks its layer, and the DEF comparison named ``_000000_`` alone in a copy of the
  spliced DEF with one of its x coordinates moved by one unit. The script that made these damaged copies
  (commit ``bad19fa``) was not kept, since the project keeps no tests of its flow scripts.
* A path with a junction or a nondefault rule is copied by code that was tried on three clock nets of the block
  (copied into a new net and compared opcode by opcode), not on a rerouted net.
