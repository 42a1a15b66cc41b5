Adder mapping
=============

Placed timing after repair (run r04's netlist, flow at commit ``b64eb54``) failed by 60 to 82 ps on the register
paths of the bank-read cycle and the refit passes. Each of them holds a ripple chain of ``MAJx2`` cells, 12 to 14
deep, for example in the bank-read cycle of layer 0::

   240   240 v u_road.layer_road[0].u_bank.u_sram.u_macro/rdata_out[48] (fakeregfile_128x64)
    28   320 v _061333_/Y (MAJx2_ASAP7_75t_SL)
   ...
    32   627 v _061630_/Y (MAJx2_ASAP7_75t_SL)
   917   data arrival time
   -82   slack (VIOLATED)

The carry chains reach ABC as ripple logic, and neither ABC's own delay script nor its clock target restructures
them. The same RTL (commit ``b64eb54``, two passes) was synthesized three ways and timed at SS without wires or
repair, on register endpoints only, because the unbuffered ``scan_en`` net spoils the slews of every path through
the SRAM enables before placement.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area with macros (um2)
     - Worst register path slack (ps)
   * - ABC delay script, Yosys carry chains
     - 62,801
     - 13,990
     - -274
   * - ABC delay script, Kogge-Stone carry trees
     - 66,033
     - 14,266
     - -232
   * - flow speed script, Kogge-Stone carry trees
     - 74,341
     - 14,985
     - -178

The flow now maps carry chains to Kogge-Stone trees and uses the speed script. The worst unplaced path is still in
the bank-read cycle, where the window test sits behind the SRAM read, so that cycle's RTL is changed next. The
figures without wires are only for comparing the three netlists.
