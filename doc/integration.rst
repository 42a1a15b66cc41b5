Integration notes
=================

The engine is a flat ASAP7 block of 213.84 x 142.56 um that refines the track candidates of one detector
quadrant, so the chip carries four of them. It runs on one clock, ``clk``, at 891 ps (1.122 GHz) in functional
mode and 10 ns in scan shift, takes stubs and candidates on its west edge, returns refined candidates on its east
edge, and carries the neighbouring track finder's 384-bit result bus from its north edge to its south edge. The
behaviour at the ports is specified in the interface specification and the design plan.

The figures below come from run r22, the release run, which built the block from an empty ``build/`` folder
with the flow of commit ``2d50eb1``. That flow routes globally with layer resistance weighed. Each figure names the
run and the report or check that gave it, and the run's hand-off summary is kept as ``runs/r22_handoff.timing.txt``.
The block is not signed off. Its open items are listed at the end.

Hand-off views
--------------

``make handoff`` writes every view from the final database into ``build/mrf_engine/handoff/``. It builds the
flow first where the database is missing or out of date. To write the views from a copy of the final files
elsewhere, give that folder as ``HANDOFF_SOURCE`` and an output folder of your own as ``FLOW_OUT``::

    make handoff HANDOFF_SOURCE=/path/to/r22 FLOW_OUT=/path/to/out

The copy must hold ``6_final.odb``, ``6_final.spef``, ``6_final.gds``, ``6_final.v`` and ``scan_chains.txt``,
and make stops with an error when one of them is missing.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mrf_engine.gds``
     - routed and filled layout. The nine SRAM cells are empty, because the kit's fakeram and fakeregfile
       macros have an abstract only
   * - ``mrf_engine.lef``
     - abstract with pins, the M9 supply straps and an obstruction over M1 to M9 on the whole outline
   * - ``mrf_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of the functional mode, one corner each, written in an OpenROAD session of their own
   * - ``mrf_engine.v``
     - netlist as routed, with the scan chains stitched, without fill and tap cells
   * - ``mrf_engine.spef``
     - parasitics of the routed block, for every corner
   * - ``mrf_engine.func.sdc``, ``mrf_engine.shift.sdc``
     - constraints of the two modes, resolved on the final layout
   * - ``mrf_engine.scan_chains.txt``
     - scan chain order as chain, position and instance
   * - ``mrf_engine.timing.txt``
     - clock insertion and port timing against the ``clk`` pin at each corner
   * - ``mrf_engine.stage.txt``
     - stage report on routed timing at SS, handed over whatever its verdict
   * - ``mrf_engine.clones.csv``
     - registers cloned by the clone stage, the clock stage and the routed clone stage, with their copies
   * - ``manifest.sha256``
     - checksums of the files above

Only one set of parasitics exists, because ASAP7 has one extraction rule set. Sign-off extracts the block once
and reads the same file at SS, TT and FF. On run r22 the hand-off SPEF was equal to sign-off's extraction at
all three corners byte for byte apart from its date line, so you can read ``mrf_engine.spef`` at every corner.

The committed constraints count the port budgets from the mean clock arrival at the registers through a helper
of the sign-off tool. The hand-off SDC files are the same constraints read on the final layout with all three
corners loaded and written out again, so every port delay names its reference register pin and no helper is
needed. They belong to the database they were written from. The files of run r22 were not read back against
sign-off, so their slack was not measured on run r22. When this was done on run r18, the functional file gave
the same setup and hold slack at SS as sign-off, and the shift file 0.4 ps more setup slack, because its
reference register is chosen for the three corners together and sign-off chooses one for each corner. Sign-off of
run r22 reads +5.1 ps of setup and +14.4 ps of hold slack at SS in the functional mode, and 6,276.3 ps of setup
slack in scan shift.

Note these properties of the timing models:

* They are written with no driving cell on any input, because the model counts a port's driving cell into
  every arc, and the clock port's into every setup, hold and output arc. Your own driver adds its delay at the
  top.
* They hold no OCV derate and no clock uncertainty. Apply your own at the top.
* They hold late clock-to-output arcs only, so they cannot show how early an output changes. For hold at the
  chip level, time the netlist with its SPEF together with the chip.
* ``scan_en`` is held low, so they have no scan shift arcs. Time scan shift on the netlist with
  ``mrf_engine.shift.sdc``.
* The SRAM views behind them are typical only (see Estimates).

Outline and pins
----------------

The block uses M1 to M7 for signals and M8 and M9 for its supply mesh, and its abstract blocks every layer over
the outline, so no chip wire may cross it. Every bus is in bit
order, bit 0 at the south end of the west and east edges and at the west end of the north and south edges.
Positions are from the abstract of run r22 (``mrf_engine.lef``), which is equal to run r21's.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports (in order)
     - Layers
     - Span (um)
   * - west
     - ``stub_valid``, ``stub_sof``, ``stub_event``, ``stub_data``
     - M4, M6
     - y = 5.20 to 64.66
   * - west
     - ``rst_n``, ``scan_en``, ``scan_in``, ``mon_link_error``, ``mon_stub_drop``, ``clk``
     - M4, M6
     - y = 65.39 to 71.29
   * - west
     - ``cand_data``, ``cand_valid``
     - M4, M6
     - y = 72.30 to 136.96
   * - east
     - ``rc_data``, ``rc_valid``, ``scan_out``
     - M4, M6
     - y = 36.49 to 106.09
   * - north
     - ``pt_in``
     - M5, M7
     - x = 82.96 to 132.82
   * - south
     - ``pt_out``
     - M5, M7
     - x = 82.96 to 132.82

``clk`` is on M4 at y = 71.29 um. Bit i of ``pt_in`` and bit i of ``pt_out`` lie at the same x and on the same
layer, alternating between M5 and M7, so the bus passes straight through the block.

The pass-through bus has two register stages, one in the channel north of the coefficient tables and one south
of them. ``pt_out`` in cycle t equals ``pt_in`` of cycle t-2, so a value that the neighbour drives in one cycle
reaches the far side of the engine two cycles later. The stages have no reset and pass data during a reset of
the engine. Their flops are scan flops in the chains, so during scan shift ``pt_out`` carries chain data and not
the neighbour's bus.

Clock
-----

``clk`` is the only clock. Inside the block it reaches 13,573 registers, 402 clock gates and the 15 clock pins
of the nine SRAM macros (``make clock-report`` on the final database of run r22). Balance your tree so that the
logic that talks to the engine is clocked at the engine's mean insertion delay after the edge at the ``clk`` pin.
The port budgets below count from that point.

Insertion delay is given in two forms. The models and the summary measure from an ideal edge at the pin. Sign-off
drives ``clk`` through a ``BUFx2_ASAP7_75t_L``, as it drives every input, and its mean arrival includes that
buffer's delay into the block's root buffers. On run r22 the two means differ by 11.0 ps at SS, 7.7 ps at TT and
5.7 ps at FF. The mean insertion is the mean over the registers of the midpoint between early and late arrival.
Skew is the latest late arrival less the earliest.

.. list-table:: Clock tree of run r22, in ps
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Source
   * - mean insertion from an ideal edge at the pin
     - 302.1
     - 229.8
     - 188.7
     - hand-off summary of run r22
   * - earliest and latest register (late arrival)
     - 303.8, 363.6
     - 229.6, 280.0
     - 184.8, 235.6
     - hand-off summary of run r22
   * - skew over the registers
     - 59.7
     - 50.4
     - 50.9
     - hand-off summary of run r22
   * - clock tree path arcs of the model, min and max
     - 250.6, 368.3
     - 190.1, 281.4
     - 155.2, 238.2
     - hand-off summary and models of run r22
   * - mean arrival with the ``BUFx2`` driver
     - 313.1
     - 237.5
     - 194.4
     - sign-off ``clocks``, run r22
   * - furthest port register from that mean
     - 25.5
     - 26.9
     - 27.9
     - sign-off ``clocks``, run r22

In the functional mode the furthest port register is ``u_road.layer_road[0].u_bank.u_sram.write_data[12]_reg``
at all three corners, well within sign-off's 44.6 ps. The project's clock report, which counts the scan chain ends
among its 1,222 port registers and applies the constraints' derates, puts them within 25.3 ps of the mean at SS,
20.5 ps at TT and 23.2 ps at FF (``make clock-report`` on the final database of run r22).

Port budgets
~~~~~~~~~~~~

The block's constraints put every input 400 ps after the mean clock arrival at its registers, except ``pt_in`` at
356 ps, and require every output 445 ps before the next such edge, except ``pt_out`` at 400 ps. Minimum delays
are 0. The load is 4 fF on every output. In the terms of the ``clk`` pin, an input may arrive up to the mean
insertion plus its input delay after the clock edge at the pin, and an output must be valid by the mean
insertion plus the period less its output delay.

The tables give what the models require, as the worst bit of each bus, in ps after the clock edge at the
``clk`` pin. An input must arrive no later than the figure under "latest" and stay until the figure under
"hold". The figures carry no OCV derate and no uncertainty (27 ps setup and 8 ps hold in the functional mode).
``mrf_engine.timing.txt`` gives the same figures with the budget and margin of each bus.

.. list-table:: Inputs, hand-off summary of run r22, ps after the edge at ``clk``
   :header-rows: 1

   * - Bus
     - Input delay
     - Latest SS
     - Latest TT
     - Latest FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``stub_data``
     - 400
     - 989.5
     - 989.4
     - 983.7
     - 214.1
     - 175.5
     - 151.3
   * - ``stub_valid``, ``stub_sof``, ``stub_event``
     - 400
     - 1039.0
     - 1022.4
     - 1007.7
     - 203.6
     - 169.9
     - 149.4
   * - ``cand_data``
     - 400
     - 990.6
     - 989.2
     - 984.3
     - 190.6
     - 156.5
     - 138.0
   * - ``cand_valid``
     - 400
     - 962.0
     - 960.3
     - 955.8
     - 194.9
     - 158.5
     - 138.6
   * - ``pt_in``
     - 356
     - 977.7
     - 981.8
     - 977.8
     - 198.7
     - 162.9
     - 141.6
   * - ``rst_n``
     - 400
     - 1039.6
     - 1022.2
     - 1007.4
     - 192.3
     - 157.0
     - 139.9
   * - ``scan_in``
     - 400
     - 1004.3
     - 986.1
     - 966.3
     - 254.1
     - 191.7
     - 160.0

A row of several ports gives the worst of them. Against the budgets of the same run, the least setup margin is
259.9 ps (``cand_valid`` at SS) and the least hold margin 28.7 ps (``scan_in`` at FF).

.. list-table:: Outputs at 4 fF, hand-off summary of run r22, ps after the edge at ``clk``
   :header-rows: 1

   * - Bus
     - Output delay
     - Valid SS
     - Valid TT
     - Valid FF
     - Earliest SS
     - Earliest TT
     - Earliest FF
   * - ``rc_data``
     - 445
     - 505.8
     - 364.7
     - 285.4
     - 426.5
     - 314.5
     - 250.0
   * - ``rc_valid``
     - 445
     - 440.9
     - 324.7
     - 257.2
     - 440.1
     - 324.0
     - 256.6
   * - ``pt_out``
     - 400
     - 584.7
     - 410.4
     - 311.4
     - 412.8
     - 304.1
     - 240.9
   * - ``mon_stub_drop``, ``mon_link_error``
     - 445
     - 594.4
     - 421.9
     - 324.3
     - 431.9
     - 320.8
     - 256.8
   * - ``scan_out``
     - 445
     - 680.5
     - 508.8
     - 410.3
     - 453.7
     - 333.8
     - 265.3

The least output margin is 67.6 ps (``scan_out`` at SS) and the least hold margin 52.2 ps (``pt_out`` at FF),
both from the models' late arcs. ``scan_en`` has no functional arc. It is held low in the functional mode and
has the 3 ns budget of the scan shift mode.

Scan
~~~~

Scan shift runs ``clk`` at 10 ns (100 MHz) with ``scan_en`` at 1, through 16 chains from ``scan_in`` on the west
edge to ``scan_out`` on the east edge. Inputs and outputs have 3 ns budgets in this mode. The scan flop has only
an inverting output, so a bit put on ``scan_in[i]`` before rising edge n appears at ``scan_out[i]`` after edge
n + L - 1, inverted when the chain length L is odd. ``mrf_engine.scan_chains.txt`` lists each chain in shift
order.

.. list-table:: Scan chains of run r22 (``mrf_engine.scan_chains.txt``)
   :header-rows: 1

   * - Chains
     - Length
     - Inverted
   * - 0 to 4
     - 849
     - yes
   * - 5 to 15
     - 848
     - no

``scan_en`` forces every clock gate open and every SRAM chip enable off, so a shift never writes a table. The
capture cycles can still write one, so the tables are undefined after any scan operation and must be loaded
again after the reset that follows it. ``make scan-shift`` shifted every chain of the final netlist of run r22
with these lengths and inversions, with no SRAM enable active in any shift cycle.

Reset and first accesses
------------------------

``rst_n`` is active low and synchronous to ``clk``. It passes through a port register and one register per
region, so the block's internal reset is active in cycle t exactly when ``rst_n`` was 0 in cycle t-2. One cycle
with ``rst_n`` at 0 clears every control register, the configuration registers to their reset values. The SRAM
tables keep their contents through reset, and the pass-through bus keeps running.

After ``rst_n`` returns to 1 in cycle r, the first stub and the first link beat accepted are those of cycle r+1.
While reset is active, no stub or beat is accepted. ``rc_valid`` can still be 1 in the cycle in which ``rst_n``
falls and the two after it, and is then 0 until a candidate accepted after the reset leaves. A reset loses every
candidate in flight and can lose a configuration write that has not landed, so send again any packet whose last
beat came in the cycle in which ``rst_n`` fell or in the 16 cycles before it.

After power-up, and after any scan operation, follow this order:

#. Hold ``rst_n`` at 0 for at least one cycle with ``clk`` running.
#. Load the field table and both coefficient tables through configuration packets on the link, and write any
   configuration register that should differ from its reset value.
#. Start the stub stream with ``stub_sof`` and send candidates of the events that have been completely binned.

Stubs and events
~~~~~~~~~~~~~~~~

An event's stubs arrive in a window of 504 cycles that starts with ``stub_sof`` in cycle s, with the event number
on ``stub_event``. Stubs outside any window are ignored, and a ``stub_sof`` during an open window ends that window.
Event k is binned into half k mod 2 of every stub bank, so the engine holds two events. A candidate names its
event by a 3-bit tag. It is answered in every case at the fixed latency, but it carries data only when its event
is completely binned and its half not yet reused. A candidate of event k in cycle c has data exactly when
T - 5 <= c <= s(k+2) - 5, where T is the cycle in which the event's half is marked complete (at most 18 cycles
after the window ends) and s(k+2) the ``stub_sof`` of event k+2. Otherwise its refined candidate has an empty hit
mask and ``no_data`` set.

Candidates and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The candidate link is slotted in two-cycle slots. The first beat after reset starts the slot grid, whatever its
type, and every later beat must come an even number of cycles after it. A beat off the grid is rejected and
raises ``mon_link_error`` two cycles later. Each accepted candidate beat gives exactly one refined candidate.

Configuration packets share the link with candidates and can be sent between events or between candidates. A
packet takes effect in link order, so every candidate ahead of its last beat uses the old contents and every
candidate behind it the new. With the two refit passes that the block is built with, each coefficient table is
read by one pass, so no packet is dropped by the shared-table guard. A new edge window takes effect at the next
``stub_sof``. The packet formats and the order of requests that meet are given in the interface specification.

Power
-----

The supply is one VDD and VSS pair. M1 and M2 followpin rails rise by via stacks to vertical M9 straps of 1.6 um,
one of each net every 5.4 um. Every rail but the bottom one has an M8 strap of its own net above it (0.2 um
wide; the top one reaches 0.1 um beyond the core, inside the outline), and the M8 straps join the M9 straps
across the block and over the SRAMs, whose M4 supply pins rise to them. No supply strap lies below M8.

The drop analysis assumes bumps directly over the block, each rail on a 50 um pitch in both
directions, with a 16 um pad. Each bump feeds the mesh at points 3 um apart on every M9 strap of its rail under
the pad. Positions are from the block's lower left corner. If you place an engine mirrored, mirror the bumps
with it, because the drop figures hold only for these positions.

.. list-table:: Bumps assumed by the drop analysis (um)
   :header-rows: 1

   * - Rail
     - Columns (x)
     - Rows (y)
   * - VDD
     - 48.35, 98.35, 148.35, 198.35
     - 8.78, 58.78, 108.78
   * - VSS
     - 48.35, 98.35, 148.35, 198.35
     - 33.78, 83.78, 133.78

The column at x = 48.35 um lies over the stub banks and the one at 98.35 um over the coefficient tables. The
specification gives the block 3% of the supply on each rail, from the bumps to the cells, and run r36 uses 1.88%
of it on VDD and 1.18% on VSS. The drops of the levels add. The drop ahead of the bumps, in the package and in
the chip's own distribution, is not part of the block's share and must fit in the chip's budget together with it.

.. list-table:: Static drop and power at TT (0.7 V), sign-off ``ir`` and ``power`` of run r36
   :header-rows: 1

   * - Figure
     - Value
   * - drop on VDD
     - 1.88% (13.2 mV), worst at ``macro_clock_6`` (x = 36.9 um, y = 86.7 um)
   * - drop on VSS
     - 1.18% (8.3 mV), worst at the field table's SRAM (x = 72.4 um, y = 130.3 um)
   * - total power at sustained traffic
     - 61.4 mW (run r22: 60.0 mW)
   * - clock tree
     - 13.2 mW (run r22: 12.0 mW)
   * - registers
     - 14.4 mW (run r22: 14.2 mW)
   * - SRAM macros
     - 15.3 mW, of which 13.5 mW is the assumed 1.5 mW for each of the nine
   * - other logic
     - 18.4 mW
   * - leakage, included above
     - 1.4 mW

Power is measured over the testbench's workload run, one candidate every two cycles, from the first candidate
(2,224.6 ns) to the end of the run (1,826.6 ns of traffic), with the activity of the final netlist and the
extracted parasitics. Glitches are not counted, and leakage was measured at TT only.

Latency and throughput
----------------------

.. list-table:: Measured performance
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - candidate interval, sustained
     - 2 cycles
     - sign-off's bench check, run r22
   * - latency from candidate beat to refined candidate
     - 29 cycles for every candidate (no spread)
     - sign-off's bench check, run r22
   * - stage balance, routed
     - 2 of 38 stages under the floor, ``link_decode`` at 722.7 ps and ``out_format`` at 761.6 ps against
       765.4 ps
     - ``make stage-report`` on the final database of run r22
   * - registers cloned by the clone stage and the clock stage
     - 327 clones of 213 datapath registers, none above 32 sinks on the routed netlist
     - hand-off clone list and the final stage's fanout check, run r22

The clone list also names three reset registers, which are not cloned, and lists ``extrap_predict_valid_reg``
twice, once for each stage that cloned it. The latency is fixed, so you can align the refined candidates of the
four engines by a constant delay. At the full candidate rate, 2 to 9 of the 252 candidates of an event get no
data (see Open items).

Estimates
---------

The SRAM macros have typical Liberty views only. Their timing is derated by 10% on both sides at every corner, and
every figure that passes through an SRAM (setup into and out of the macros, the SRAM clock pins) is an estimate.
Their power tables are not real figures, so the flow removes them and sign-off adds the assumed 1.5 mW for each
macro. The power, and the IR drop that follows from it, are therefore estimates too.

Open items
----------

These items stand in ``signoff/pending`` with run r22's figures and may change what you see at the ports.
Sign-off of run r22 ended in SIGNOFF FAIL with 26 checks passed, ``routing`` failing and ``rtl`` open. ``routing``
failed on one router marker and on the pending row written for it, because the row named the check item
``rules`` while sign-off names it ``rules/Lef58EolKeepOut/M4``. The row is now keyed ``rules/*``, and a second
sign-off run on the same layout with that key gave SIGNOFF OPEN, with 26 checks passed and ``rtl`` and ``routing``
open. Every other check passed, ``clocks`` among them. The slowest clock pin reads
47.65 ps at TT (``u_refit_chain.refit1.out_valid_reg``), so no clock pin is over the 60 ps limit any more, and the
clock slew row was removed from the pending list before sign-off.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run r22)
     - Effect at the chip
   * - router marker
     - 1 Lef58EolKeepOut marker on M4 between ``net10196`` and ``u_road.layer_road[1].read_data[63]`` at
       x = 56.96 um, y = 29.99 um, at that SRAM's pin column (sign-off ``routing``)
     - none at the ports. Sign-off's ``drc`` check passed on the same layout
   * - clock tree against the plan
     - 338.5 ps mean and 376.6 ps latest late arrival at SS against 300 ps, skew 59.7 ps against 30 ps (with the
       ``BUFx2`` driver and the constraints' derates, ``make clock-report``). The port registers, at 25.3 ps at
       SS, 20.5 ps at TT and 23.2 ps at FF, now meet the plan's 30 ps
     - the chip's tree must reach the insertion delay in the clock table
   * - stage balance
     - 2 of 38 stages under the floor (``link_decode`` at 722.7 ps and ``out_format`` at 761.6 ps against
       765.4 ps, ``make stage-report``)
     - none at the ports
   * - placed cells
     - 87,529 against about 50,000 planned, of which 5,859 are hold buffers (the plan corrects its estimate to
       about 90,000, sign-off ``placement``)
     - none at the ports
   * - candidates without data at the full rate
     - 2 to 9 of the 252 candidates of an event (testbench run ``event_edge``, which sign-off's bench check of
       run r22 passed)
     - the track finder sees ``no_data`` on those candidates
   * - rtl equivalence check
     - 64 of 13,910 register next states reported as differing, listed as a fault of the check, with
       ``make rtl-lockstep`` on the final netlist of run r22 (3,123 cycles, 727 refined candidates, no mismatch)
       in its place
     - none at the ports

The clock tree, the port timing and the slew figures will change with the next layout run. Take them again from
``mrf_engine.timing.txt`` of that run's hand-off.
