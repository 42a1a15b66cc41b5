Interface specification
=======================

This is what the engine shows at its ports and configuration registers. The behaviour, arithmetic and pipeline
are in the design plan (``doc/plan.rst``), whose cycle conventions apply here. Every input is captured by a port
register next to its pin, and every output leaves from a port register next to its pin.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 891 ps in functional mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - west
     - scan chain inputs
   * - ``stub_valid``
     - in
     - 8
     - west
     - one valid bit per stub lane
   * - ``stub_data``
     - in
     - 256
     - west
     - eight 32-bit stubs
   * - ``stub_sof``
     - in
     - 1
     - west
     - first cycle of an event's 504-cycle stub window
   * - ``stub_event``
     - in
     - 3
     - west
     - event number, read with ``stub_sof``
   * - ``cand_valid``
     - in
     - 1
     - west
     - candidate link beat
   * - ``cand_data``
     - in
     - 64
     - west
     - candidate or configuration beat, type in bits 63:62
   * - ``mon_stub_drop``
     - out
     - 6
     - west
     - bit l is 1 in a cycle after layer l dropped a request
   * - ``mon_link_error``
     - out
     - 1
     - west
     - 1 two cycles after a rejected beat
   * - ``pt_in``
     - in
     - 384
     - north
     - neighbour result bus in
   * - ``pt_out``
     - out
     - 384
     - south
     - neighbour result bus out, ``pt_in`` of two cycles before
   * - ``rc_valid``
     - out
     - 1
     - east
     - refined candidate valid
   * - ``rc_data``
     - out
     - 96
     - east
     - refined candidate, held while ``rc_valid`` is 0
   * - ``scan_out``
     - out
     - 16
     - east
     - scan chain outputs

In the RTL the scan chains are not stitched yet: ``scan_in`` is not read and ``scan_out`` is 0. The chains are
inserted after synthesis.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
   * - ``stub_*``, ``cand_*``
     - 400
     -
   * - ``pt_in``
     - 356
     -
   * - ``rc_*``
     -
     - 445
   * - ``pt_out``
     -
     - 400
   * - other ports, functional mode
     - 400
     - 445
   * - every port, scan shift
     - 3000
     - 3000

Delays count from the mean clock arrival at the registers. Minimum delays are 0. The driver is
``BUFx2_ASAP7_75t_L`` and the load 4 fF.

Link beats
----------

The type field in bits 63:62 of ``cand_data`` selects the beat.

.. list-table::
   :header-rows: 1

   * - Type
     - Beat
     - Fields
   * - 0
     - candidate
     - see the candidate format in the design plan
   * - 1
     - header
     - target in bits 61:60, address in bits 59:53
   * - 2
     - data
     - 32 payload bits in bits 31:0
   * - 3
     - reserved
     - always rejected

Bits that a beat's format does not name are ignored, as are payload bits above a register's width.

Configuration packets
---------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Code
     - Address bits
     - Data beats
     - Word
   * - field table
     - 0
     - 59:53 (eta bin)
     - 2
     - 64 bits, beat i gives bits ``32i+31`` to ``32i``
   * - coefficient table 0
     - 1
     - 58:53 (hit mask)
     - 8
     - 256 bits, beat i gives bits ``32i+31`` to ``32i``
   * - coefficient table 1
     - 2
     - 58:53 (hit mask)
     - 8
     - as table 0
   * - configuration register
     - 3
     - 59:53 (register address)
     - 1
     - value in the low bits of the payload

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Width
     - Reset value
     - Use
   * - 0 to 5
     - ``phi_window[l]``
     - 12
     - 256
     - largest ``|dphi|`` in window, layer l = address
   * - 8 to 13
     - ``z_window[l]``
     - 12
     - 2048
     - largest ``|dz|`` in window, layer l = address - 8
   * - 16
     - ``refit_threshold``
     - 16
     - 64
     - unsigned drop threshold on ``qmax >> 8``
   * - 17
     - ``min_hits``
     - 3
     - 4
     - a pass drops a layer only from a mask of more hits
   * - 18
     - ``edge_window``
     - 7
     - 8
     - phi distance from a bin edge that gives a copy

A write to any other address is accepted and has no effect. The registers are not readable.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - table write and candidate read of one table
     - never in one cycle: the write uses the empty slot of its last beat at the table's first read stage
   * - shared-table packet with a candidate in the 8 slots before its last beat
     - packet dropped, ``mon_link_error`` two cycles after the last beat, table unchanged
   * - shared-table packet with no such candidate
     - table written; candidates ahead read the old word in every pass, candidates behind the new word
   * - register write and candidates
     - link order: candidates ahead use the old value, candidates behind the new one
   * - edge-window write and a stub window
     - the event is binned with the value of the cycle after its ``stub_sof``
   * - beat off the slot grid
     - rejected, ``mon_link_error`` two cycles later; the grid does not move
   * - data beat with no open packet, or type 3
     - rejected, ``mon_link_error`` two cycles later
   * - header while a packet is open
     - open packet discarded, ``mon_link_error`` two cycles later, new packet opened
   * - candidate of an event not yet complete, or of a half already reused
     - refined candidate at the fixed latency with an empty hit mask and ``no_data`` = 1
   * - stub read and stub write on one half
     - a candidate with data reads a complete half, which no write reaches until its next ``stub_sof`` plus 4 cycles
   * - two requests of one lane in one cycle
     - stub first, then copy; each enters only if the lane queue has room at the start of the cycle
   * - several lane queues of one bank non-empty
     - one entry a cycle: the lowest-numbered lane whose head is stale or of the other half than the last
       ``stub_sof``, else the lowest-numbered non-empty lane
   * - window end and candidates of its event
     - the complete bit is set at the end of cycle T, at most 18 cycles after the window ends; a candidate of event
       k in cycle c has data when ``T - 5 <= c <= s(k+2) - 5`` (design plan, Candidates and events), so at the
       full rate at least 243 of the 252 candidates that follow the window have data
   * - entry drained into a full bin
     - dropped at the drain, ``mon_stub_drop`` of its layer in the next cycle
   * - ``stub_sof`` during an open window
     - the old window ends, the new event starts in its half
   * - ``stub_sof`` of a half whose stubs the writer still holds
     - Every entry of that half in the queues when the ``stub_sof`` is captured becomes stale, including the
       requests pushed in the capture cycle. Stale entries drain ahead of the new event's and are dropped with
       ``mon_stub_drop`` of their layer in the next cycle. An entry of that half drained in the capture cycle is
       dropped the same way. The new event's complete bit does not wait for stale entries (design plan, Drain).
   * - reset during traffic
     - every candidate in flight is lost; queues and half state are cleared; the tables keep their contents, but
       a configuration packet whose last beat came in cycle b is written only when the internal reset is
       inactive from b+1 to the cycle before its write (b+2 field table, b+11 table 0, b+19 table 1, b+7
       register), and a register write also needs its write cycle
   * - first beat after reset
     - starts a new slot grid, whatever its parity on the sender's count
   * - scan operation
     - SRAM chip enables are off in every shift cycle; capture cycles can write the tables, whose contents are
       then undefined until reloaded
