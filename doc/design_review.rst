Design review
=============

The plan was reviewed against the requirements before design work started, and again once the RTL was written
(R11 and R12). Each finding below came with a failing case, and the plan was changed for each. The last column names the
test or run that covers the fix. A run that has not been made yet is marked as open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Candidates A, B, C in cycles 0, 2 and 4, the last beat of a table-0 packet in cycle 6. Pass 1 reads
       table 0 in cycle c+11 and pass 3 in c+28, so A reads the old word in pass 1 and the new word in pass 3.
     - high
     - The table is written when the empty slot of the last beat reaches pass 1's read stage. A packet that
       writes a shared table is dropped, with ``mon_link_error``, when a candidate was accepted in the eight
       slots before its last beat.
     - testbench run ``shared_guard``. With the two passes that the block is built with, no table is read by
       two passes and no packet is dropped; the run then checks link order at the same distances. The guard
       itself is covered at three and four passes by ``make test-passes`` in CI, which runs every testbench
       run on the RTL built with that pass count, against vectors that the generator writes for it.
   * - R2
     - A lone reset while the sender is at event 5 leaves the block's event count at 0; a reset released at
       cycle 200 of a window bins 304 cycles of stubs as a whole event; a candidate of event k just before
       ``stub_sof`` of event k+2 reads counts that were just cleared, with no flag.
     - high
     - ``stub_event`` names the event; each half keeps its event number and a complete bit; the candidate's tag
       is checked in cycle c+6; a miss gives an empty hit mask and ``no_data`` at the fixed latency.
     - testbench runs ``reset_window`` (resets at cycles 0, 200 and 503 of a window) and ``event_edge``
       (candidates from sof(k+2)-12 to sof(k+2)+2)
   * - R3
     - The sender keeps its own even cycles, and reset ends so that every beat lands off the block's grid. All
       beats are rejected until the next reset.
     - high
     - The first beat after reset starts the slot grid.
     - testbench run ``reset_slot`` (reset released on both parities, a beat in the first accepted cycle)
   * - R4
     - Eight layer-3 stubs in eight empty bins, with a limit of two requests a cycle, lose six stubs, which the
       requirements do not allow.
     - high
     - One 2-entry queue per input lane in each bank, drained in lane order, with the full-bin test at the
       drain. Only a full bin or a full queue drops.
     - testbench runs ``stub_burst`` (eight same-layer stubs, a layer-sorted event) and ``full_bins`` (full bins and queues)
   * - R5
     - The six stub banks draw about 5 W/mm2 over 17 x 100.8 um. One source point per bump at a 50 um pitch
       gives about 4.3% of drop there.
     - high
     - Each bump is modelled by the points under its 16 um pad on the M9 straps, with a bump of each rail over
       the stub-bank wall and over the coefficient column.
     - the bump map of the sign-off configuration, written from the floorplan by ``make power-sources`` and
       described in the plan's section on the power grid, and sign-off IR drop on the routed block of run r36
       (check ``ir``), with the supply grid on M8 and M9: VDD 1.88% and VSS 1.18% against 3%, fed at the 150
       bump points of each rail (run r33, the first grid on M8 and M9: VDD 3.52% and VSS 3.32%)
   * - R6
     - The kit's SRAM Liberty charges 1.345 pJ a clock edge, so SRAM power reads about 60 mW against 13.5 mW.
     - high
     - The flow and the sign-off configuration use run-time copies of the SRAM Liberty files with internal
       power removed. The limits add 1.5 mW to each macro.
     - sign-off power on the routed block of run r16 (check ``power``, passed), over the workload run from
       2,224.6 ns, its first candidate, to its end at 4,051.2 ns: with the limits' 1.5 mW each, sign-off's macro
       power is 15.3 mW of 58.2 mW in all (run r15: 15.3 mW of 59.5 mW, of which the nine macros' own Liberty
       power without internal power was 1.82 mW in ``build/signoff/full/power/instances.tsv``)
   * - R7
     - ``scan_en`` holds the SRAM enables off only while it is high, so a capture cycle can write a random word.
     - medium
     - The tables are undefined after any scan operation and are reloaded after the reset that follows it.
       Every SRAM enable is gated off by ``scan_en``.
     - scan shift simulation (``make scan-shift``), which checks that no SRAM enable is active in any shift
       cycle: passed on the netlist of the clock tree stage of run r13 (915 shift cycles, 16 chains, no enable
       active), and again on the final netlists of runs r15 and r16, and it fails on a copy with two scan inputs swapped
       (``make scan-shift-broken``)
   * - R8
     - Passes 1 and 3 placed beside table 0 reach 66% local density against a 42% core average.
     - medium
     - Three bands of about 43 um: pass 1 south, pass 3 in the middle, pass 2 north.
     - band densities after detailed placement in run r10 (``runs/r10_place.rst``): with two passes there are
       two bands, at 49.2% and 51.4% against 57.8% for the core. Global route without overflow in runs r14 and
       r15 (``runs/r15_layout.rst``).
   * - R9
     - Mirroring the west bank column put 630 pins into the 0.28 um gap between the columns; the coefficient
       column was narrower than its table.
     - medium
     - West bank column R0, east bank column MY, field table and coefficient tables MY, the gap blocked, the
       coefficient column 37 um wide.
     - CI floorplan check (macro orientation and pin sides), which is also run on a database with a macro
       turned to R0 and fails there. Global route without overflow in runs r14 and r15.
   * - R10
     - Three passes synthesize about 49,500 cells, and hold buffers, port buffers and the clock tree add about
       12,000, so the placed count would be near 62,000.
     - medium
     - N_PASSES is chosen from synthesized counts at 2, 3 and 4 passes and the growth to placed cells measured
       at 3 passes, and checked again after the clock tree and hold repair.
     - synthesis at 2, 3 and 4 passes and the placed growth, in the plan's section on size and pass count and
       in ``runs/``: two passes are chosen. After the clock tree and hold repair the block has 96,313 cells
       (run r13), of which 15,698 are hold buffers, and 97,548 after global routing and repair (run r15, 16,556
       hold buffers), so two passes, the fewest the requirements accept, stay nearest 50,000.
   * - R11
     - Candidates of event k at one every two cycles over the 504 cycles after its window. The drain took the
       lowest non-empty lane, so under steady stub traffic new entries of low lanes kept an old entry of a high
       lane waiting, the event was not complete for an unbounded time, and its first candidates had no data.
     - high
     - The drain serves a head of the ended half first, which completes the event at most 18 cycles after its
       window. At the full rate at least 243 of the 252 candidates have data. Data for all 252 would need 17
       cycles of stubs held back (about 4,400 flops) and is not provided.
     - testbench run ``event_edge``: five full-rate events with stub bursts over the window ends lost 2, 16, 8, 17
       and 35 candidates before the change and 2, 4, 3, 8 and 4 after; four probes read slot 0 around the
       completion, one at the 18-cycle bound. Model test ``test_ended_window_drains_first``.
   * - R12
     - ``func`` holds ``scan_en`` at 0 and ``shift`` held it at 1, so no path from it was timed. In a scan test
       it falls between the last shift edge and the capture edge, with a minimum input delay of 0. A flop whose
       ``scan_en`` branch is shorter than its clock path would load its functional input a cycle early.
     - medium
     - The shift mode leaves ``scan_en`` free, so its paths to every scan flop, clock gate and SRAM enable are
       timed at 10 ns with the port's delays. The flow repairs hold with ``scan_en`` free after the clock tree
       and after global routing.
     - the shift mode's SDC timed on the database of the clock tree stage of run r13 (placement estimate): the
       paths from ``scan_en`` meet hold by 16.8 ps at FF and setup by more than 6 ns at SS. Sign-off on the
       extracted block of run r15 finds no setup or hold miss in mode ``shift`` at any corner.
