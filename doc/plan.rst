Muon momentum refinement engine
===============================

The engine refines track candidates for one quadrant of a Level-1 track trigger. It bins the stubs of each
event into six stub banks, one per tracker layer. For each candidate it predicts phi and z at every layer, keeps
the best stub of each layer, and runs three refit passes that correct phi0 and curvature from the phi residuals.
Each pass after the first drops the worst outlier. The engine accepts one candidate every two cycles and returns
every refined candidate a fixed number of cycles after its input beat: 29 cycles with the two refit passes that
the block is built with.

The block is flat, in ASAP7, clocked by ``clk`` at 891 ps (1.1223 GHz, 28 times the 40.08 MHz bunch-crossing
clock). It contains about 50,000 placed cells and nine SRAM macros. The ports, packets and registers are given in
the interface specification (``doc/interface.rst``). This document gives the behaviour, the arithmetic and the
timing that the reference model, the RTL and the testbench share.

Conventions
-----------

Cycle numbers count rising edges of ``clk``. "Cycle t" is the clock period in which a value is present at a port
or on a register output. A value presented at an input port in cycle t is captured by the port register at the
end of cycle t. Integers are two's complement. ``sat16(x)`` clamps x to the range -32768 to 32767.
``x >>> n`` is an arithmetic shift right, which rounds toward minus infinity, so ``(x + 2^(n-1)) >>> n`` rounds
half up.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Work
   * - Link receiver
     - ``mrf_link_rx``
     - 1
     - port registers, slot grid, beat decode, configuration packet assembly and guard
   * - Configuration registers
     - ``mrf_config_regs``
     - 1
     - window registers, refit threshold, minimum hits, stub edge window
   * - Field table
     - ``mrf_field_table``
     - 1
     - 128 x 64 read by eta bin
   * - Extrapolation
     - ``mrf_extrap``
     - 1
     - predicted phi and z at each layer, phi bin, bank read address
   * - Stub writer
     - ``mrf_stub_writer``
     - 1
     - binning, edge copies, lane queues, drain, occupancy counts, event framing
   * - Stub bank
     - ``mrf_stub_bank``
     - 6
     - 128 x 64 two-port SRAM with write mask
   * - Scoring lane
     - ``mrf_score_lane``
     - 12
     - residuals, window test and score of one stub
   * - Layer select
     - ``mrf_layer_select``
     - 6
     - best of four stubs of one layer
   * - Coefficient table
     - ``mrf_coef_table``
     - 2
     - 64 x 256 refit coefficients by hit mask
   * - Refit pass
     - ``mrf_refit_pass``
     - ``N_PASSES``
     - products, sums, fit residuals, worst outlier, next mask
   * - Output formatter
     - ``mrf_out_format``
     - 1
     - refined phi0 and curvature, quality, output port registers
   * - Pass-through
     - ``mrf_passthru``
     - 1
     - two register stages of the 384-bit neighbour bus
   * - Reset distribution
     - ``mrf_reset_tree``
     - 1
     - reset port register and one register per region
   * - Clock gate
     - ``mrf_clock_gate``
     - many
     - wrapper of the kit's integrated clock gate

``N_PASSES`` is a parameter of the top module ``mrf_engine`` with the values 2, 3 and 4. The planned value was 3,
and every cycle number below is given for it. The block is built with 2, chosen by the size rule in the section
on size and pass count. The last section gives the cycle numbers for 2 and 4.

Data formats
------------

Stub
~~~~

Each 32-bit lane of ``stub_data`` carries one stub. Lane i is bits ``32i+31`` to ``32i`` and is valid when
``stub_valid[i]`` is 1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:29
     - layer
     - tracker layer 0 to 5. A stub with layer 6 or 7 is ignored and is not counted as a drop.
   * - 28:16
     - phi
     - unsigned 13 bits, quadrant-local
   * - 15:0
     - z
     - signed 16 bits

The phi bin of a stub is ``phi >> 8`` (32 bins of 256 units). The bank stores the whole 32-bit word.

Candidate beat
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - type
     - 0 for a candidate
   * - 61:59
     - event
     - event tag, 3 bits
   * - 58:52
     - eta
     - eta bin, 0 to 127, the field-table address
   * - 51:40
     - track
     - track identifier, 12 bits
   * - 39:27
     - phi0
     - unsigned 13 bits
   * - 26:14
     - curv
     - signed 13 bits
   * - 13:0
     - z0
     - signed 14 bits

Configuration beats use the same link and are described in the interface specification.

Refined candidate
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 95:84
     - track
     - copied from the candidate
   * - 83:81
     - event
     - copied from the candidate
   * - 80:74
     - eta
     - copied from the candidate
   * - 73
     - no_data
     - 1 when the candidate's event was not available (see Event framing)
   * - 72:67
     - hit_mask
     - layers with an in-window stub, bit l for layer l
   * - 66:61
     - fit_mask
     - the mask that the last pass fitted with
   * - 60:45
     - phi0_fit
     - ``sat16(phi0 + dphi0)`` of the last pass
   * - 44:29
     - curv_fit
     - ``sat16(curv + dcurv)`` of the last pass
   * - 28:14
     - quality
     - ``min(qmax >> 8, 32767)``, where qmax is the last pass's largest weighted fit residual (0 for an empty mask)
   * - 13:0
     - z0
     - copied from the candidate

Arithmetic
----------

Extrapolation
~~~~~~~~~~~~~

The field-table word at address ``eta`` holds six signed 10-bit deflection coefficients, ``k[l]`` in bits
``10l+9`` to ``10l``. Bits 63 to 60 are not used. For each layer l:

* ``phi_pred[l] = phi0 + ((curv * k[l] + 128) >>> 8)``
* ``z_pred[l] = z0 + (eta - 64) * RZ[l]``, with the layer constants ``RZ = 8, 12, 16, 22, 28, 36``
* ``bin[l] = min(max(phi_pred[l], 0), 8191) >> 8``

Both predictions fit in 17 bits and need no saturation (phi_pred lies in -8192 to 16383, z_pred in -10496 to
10459).

Scoring
~~~~~~~

A stub s in the bin of layer l gives

* ``dphi = s.phi - phi_pred[l]``, which lies in -16383 to 16383
* ``dz = sat16(s.z - z_pred[l])``
* in window when ``|dphi| <= phi_window[l]`` and ``|dz| <= z_window[l]``
* ``score = |dphi| + (|dz| >> 2)``

Of the valid stubs in window, the one with the lowest score is kept. On a tie the lower slot index wins. If one
is kept, bit l of the hit mask is 1 and ``r[l]`` is its dphi. Otherwise the bit is 0 and ``r[l]`` is 0.

Refit pass
~~~~~~~~~~

Pass p reads coefficient table ``(p - 1) mod 2`` at the address given by its mask ``m``. Pass 1 uses the hit mask.
The 256-bit word holds

* ``cphi[l]``, signed 12 bits, in bits ``12l+11`` to ``12l``
* ``ccurv[l]``, signed 12 bits, in bits ``72+12l+11`` to ``72+12l``
* ``w[l]``, unsigned 8 bits, in bits ``144+8l+7`` to ``144+8l``
* bits 255 to 192 are not used.

The coefficients have 10 fraction bits. For each layer l in m:

* ``pphi[l] = sat16((r[l] * cphi[l] + 512) >>> 10)``
* ``pcurv[l] = sat16((r[l] * ccurv[l] + 512) >>> 10)``

A residual lies in -16383 to 16383, and an in-window residual in -4095 to 4095, so no rounded product exceeds
32766 in magnitude and the product saturation never acts. The RTL sums the rounded products directly, which
gives the same result for every residual that scoring can produce.

A layer outside m contributes 0 to both sums:

* ``dphi0 = sat16(sum of pphi[l])``
* ``dcurv = sat16(sum of pcurv[l])``

The fit residual and the weighted fit residual of each layer l in m are

* ``f[l] = sat16(r[l] - dphi0 - ((k[l] * dcurv + 128) >>> 8))``
* ``q[l] = |f[l]| * w[l]``

The worst layer is the layer in m with the largest q, the lower index on a tie, and qmax is its q. The next mask
is m without the worst layer when both of these hold, and m otherwise:

* m has more than ``min_hits`` layers
* ``qmax >> 8`` is greater than ``refit_threshold``

Every pass fits the residuals r of the scoring stage, so the passes differ only in their masks and tables. The
residuals are not replaced by fit residuals between passes.

Output
~~~~~~

The refined candidate takes dphi0, dcurv, m and qmax of the last pass. A candidate with an empty hit mask reads
word 0 of table 0 and returns ``phi0_fit = phi0``, ``curv_fit = curv``, ``fit_mask = 0`` and ``quality = 0``.

Pipeline and latency
--------------------

A candidate beat presented in cycle c gives its refined candidate on ``rc_valid`` and ``rc_data`` in cycle
c + 38. The latency is the same for every candidate. The table below lists each stage by the cycle in which its
registers hold the candidate. Stages that the stage-balance rule exempts are marked.

The table and the fixed points below are those of three passes. The block is built with two (``N_PASSES`` = 2),
in which pass 2 is the last and takes 8 stages (c+20 to c+27), ``out_format`` holds the candidate in c+28 and
the output port registers in c+29, so the refined candidate leaves 29 cycles after its input beat.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work in the cycle before
     - Exempt
   * - ``link_port``
     - c+1
     - input port registers
     - port
   * - ``link_decode``
     - c+2
     - slot grid, type decode, field-table address
     -
   * - ``ftable_read``
     - c+3
     - field-table read (SRAM output register)
     - SRAM
   * - ``ftable_word``
     - c+4
     - coefficient word registered, z offsets
     - SRAM
   * - ``extrap_product``
     - c+5
     - curvature product and phi0 reduced to a sum and a carry row, carry out of the rounding byte
     -
   * - ``extrap_predict``
     - c+6
     - sum of the two rows, phi and z predictions, phi bins, word-0 bank address
     -
   * - ``bank_check``
     - c+7
     - occupancy count and event check, word-1 bank address
     -
   * - ``score_word0``
     - c+8
     - residuals and scores of the two stubs of word 0
     - SRAM
   * - ``score_word1``
     - c+9
     - residuals and scores of the two stubs of word 1
     - SRAM
   * - ``score_best``
     - c+10
     - best stub of four per layer
     -
   * - ``score_mask``
     - c+11
     - hit mask and residuals, pass-1 table address
     -
   * - ``refit1_*``
     - c+12 to c+19
     - pass 1 (8 stages), next mask drives the table-1 address
     - first stage: SRAM
   * - ``refit2_*``
     - c+20 to c+28
     - pass 2 (9 stages)
     - first stage: SRAM
   * - ``refit3_*``
     - c+29 to c+36
     - pass 3 (8 stages)
     - first stage: SRAM
   * - ``out_format``
     - c+37
     - refined phi0, curvature and quality
     -
   * - ``out_port``
     - c+38
     - output port registers
     - port

The fixed points that the model and the testbench rely on are these:

* the field table is read at the end of cycle c+2
* the occupancy counts and the half's event state are read in cycle c+6
* stub bank words 0 and 1 are read at the end of cycles c+6 and c+7
* pass p reads its table at the end of cycle c+R(p), with R = 11, 19 and 28
* configuration registers are read in cycles c+6 to c+9 (see Configuration)
* the refined candidate is on the output in cycle c+38.

Pass 3 reads table 0 exactly 17 cycles after pass 1. Every candidate beat lies on the slot grid, so pass 1 reads
in cycles of one parity and pass 3 in cycles of the other, and two reads of table 0 never fall in one cycle. With
equal 8-cycle passes the distance would be 16, and pass 3 of one candidate would meet pass 1 of the candidate
eight slots later. Pass 2 is therefore 9 cycles long.

Candidate link and slot grid
----------------------------

The link carries one beat per cycle when ``cand_valid`` is 1. Slots are two cycles long. The first beat after
reset starts the slot grid, whatever its type. Every later beat must come an even number of cycles after that
first beat. A beat off the grid is rejected. Rejected beats have no effect apart from ``mon_link_error``.

A beat presented in cycle t is rejected, and ``mon_link_error`` is 1 in cycle t+2, when any of these holds:

* it lies off the slot grid
* its type is 3
* it is a data beat and no packet is open
* it is the last data beat of a packet that writes a shared coefficient table, and a candidate beat was accepted
  in any of the cycles t-2, t-4, ..., t-16 (the shared-table guard)

A header that arrives while a packet is open discards the open packet and raises ``mon_link_error`` in cycle t+2.
The new header is accepted and opens its own packet. Candidate beats may come between the beats of a packet.

An accepted candidate beat produces exactly one refined candidate. Configuration beats produce none.

Configuration
-------------

A packet is a header beat followed by its data beats in later slots. It takes effect at its last data beat, in
cycle b. Its slot holds no candidate and travels down the pipeline empty. The packet writes its target when that
empty slot reaches the stage that first reads the target:

.. list-table::
   :header-rows: 1

   * - Target
     - Written at the end of cycle
     - First read
   * - field table
     - b+2
     - end of c+2
   * - coefficient table 0
     - b+11
     - end of c+11 (pass 1)
   * - coefficient table 1
     - b+19
     - end of c+19 (pass 2)
   * - configuration register
     - b+7
     - cycles c+6 to c+9

A candidate uses the register values of cycles c+6 to c+9, which are equal for every candidate because a
register write lands only at the end of cycle b+7 of an empty slot. The refit threshold and the minimum hits are
sampled in cycle c+9 and travel with the candidate. Every candidate ahead of a packet's last beat uses the old
contents and every candidate behind it uses the new. Configuration therefore takes effect in link order.

A coefficient table that two passes read needs the guard. A candidate up to eight slots ahead of the last beat
would read the old word in pass 1 and the new word in pass 3. The link receiver therefore drops such a packet, as
listed above. With three passes only table 0 is shared.

The stub writer's edge window is not read by candidates. A new value takes effect at the next ``stub_sof``: the
event that starts with ``stub_sof`` in cycle s is binned with the edge-window register value of cycle s+1.

SRAM contents are kept through reset. Their contents after power-up, and after any scan operation, are undefined,
so the tables must be loaded after the reset that follows either.

Stub writer
-----------

Event framing
~~~~~~~~~~~~~

An event's stubs arrive in a window of 504 cycles that starts with ``stub_sof`` in cycle s, with the event number
on ``stub_event``. Stubs presented in cycles s to s+503 belong to the event, including those of cycle s. Stubs
outside any window are ignored. A ``stub_sof`` that arrives while a window is open ends that window and starts a
new one.

Each stub bank has two halves. Event k uses half ``h = k mod 2``. When the ``stub_sof`` of event k is captured
(at the end of cycle s+1), half h is reset: its 32 occupancy counts are cleared, its event number becomes k and
its complete bit is cleared. Each half is complete once its window has ended and no stub of it is left in the
writer. The complete bit of half h is set at the end of the first cycle t in which all of these hold:

* a ``stub_sof`` for half h has been captured since reset
* its window has ended (cycle t is 505 or more cycles after s, or another ``stub_sof`` was captured after it)
* no binned request and no queue entry of half h is present in cycle t, apart from stale entries (see Drain).

When the setting of a half's complete bit and the capture of a ``stub_sof`` for that half fall in one cycle, the
capture wins. After reset both complete bits are 0, so a window that was already running when reset ended is
never used.

Binning and queues
~~~~~~~~~~~~~~~~~~

A stub presented in cycle u is binned in cycle u+1. The binned requests enter the queues at the end of cycle u+2.
Each valid stub of layer 0 to 5 gives one request for its own bin of its layer. With offset ``o = phi & 255``
and edge window e, it gives a second request, the copy, for bin ``bin - 1`` when ``o < e`` and bin is above 0,
and for bin ``bin + 1`` when ``o > 255 - e`` and bin is below 31. The edge window is 0 to 127, so a stub has at
most one copy.

Each bank has one queue per input lane, eight in all, each 2 entries deep. An entry holds the 32-bit stub, its
bin, its half and a stale bit (see Drain). In cycle u+2 a lane's requests enter the queue of their layer's bank,
the stub first and then its copy, as long as the queue has room. The room is 2 less the entries held at the start
of the cycle. A request that does not fit is dropped.

Drain
~~~~~

In every cycle each bank takes the head of one lane queue. A head goes first when its half differs from the half
of the last captured ``stub_sof``, because it belongs to an ended window, and when it is stale. The bank takes the
lowest-numbered lane with such a head, and otherwise the lowest-numbered non-empty lane. After reset the half of
the last ``stub_sof`` counts as 0. The slot is the occupancy count of the entry's half and bin, read in that
cycle. When the count is 4 the bin is full and the entry is dropped. Otherwise the entry is written to slot
n = count, the count becomes n+1, and the bank's write port writes the stub at the end of the next cycle. Slot n
lies in word ``n >> 1``, in bits 31:0 for an even n and 63:32 for an odd n. The bank address is
``64h + 2 bin + (n >> 1)``.

When an event number is lost upstream, or a window is short, the writer can still hold stubs of one event when
the ``stub_sof`` of the next event of the same half is captured in cycle s+1. Those stubs must not reach the bins
of the new event. Every entry of half h that is in a queue at the end of cycle s+1 is therefore marked stale,
including the requests that enter the queues at the end of that cycle. A stale entry is drained like any other
but is dropped, with no count and no write. An entry of half h that is drained in cycle s+1 itself is dropped in
the same way, because the clear of the counts in that cycle leaves it no slot. Stale entries do not hold back the
complete bit of the new event.

A bank drains one entry a cycle, so a bank whose eight lane queues are full empties in 16 cycles. A stub that was
pushed in cycle u+2 can be drained in cycle u+3 at the earliest and written at the end of cycle u+4.

The order bounds the time that an ended window takes to drain. Let e be the first cycle after the window of event
k, which is s+504 for a window that runs its full length, or the cycle of the ``stub_sof`` that ends it. The last
stub of the event is presented in cycle e-1 and pushed at the end of cycle e+1, so in cycle e+2 each bank holds at
most 16 entries that are of event k or stale, and no request of event k is left before the queues. From cycle e+2
an entry of the next event is either behind those entries in its own lane or at the head of a lane of the last
``stub_sof``'s half, so the bank drains an entry of event k or a stale entry in every cycle until none is left.
The last one is drained in cycle e+17 at the latest and written at the end of cycle e+18, and the complete bit of
its half is set at the end of that cycle. The bound needs the next event to be of the other half and the
``stub_sof`` after it to come in cycle e+17 or later, which every window of 17 cycles or more gives. A ``stub_sof``
of half h before that makes the rest of event k stale, and event k is then never complete. An earlier one of the
other half makes the entries of the next event stale, and they can go ahead of the last entries of event k.

Drops
~~~~~

``mon_stub_drop[l]`` is 1 in cycle t+1 when layer l drops a request in cycle t. A request is dropped at the queue
input when its lane queue is full, at the drain when its bin is full, and at the drain when it is stale or of the
half cleared in that cycle. The first two are the drops that Requirement 1 allows for a full bin or write queue,
so no other rule limits the requests of one cycle. The third keeps the stubs of an earlier event out of the bins
of a later one, because a candidate is refined only with stubs of its own event.

Candidates and events
~~~~~~~~~~~~~~~~~~~~~

A candidate names its event by its tag and reads half ``h = event mod 2`` of every bank. In cycle c+6 it reads
the half's event number and complete bit and the occupancy count of its bin in each layer, and word 0 of the bin
is read at the end of the same cycle. When the half is complete and its event number equals the tag, slots 0 to
count-1 of each bin are valid. Otherwise the candidate has no data: its hit mask is empty, ``no_data`` is 1, and
it still leaves at cycle c+38.

The last write of an event reaches its bank at the end of the cycle in which the complete bit is set, so every
candidate that sees the bit reads every stub of the event. A new ``stub_sof`` for the same half clears the counts
at the end of cycle s+1, and its first write reaches the bank at the end of cycle s+4 at the earliest. A candidate
that still sees the old event reads in cycles up to s+1, before that write.

Let T be the cycle at the end of which the complete bit of event k is set. It lies between e+1 and e+18 (see
Drain), and it is e+3 at most when every request of event k is drained by cycle e+2. A candidate of event k
presented in cycle c has data exactly when ``T - 5 <= c <= s(k+2) - 5``, where s(k+2) is the cycle of the
``stub_sof`` of event k+2.

At the full rate the candidates of event k take the 252 slots of the 504 cycles after its window, from c = e or
c = e+1, and the next window runs its full length, so s(k+2) = e+504. The candidates from c = e+13 to c = e+499
have data for any stub traffic. The earlier ones have data from c = T-5 on, and the last two slots (c = e+500
and e+502, or e+501 and e+503) never have data, because the half is cleared for event k+2 before they read it.
At least 243 of the 252 candidates therefore have data (244 when the slots start at e+1), and 250 when every
request of event k is drained by cycle e+2. Data for all 252 would need the half to stay readable for 504 cycles
after T. The reuse by event k+2 would then wait 17 cycles, and the stubs of those cycles would have to be held
back, 17 words of 256 bits or about 4,400 flops, which the block does not have.

Reset
-----

``rst_n`` is active low and synchronous. It is captured by a port register and then by one register per region,
so the internal reset is active in cycle t exactly when ``rst_n`` was 0 in cycle t-2. Every control register is
cleared at the end of each cycle in which the internal reset is active: valid bits, queue pointers, occupancy
half state, the slot grid, the open packet, the guard history, the configuration registers (to their reset
values), ``rc_valid`` and the monitor outputs. Datapath registers, the occupancy counts and the SRAMs are not
reset.

A beat or a stub presented in cycle t is accepted only when the internal reset is inactive in cycle t+1, that is
when ``rst_n`` was 1 in cycle t-1. After ``rst_n`` returns to 1 in cycle r, the first beat and the first stub
accepted are those of cycle r+1. A candidate accepted in cycle c reaches the output only when the internal reset
is inactive in every cycle from c+1 to c+37. A reset therefore loses every candidate in flight. A reset also
loses a configuration write that has not landed. A packet whose last beat came in cycle b is written only when the
internal reset is inactive in every cycle from b+1 to the cycle before its write (the write comes in cycle b+2 for
the field table, b+11 for table 0, b+19 for table 1 and b+7 for a register), and a register write also needs the
reset inactive in its write cycle, because the reset value wins. The pass-through bus is not reset and keeps
passing data.

Pass-through bus
----------------

``pt_out`` in cycle t equals ``pt_in`` of cycle t-2. The two register stages are placed north and south of the
coefficient column.

Scan and clock gating
---------------------

Every flop is a scan flop. There are 16 chains, stitched after the clock tree from west to east and balanced in
length.
``scan_en`` forces every clock gate open through its test-enable pin and forces every SRAM chip enable off, so a
shift never writes a table. The capture cycles between shifts can still write an SRAM from the shifted state, so
the tables are undefined after any scan operation and must be reloaded after the reset that follows it.

Each pipeline stage's registers are clocked through a clock gate (``mrf_clock_gate``), enabled only when the stage
before holds a candidate or a configuration slot. A gated register keeps its value while its stage is idle, so
``rc_data`` keeps the last refined candidate while ``rc_valid`` is 0.

Scan chains
~~~~~~~~~~~

The chains are stitched once the clock tree is built, ahead of port alignment and timing repair. The flops are
grouped by the leaf net that clocks them, the groups are sorted by the x of their centre, and the resulting order
is cut into 16 strips of equal count, so chain lengths differ by at most one. Chain 0 takes the westmost strip and
chain 15 the eastmost. Inside its strip a chain visits its leaf groups from the latest mean clock arrival to the
earliest, in steps of 10 ps, north and south in alternate steps, and walks each group in lanes. Most QN to SI
hops therefore join two flops on one leaf net, whose clock paths are common up to the leaf, and the hops between
groups never go to a group whose mean arrival is more than one step later. Stitched flop by flop in order of arrival (run r18),
5,586 of the 5,880 SI pins that needed hold buffers took their data from a flop whose clock path parted from
theirs above the gates, and 7,253 hold buffers sat on scan hops. The chain then ends on the flop, among those
within one step of the mean arrival of all flops, that lies nearest its last flop, because ``scan_out`` makes the
last flop a port register. The port alignment of the clock stage runs after the stitching, so the chain ends are
aligned with the other port registers (in run r18 one chain end lay 78.1 ps after the mean at SS on the
extracted layout, because the alignment had run before the stitching).
Chain i runs from ``scan_in[i]`` to the SI pin of its first flop, from the QN pin of each flop to the SI pin of
the next, and from the QN pin of its last flop to ``scan_out[i]``. The stitching stops with an error when a
flop's clock passes anything other than buffers and clock gates whose SE pin is on ``scan_en``, because such a
flop would not shift. The order is written to ``build/mrf_engine/scan_chains.txt`` as chain, position and
instance name.

The scan flop (SDFH) has only an inverting output, and every flop therefore inverts the bit that it shifts. With
``scan_en`` at 1, a bit at ``scan_in[i]`` before rising edge n appears at ``scan_out[i]`` after edge n + L - 1,
where L is the length of chain i. It is inverted when L is odd. In functional mode ``scan_out[i]`` shows the last
flop of chain i, which need not be reset, so it can stay unknown after a reset in simulation.

You run the shift simulation with ``make scan-shift``. It simulates the stitched netlist (``SCAN_NETLIST``,
by default ``build/mrf_engine/6_final.v``, with the chain list in ``SCAN_CHAIN_LIST``) in Icarus with the
kit's cell models. It shifts a walking one, a walking zero and random bits into every chain for 64 cycles more
than the longest chain, and it fails when a ``scan_out`` bit is unknown or wrong after the flush, or when an SRAM
enable is not 0 in any shift cycle. It reports the length and inversion of each chain as measured. ``make
scan-shift-broken`` runs it on a copy with two scan inputs of chain 3 swapped, where it must fail.

Floorplan
---------

Data flows from west to east and the pass-through bus crosses the middle from north to south. The flow script
``flow/mrf_engine/floorplan.tcl`` places every macro and region by query, so the layout below follows the netlist.

The outline is a rectangle 1.5 times as wide as it is tall. Its core holds the synthesized standard cells, counted
with their scan flops, and the nine macros at 54% utilization. A margin of four rows (1.08 um) lies round the
core. The outline was fixed at RTL freeze (commit ``fe01ab0``) from the synthesis of that RTL:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells with scan flops
     - 10,815 um2
   * - nine macros
     - 5,159 um2
   * - core needed at 54%
     - 29,581 um2
   * - die height h, from (1.5 h - 2.16) (h - 2.16) = 29,581 um2, rounded up to an even row count
     - 142.56 um (520 rows of 0.27 um in the core)
   * - die width, 1.5 h on the 0.054 um site grid
     - 213.84 um
   * - core
     - 211.68 x 140.40 um (29,720 um2, 54.2% at freeze in the floorplan report, which also counts the port
       buffers and tie cells)

``flow/mrf_engine/setup.tcl`` holds the outline as a fixed setting, and the floorplan reports the utilization
that the current netlist gives in it.

The RTL was frozen at commit ``fe01ab0``. From then on an RTL change needs a reason from a report, a review or a
failing test, and the outline stays as it is. The block is flat, so sign-off has one level and there is no flat
timing across a hierarchy to run.

.. list-table::
   :header-rows: 1

   * - Position
     - Contents
   * - west edge
     - stub and link port registers, stub writer and lane queues
   * - from 18% of the core width
     - stub-bank wall: layers 0, 2, 4 in a west column (R0, pins west toward the writer), layers 1, 3, 5 in an
       east column (MY, pins east toward the scoring lanes), the 1.04 um gap between the columns blocked
   * - north edge, between the wall and the coefficient column
     - field table (MY, pins east toward the extrapolation)
   * - from 41% of the core width
     - coefficient column, 37 um wide: table 1 above table 0 with a gap of 1.08 um (four rows), both MY with pins
       east, centred on the middle of the core; pass-through stage 1 in the channel north of it and stage 2 in the channel south of it
   * - east of the coefficient column
     - refit passes in horizontal bands of equal height (pass 1 south beside table 0, pass 2 north beside
       table 1), output formatter and output port registers at the east edge

Each macro has a halo of 1.89 um, which makes the coefficient column 37 um wide and keeps rows from ending closer
than that to a macro. Taps sit every 25 um in alternate rows and at both ends of every row, so every cell lies
within 30 um of a tap. The macros' M4 pins are on the 48 nm track grid. The two coefficient tables are kept apart
because table 1's lowest pin lies 48 nm above its edge, and with the tables abutted its wire ran along table 0's M4
obstruction and left one spacing marker (runs r15 and r16).

A stub bank's write mask is 64 pins in a 9 um column on its edge, half of them driven by ``write_odd`` and half by
its inverse. Before repair, the placement stage gives every net that drives more than eight pins of one macro a
buffer for each eight of them, beside their middle outside the halo (48 buffers for the six banks). Left to
repair, the net became a chain of 22 buffers along the column, the worst setup path at global routing in run r14
(-103.7 ps at SS).

The pins of ``stub_*``, ``cand_*``, ``rst_n``, ``scan_en``, ``scan_in`` and ``mon_*`` are on the west edge, with
``clk`` in its middle. ``rc_*`` and ``scan_out`` are on the east edge. West and east pins use M4 and M6. The
``pt_in`` and ``pt_out`` pins are spread over x = 75 to 125 um on M5 and M7, on the north and south edges.
Signals are routed on M1 to M7.

The global router keeps half of M2 and 40% of M3 free (layer adjustments 0.5 and 0.4; 0.25 on M4 and 0.15 on
M5 to M7). With 0.25 on every layer (run r14), the route filled M2 and M3 to 50% and 53% and M6 and M7 to 17% and
11%, and detailed routing of it, tried on six threads outside the flow, ended its first pass after 41 minutes
with 67,818 markers, 18,756 of them shorts on M3.

Every global route weighs the resistance of the layers (``-resistance_aware``), incremental routes included.
Without it, run r21's router chained the eight leaf buffers of one upper clock net from a driver at one end and
put 3.5 kOhm in front of the last of them, and the tree's skew grew from the clock stage's 60.3 ps to 122.8 ps
at SS once routed. On the same clock-stage database the first global route then read 55.8 ps of skew instead of
107.9 ps, and setup before repair -24.2 ps instead of -154.5 ps (runs/r21_clock_routing.rst).

Power grid
----------

The rows take M1 and M2 followpin rails, and only M8 and M9 carry supply straps. Vertical M9 straps of 1.6 um,
one of each net every 5.4 um, cross the rails, and each crossing has a via stack from M2 to M9 two cuts wide
(0.114 um cut pitch). A stack leaves a pad 0.14 to 0.19 um wide on each layer from M3 to M8, so it blocks a few
tracks under the strap and no more. A rail meets a strap of its net every 5.4 um because a rail (28 ohm/um) that
ends at a macro is fed from one side only.

Every rail but the one on the core's bottom edge has an M8 strap of its own net above it, 0.2 um wide and centred
on it, so the M8 straps alternate VDD and VSS every 0.27 um with 0.07 um between them. A rail's stack therefore
meets only a strap of its own net on M8, and no strap reaches the 0.5 um width from which the deck asks 0.5 um of
spacing. The bottom rail's stacks rise to the M9 straps with pads of their own. The strap over the top rail is
0.2 um wide like the others and reaches 0.1 um beyond the core, inside the outline, so that the stacks' pads lie
inside it. The straps run over the SRAMs too, and carry the current sideways between the M9 straps, because the
bumps feed only the M9 straps under their pads. Where an M8 strap crosses an M9 strap of its net, two V8 cuts in
one row join them. At a rail's stack these are the stack's own cuts, and any second via whose cuts overlap or
crowd them is left out. Each SRAM's M4 supply pins rise to the M8 strap above them where it is of their own net,
by a stack as narrow as the rails', and no stack is placed where it would meet a strap of the other net.

The supply enters through bumps over the block, each rail on a 50 um pitch, and each bump is modelled by the points of the M9 straps under
its 16 um pad. A bump of each rail sits over the stub-bank wall and over the coefficient column. The drop limit is
3% per rail.

The bumps stand in columns 50 um apart, and each column alternates VDD and VSS every 25 um, so each rail has a
50 um pitch in both directions. The columns are shifted so that one lies over the stub-bank wall and the next over
the coefficient column, and a VDD row and a VSS row sit 12.5 um below and above the middle of the core. Each bump
feeds the drop analysis at five points, 3 um apart, on every strap of its rail that lies wholly under its pad.
``make power-sources`` writes the map from the floorplan database into the sign-off configuration, and
``make check-power-sources`` fails when the committed map no longer matches the floorplan. The table gives the
committed map, made from a floorplan with a die of 213.84 x 142.56 um.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Pitch
     - Points per bump
     - Bumps over the wall (x = 48.35 um)
     - Bumps over the column (x = 98.35 um)
   * - VDD
     - 12
     - 50 um
     - 5 or 10
     - y = 58.78, 108.78 um
     - y = 58.78, 108.78 um
   * - VSS
     - 12
     - 50 um
     - 5 or 10
     - y = 33.78, 83.78 um
     - y = 33.78, 83.78 um

Sign-off measures power over the testbench's workload run, from its ``traffic_start_ns`` figure, when the first
candidate enters, to the end of the run. Before that cycle the run only fills the stub banks. Sign-off's drop
analysis runs on the routed block with these bumps as its sources.

Clocking
--------

``clk`` is the only clock, at 891 ps in functional mode and 10 ns in scan shift. It enters at the middle of the
west edge. Each pipeline stage is clocked through a clock gate, and each entry of a lane queue has a gate of its
own, 147 gates in the RTL. The targets at the slow corner are 300 ps of insertion delay and 30 ps of skew, with the
port registers within 30 ps of the mean arrival.

The clock stage (``flow/mrf_engine/clock.tcl``) builds the tree in these steps:

#. The SRAM clock pins are taken off the clock net. Each clock gate's flops are halved along the wider side of
   their box until a group has at most 40 flops within 36 um of width plus height, and each group gets a copy of
   the gate on the same enable and scan enable, at the group's centre. The 147 gates of the RTL become about
   880. One gate in the RTL (the count gate of the stub writer) clocks 1,152 flops over 320 um, and the tree
   below it took 213 ps in run r18, which set the insertion of every other branch. Every copy adds an enable
   load to the register that drives the gate's enable, so a register taken above 32 sinks is then cloned as in
   the clone stage. Each gate is sized for its flops: an ICGx5 up to 12, an ICGx8DC above.
#. The tree builder builds the tree with its wires estimated on M5, from SLVT buffers. It clocks the gates
   from a tree of their own and builds a tree below each gate. The root nets get a non-default rule of double
   spacing. The delay buffers that the tree builder adds from its own estimate of the gates' insertion are
   removed, and so is every buffer below a gate: each gate drives its flops itself, which took the two buffer
   levels below the gates (63 ps at SS in run r25) out of the path (``runs/r26_clock_trials.rst``). A root-size
   buffer is placed at the clock port, because the port's driving cell in the constraints (BUFx2) cannot drive
   the wire to the tree roots (171 ps of slew in run r18). The gates and the tree's buffers are SLVT, which took
   43 ps off the mean insertion in run r28's trials (``runs/r28_clock_trials.rst``).
#. Every tree buffer whose farthest load lies more than 40 um away, and which the centre of its loads would bring
   more than 10 um closer, is moved to that centre, from the leaves up, and a centre on an SRAM macro goes to the
   macro's nearest edge. The tree builder places its upper levels at the points of an H-tree: in run r28's trials
   one level-4 buffer stood 82 um from the farthest of its 13 loads, and its branches were the latest of the
   tree. The moved buffers are legalized before the branches are timed.
#. Each SRAM clock pin is hung on the tree through a buffer of its own, at the tree net whose arrival comes
   nearest 50 ps ahead of the balance target (the latest branch's mean arrival). The macros need 50 ps of hold
   on every input, while their inputs have over 180 ps of setup slack and their read paths only a few
   picoseconds, so the early clock moves slack to where it is short and saves hold buffers at the macro pins.
   They are hung before the balance, so that it times the tree with their buffers' load.
#. The mean arrival of each branch (a gate, or a leaf of the register tree that clocks the ungated flops) is
   brought up to the latest branch's, within 8 ps, by buffers ahead of the early branches, in up to six rounds.
   A branch pushed more than 16 ps past it has its last buffer made SLVT, and gives that buffer back when it is
   SLVT already. Balancing to the latest branch kept the mean insertion near 380 ps in run r19, when the branches
   spread over 70 ps (``runs/r19_clock_trials.rst``), so runs r19 to r27 balanced to the third quartile and left
   the latest quarter as built; with the tree on SLVT and its buffers at their loads, the branches spread over
   about 30 ps before the balance, and balancing to the latest gave 26.6 ps of skew at 280.8 ps mean on the
   clock stage's estimate in run r28's trials.
#. The scan chains are stitched (see scan chains above). A port register, chain ends included, more than 25 ps
   from the flops' mean arrival is then moved: an early one gets delay buffers ahead of its clock pin, a late one
   a buffer of its own from the tree net of its clock domain whose arrival comes nearest the mean. A move that
   leaves its register further out is undone.
#. The SDC is sourced again, so that the port budgets count from the mean arrival of the built tree, and setup
   and hold are repaired.

On the routed and extracted database, the routed repair slows the early branches. Each round moves the tree
cells nearest the port whose flops all arrive more than 30 ps before the latest flop to the next slower threshold
flavour (SLVT to LVT to RVT), where their flops stay 2 ps under the latest and keep 10 ps of setup and 5 ps of
hold beyond the expected gain. The twin keeps the footprint, so no wire moves, and no cell with an SRAM below it
is moved.

The clock stage's tree reads 280.8 ps mean, 294.4 ps latest and 29.2 ps of skew at SS on the placement estimate
(run r38). Routed and extracted, the same tree read 269.5 ps mean, 298.0 ps latest and 50.5 ps of skew in runs
r35 to r37, before the routed repair slowed any branch, so the plan's 30 ps of skew was not reached.

``make clock-report`` measures a database with a built tree (``CLOCK_DB``, by default ``4_cts.odb``) at SS, TT
and FF, one corner per OpenROAD session, because with several corners loaded the arrivals mix. It judges insertion
delay and skew at SS and the port registers at every corner, and fails on a database whose clocks are still ideal.

Size and pass count
-------------------

The pass count is the setting that moves the size most. The requirements plan about 50,000 placed cells and
accept two to four passes after trial synthesis, and the pass count is the one whose placed count comes nearest
50,000. The table gives the synthesized counts of the same RTL at each pass count (commit ``156c708``, the
flow's own synthesis, SS, LVT flops).

.. list-table::
   :header-rows: 1

   * - N_PASSES
     - Cells
     - Flops
     - Area with macros (um2)
     - Placed cells, estimated
   * - 2
     - 62,801
     - 12,731
     - 13,990
     - 76,000
   * - 3
     - 75,789
     - 14,653
     - 15,717
     - 91,700
   * - 4
     - 88,731
     - 16,322
     - 17,421
     - 107,400

Global placement of an earlier three-pass netlist grew 73,435 synthesized cells to 88,951 (21%), and the estimates
apply that growth. Two passes come nearest 50,000, so ``N_PASSES`` is 2 and the latency is 29 cycles. With two
passes each coefficient table is read by one pass only, so no packet needs the shared-table guard, and the link
receiver never drops a packet for it. The count is checked again after the clock tree and hold repair.

Before this choice the block was cut where the architecture allows it. Each refit pass shares its multipliers
between the two cycles of a slot, because a stage holds a candidate at most every other cycle (a three-pass chain
went from 66,254 to 38,187 cells). Each lane queue is two entries deep with a clock gate per entry (the road unit
went from 49,801 to 26,877 cells).

Planned size
~~~~~~~~~~~~

The requirements' 50,000 placed cells is an estimate, and the block is over it at the fewest refit passes that
they accept. The planned size is therefore corrected from the measured growth of run r20, with every cell serving
the function. The counts are logic cells, without fillers, taps and decaps.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Added by the step
   * - synthesis (two passes, register arrays word by word)
     - 73,537
     - 
   * - placement before the tree (port buffers, 324 register copies, repair)
     - 78,827
     - 5,290
   * - clock stage (tree, 255 gate copies, 5,730 hold buffers, repair)
     - 87,211
     - 8,384
   * - routed database (global-route repair, hold and slew, threshold swaps)
     - 88,109
     - 4,898

The corrected plan is about 90,000 logic cells, of which about 6,300 are hold buffers. Nearly half of those
protect the input ports, whose minimum input delay is 0 ps at the mean clock arrival. The area of the cells grew
from 10,175 um2 at synthesis to 12,981 um2 in the routed database, 61% of the core with the macros, inside the
outline fixed at RTL freeze. Run r18, with its older clock tree, had 101,484 cells and about 20,000 hold buffers.

Cycle numbers for two and four passes
-------------------------------------

.. list-table::
   :header-rows: 1

   * - N_PASSES
     - Pass lengths
     - Table reads R(p)
     - Latency
   * - 2
     - 8, 8
     - 11, 19
     - 29
   * - 3
     - 8, 9, 8
     - 11, 19, 28
     - 38
   * - 4
     - 8, 9, 8, 8
     - 11, 19, 28, 36
     - 46

With four passes table 1 is read by passes 2 and 4, and its packets need the guard too.
