Where the register copies go
============================

After run r10 the worst placed paths ended at the data inputs of register copies, for example the seven copies of
``extrap_predict_bin[1]_reg``. Each copy had been put at the centre of its group of loads, so the whole distance
from the original's data source to the group lay in the copy's data input wire, which repair cannot shorten::

   extrap_predict_bin[1]_reg_clone5/D (SDFHx1_ASAP7_75t_L)  824.0  882.6  -58.6 (VIOLATED)

A copy now goes halfway between the original register and the centre of its group, and the placer's legalization
and repair take it from there. The original keeps its own place. Both rows below start from one netlist and one
globally placed database (two passes, commit ``336b04b`` with the flow changes of this commit), so only the copy
placement differs.

.. list-table::
   :header-rows: 1

   * - Copy placement
     - WNS after cloning (ps)
     - WNS / TNS at SS after repair and legalization (ps)
     - Hold WNS at FF (ps)
     - Cells
   * - centre of the group
     - -553.5
     - -58.6 / -1,929
     - -16.3
     - 82,798
   * - halfway to the original
     - -476.4
     - -44.4 / -1,138
     - -17.2
     - 82,786

212 registers were cloned into 381 copies in both runs, and the three registers still above 32 inputs are the
reset registers. The worst paths still end at the copies of ``extrap_predict_bin[1]_reg``, whose data input now
fans out to seven copies across the scoring lanes. Slack is from the placement estimate with ideal clocks.
