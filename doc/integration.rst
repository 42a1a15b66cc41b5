Integration notes
=================

The engine is a flat ASAP7 block of 213.84 x 142.56 um that refines the track candidates of one detector
quadrant, so the chip carries four of them. It runs on one clock, ``clk``, at 891 ps (1.122 GHz) in functional
mode and 10 ns in scan shift, takes stubs and candidates on its west edge, returns refined candidates on its east
edge, and carries the neighbouring track finder's 384-bit result bus from its north edge to its south edge. The
behaviour at the ports is specified in the interface specification and the design plan.

The tables below come from run r18 (commit ``b0ead93``). Run r21 (commit ``bbb3126``) is the newer layout,
and its hand-off summary is ``runs/r21_handoff.timing.txt`` (written by ``make handoff``). Its mean insertion
from an ideal edge at the pin is 304.0 ps at SS, 232.7 ps at TT and 192.3 ps at FF, with 122.8, 108.6 and 99.5 ps
of skew, and its 16 chains hold 849 flops (chains 0 to 4) and 848 flops (chains 5 to 15). The tables of this
document were not yet brought to run r21. The block is not signed off. Its open items are listed at the end.

Hand-off views
--------------

``make handoff`` writes every view from the final database into ``build/mrf_engine/handoff/``. It builds the
flow first where the database is missing or out of date. To write the views from a copy of the final files
elsewhere, give that folder as ``HANDOFF_SOURCE`` and an output folder of your own as ``FLOW_OUT``::

    make handoff HANDOFF_SOURCE=/path/to/r18 FLOW_OUT=/path/to/out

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
and reads the same file at SS, TT and FF. On run r18 the flow's SPEF was equal to sign-off's byte for byte
apart from its date line, so you can read ``mrf_engine.spef`` at every corner.

The committed constraints count the port budgets from the mean clock arrival at the registers through a helper
of the sign-off tool. The hand-off SDC files are the same constraints read on the final layout with all three
corners loaded and written out again, so every port delay names its reference register pin and no helper is
needed. They belong to the database they were written from. Read on run r18 at SS with the hand-off SPEF, the
functional file gave +5.1 ps of setup and +13.7 ps of hold slack, as sign-off did. The shift file gave 0.4 ps
more setup slack than sign-off (6,157.8 ps), because its reference register is chosen for the three corners
together and sign-off chooses one for each corner.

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
Positions are from the abstract of run r18.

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

``clk`` is the only clock. Inside the block it reaches 13,570 registers, 147 clock gates and the nine SRAM
clock pins. Balance your tree so that the logic that talks to the engine is clocked at the engine's mean
insertion delay after the edge at the ``clk`` pin. The port budgets below count from that point.

Insertion delay is given in two forms. The models and the summary measure from an ideal edge at the pin. Sign-off
drives ``clk`` through a ``BUFx2_ASAP7_75t_L``, as it drives every input, and its mean arrival includes that
buffer's delay into the block's root buffers (61.3 ps at SS). The mean insertion is the mean over the registers of
the midpoint between early and late arrival. Skew is the latest late arrival less the earliest.

.. list-table:: Clock tree of run r18, in ps
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Source
   * - mean insertion from an ideal edge at the pin
     - 411.8
     - 313.0
     - 256.6
     - hand-off views of run r18
   * - earliest and latest register (late arrival)
     - 381.8, 527.1
     - 287.1, 415.3
     - 232.6, 350.1
     - hand-off views of run r18
   * - skew over the registers
     - 145.3
     - 128.2
     - 117.5
     - hand-off views of run r18
   * - clock tree path arcs of the model, min and max
     - 345.5, 531.0
     - 261.1, 419.7
     - 212.3, 355.4
     - hand-off views of run r18
   * - mean arrival with the ``BUFx2`` driver
     - 473.1
     - 349.6
     - 280.6
     - sign-off, run r18
   * - furthest port register from that mean
     - 78.1
     - 73.9
     - 70.2
     - sign-off, run r18

The furthest port register is the last flop of one scan chain, which ``scan_out`` makes a port register. The
functional port registers lie within 35.6 ps of the mean at SS (the project's clock report, run r18).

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

.. list-table:: Inputs, hand-off views of run r18, ps after the edge at ``clk``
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
     - 1000.3
     - 1006.4
     - 1007.8
     - 266.8
     - 218.9
     - 195.0
   * - ``stub_valid``, ``stub_sof``, ``stub_event``
     - 400
     - 1084.0
     - 1059.7
     - 1041.1
     - 273.6
     - 222.5
     - 194.0
   * - ``cand_data``
     - 400
     - 1094.0
     - 1066.0
     - 1045.4
     - 282.5
     - 222.7
     - 193.3
   * - ``cand_valid``
     - 400
     - 1014.5
     - 1001.6
     - 990.1
     - 255.0
     - 209.6
     - 185.7
   * - ``pt_in``
     - 356
     - 1045.8
     - 1038.6
     - 1029.8
     - 286.8
     - 231.1
     - 197.6
   * - ``rst_n``
     - 400
     - 1087.7
     - 1066.7
     - 1050.8
     - 251.5
     - 205.9
     - 186.1
   * - ``scan_in``
     - 400
     - 1007.9
     - 1033.3
     - 1025.6
     - 333.3
     - 246.1
     - 199.8

Against the budgets of the same run, the least setup margin is 188.5 ps (``stub_data`` at SS) and the least hold
margin 56.8 ps (``scan_in`` at FF).

.. list-table:: Outputs at 4 fF, hand-off views of run r18, ps after the edge at ``clk``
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
     - 620.6
     - 449.3
     - 353.6
     - 517.1
     - 382.5
     - 305.8
   * - ``rc_valid``
     - 445
     - 542.1
     - 402.9
     - 323.1
     - 541.3
     - 402.0
     - 322.4
   * - ``pt_out``
     - 400
     - 632.5
     - 453.2
     - 353.6
     - 526.6
     - 390.9
     - 313.5
   * - ``mon_stub_drop``, ``mon_link_error``
     - 445
     - 670.8
     - 482.5
     - 375.4
     - 525.2
     - 386.3
     - 307.4
   * - ``scan_out``
     - 445
     - 734.5
     - 549.8
     - 443.0
     - 524.0
     - 390.8
     - 314.3

The least output margin is 123.3 ps (``scan_out`` at SS) and the least hold margin 49.2 ps (``rc_data`` at FF),
both from the models' late arcs. ``scan_en`` has no functional arc. It is held low in the functional mode and
has the 3 ns budget of the scan shift mode.

Scan
~~~~

Scan shift runs ``clk`` at 10 ns (100 MHz) with ``scan_en`` at 1, through 16 chains from ``scan_in`` on the west
edge to ``scan_out`` on the east edge. Inputs and outputs have 3 ns budgets in this mode. The scan flop has only
an inverting output, so a bit put on ``scan_in[i]`` before rising edge n appears at ``scan_out[i]`` after edge
n + L - 1, inverted when the chain length L is odd. ``mrf_engine.scan_chains.txt`` lists each chain in shift
order.

.. list-table:: Scan chains of run r18
   :header-rows: 1

   * - Chains
     - Length
     - Inverted
   * - 0 and 1
     - 849
     - yes
   * - 2 to 15
     - 848
     - no

``scan_en`` forces every clock gate open and every SRAM chip enable off, so a shift never writes a table. The
capture cycles can still write one, so the tables are undefined after any scan operation and must be loaded
again after the reset that follows it. ``make scan-shift`` shifted every chain of the final netlist of run r18
with these lengths, with no SRAM enable active in any shift cycle.

Reset and first accesses
------------------------

``rst_n`` is active low and synchronous to ``clk``. It passes through a port register and one register per
region, so the block's internal reset is active in cycle t exactly when ``rst_n`` was 0 in cycle t-2. One cycle
with ``rst_n`` at 0 clears every control register, the configuration registers to their reset values. The SRAM
tables keep their contents through reset, and the pass-through bus keeps running.

After ``rst_n`` returns to 1 in cycle r, the first stub and the first link beat accepted are those of cycle r+1.
While reset is active, no stub or beat is accepted and ``rc_valid`` is 0. A reset loses every candidate in flight.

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

The supply is one VDD and VSS pair. M1 and M2 followpin rails are tied through M5 straps to an M8 mesh (0.6 um
straps, a pair every 3.6 um), which meets vertical M9 straps of 1.6 um, a pair every 10.8 um. The abstract has 20
VDD and 21 VSS straps on M9. The SRAMs are fed by their own M5 grid up to M8.

The drop analysis assumed bumps directly over the block, each rail on a 50 um pitch in both directions, with a
16 um pad. Each bump feeds the mesh at points 3 um apart on every M9 strap of its rail under the pad. Positions
are from the block's lower left corner. If you place an engine mirrored, mirror the bumps with it, because the
drop figures hold only for these positions.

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
specification gives the block 3% of the supply on each rail, from the bumps to
the cells. The drop ahead of the bumps, in the package and in the chip's own distribution, is not part of it and
comes out of the chip's share.

.. list-table:: Static drop and power at TT (0.7 V), sign-off of run r18
   :header-rows: 1

   * - Figure
     - Value
   * - drop on VDD
     - 1.77% (12.4 mV), worst at ``macro_clock_3`` (x = 36.9 um, y = 120.2 um)
   * - drop on VSS
     - 1.36% (9.5 mV), worst at ``delaybuf_18_clk`` (x = 87.2 um, y = 93.4 um)
   * - total power at sustained traffic
     - 59.0 mW
   * - clock tree
     - 9.5 mW
   * - registers
     - 14.1 mW
   * - SRAM macros
     - 15.3 mW, of which 13.5 mW is the assumed 1.5 mW for each of the nine
   * - other logic
     - 20.0 mW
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
     - sign-off's bench check, run r18
   * - latency from candidate beat to refined candidate
     - 29 cycles for every candidate (no spread)
     - sign-off's bench check, run r18
   * - stage balance, routed
     - 1 of 38 stages under the floor, ``out_format`` at 795.2 ps against 807.7 ps
     - ``make stage-report`` on run r18, runs/r18_final.stage.txt
   * - registers cloned from placed timing
     - 214 registers into 324 copies, none above 32 sinks on the routed netlist
     - run r18, runs/r18_layout.clones.csv

The latency is fixed, so you can align the refined candidates of the four engines by a constant delay. At the full
candidate rate, 2 to 9 of the 252 candidates of an event get no data (see Open items).

Estimates
---------

The SRAM macros have typical Liberty views only. Their timing is derated by 10% on both sides at every corner, and
every figure that passes through an SRAM (setup into and out of the macros, the SRAM clock pins) is an estimate.
Their power tables are not real figures, so the flow removes them and sign-off adds the assumed 1.5 mW for each
macro. The power, and the IR drop that follows from it, are therefore estimates too.

Open items
----------

These items stood in ``signoff/pending`` for run r18 and may change what you see at the ports. On run r21 the
data slew and the port register rows are mended and gone from that list, the clock slew reads 63.17 ps on 5 pins
at TT, one stage (out_format) is under the floor, and the other rows carry run r21's figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run r18)
     - Effect at the chip
   * - port register from the mean arrival
     - 78.1 ps at SS, 73.9 ps at TT, 70.2 ps at FF against 44.6 ps, on the last flop of one scan chain
     - that ``scan_out`` bit leaves later than the other outputs, within its 3 ns budget in scan shift
   * - clock slew
     - 60.3 ps at TT against 60 ps on 2 of 13,570 clock pins
     - none at the ports
   * - data slew
     - 5 pins over 320 ps at SS (worst 375 ps), 5 at TT, 3 at FF
     - none at the ports
   * - clock tree against the plan
     - 508.9 ps mean and 592.5 ps latest late arrival at SS against 300 ps, skew 145.3 ps against 30 ps (with the
       ``BUFx2`` driver)
     - the chip's tree must reach the insertion delay in the clock table
   * - stage balance
     - 1 of 38 stages under the floor (``out_format``)
     - none at the ports
   * - placed cells
     - 101,484 against about 50,000 planned
     - none at the ports
   * - candidates without data at the full rate
     - 2 to 9 of the 252 candidates of an event (testbench run ``event_edge``)
     - the track finder sees ``no_data`` on those candidates
   * - rtl equivalence check
     - listed as a fault of the check, with the lockstep simulation of the RTL against the final netlist
       (3,123 cycles, no mismatch) in its place
     - none at the ports

The clock tree, the port timing and the slew figures will change with the next layout run. Take them again from
``mrf_engine.timing.txt`` of that run's hand-off.
