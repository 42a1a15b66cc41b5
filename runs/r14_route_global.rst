Global route
============

Run r14 routes the clock tree database of run r13 globally on M2 to M7 (clock nets on M4 to M7, a layer
adjustment of 0.25), repairs slew, capacitance, setup and hold on the routed estimate, and fills the rows. It
is the last stage reached in this round. Detailed routing, the final views and the full sign-off run come next.

The router found no overflow-free solution in its first 50 extra iterations. It then dropped the non-default
rule of one clock root net and finished without overflow::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_road.u_writer.bank\[1\].lane_queue\[4\].entry1_clk
   Total          3473934       1142278           32.88%             0 /  0 /  0

M2 and M3 carry half of their capacity, M6 and M7 less than a fifth. The 17 minutes of the search are most of
the route itself. A first run stopped at the filler placement after 53 minutes, because only the LVT fillers
were offered and rows that hold RVT cells need their own (DPL-0050, "No fillers found for RVTN"). The fillers
and decaps of all three flavors are offered now, and the repaired database is saved ahead of the fill.

Repair on the routed estimate started from a setup WNS of -120 ps (the stub-bank write mask, after the
legalization of the tree stage's hold buffers) and ended at -13.8 ps over 2 endpoints. Hold repair found 1,649
endpoints and added 1,564 buffers.

Results on the routed estimate at SS and FF (``build/mrf_engine/5_1_route_global.rpt``; cells counted on
the database saved ahead of the fill):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r13 (clock tree, placement estimate)
     - Run r14 (global route)
   * - setup WNS / TNS at SS (ps)
     - -101 / -793
     - -103.7 / -1,652
   * - hold WNS at FF (ps)
     - -26.7
     - +9.7
   * - cells (without fillers and decaps)
     - 96,313
     - 98,798
   * - cell area (um2)
     - 13,390
     - 13,623
   * - cells and macros over the core
     - 62.4%
     - 63.2%
   * - SLVT share
     - 12.2%
     - 12.7%
   * - overflow
     - not routed
     - 0

The repair had reached -13.8 ps before the last incremental route and legalization, which brought the stub-bank
write mask of layer 2 back to -103.7 ps::

   u_road.layer_road[2].u_bank.u_sram.u_macro/wmask_in[37] (fakeregfile_128x64) 1278.8 1382.6 -103.7 (VIOLATED)

The ten worst endpoints are write-mask pins of that one bank, fed by ``write_odd_reg`` through a chain of buffers
that runs along the macro's pin column, and hold buffers on the same net. The write-count paths of bank 0 follow
at -29 ps. The fill added 53,695 decaps (8,447 um2) and 55,444 fillers.

Not run: detailed routing, extraction and the sign-off timing. The next step is a fanout tree for the write mask
in place of the chain (the register is cloned by its sinks, but each copy still drives its pins in a line), and
then detailed routing.
