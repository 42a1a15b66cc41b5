Clock nets lengthened by routing on run r21
===========================================

Run r21's clock stage estimated 60.3 ps of register skew at SS, and the extracted final block read 122.8 ps,
with the latest register 40 ps later than estimated. These notes trace where routing added the delay, on run
r21's own databases (commit ``bbb3126``), and try the global router's settings on its clock-stage database. No
new layout was made for them.

``scripts/clock_wire_delays.tcl`` writes, for every load of every clock net, the late clock arrival at its
driver and the wire delay to the load, and prints the register arrivals. It was run at SS on ``4_cts.odb``
(placement estimate), on ``6_final.odb`` with ``6_final.spef``, and on ``4_cts.odb`` after a trial global route
(``WIRES_ROUTE``).

Where the delay went
--------------------

Of 16,142 clock loads, the wire delay grew by 0.6 ps on average from the estimate to the extracted layout, and
by more than 10 ps at only 37 loads, all on a few upper nets of the tree. The latest register,
``u_road.u_writer.bank[5].lane_queue[2].stub_queue_read_reg_clone2``, sits behind two of them.

.. list-table:: Clock path of the latest register at SS, ps
   :header-rows: 1

   * - Part
     - Clock-stage estimate
     - Extracted
   * - root to ``clkbuf_2_1_0_clk_regs``
     - 254.8
     - 238.4
   * - wire ``clknet_2_1_0_clk_regs`` to ``clkbuf_3_3_0_clk_regs``
     - 6.8
     - 26.0
   * - buffer ``clkbuf_3_3_0_clk_regs``
     - 33.1
     - 34.3
   * - wire ``clknet_3_3_0_clk_regs`` to ``clkbuf_leaf_21_clk_regs``
     - 16.7
     - 50.3
   * - buffer ``clkbuf_leaf_21_clk_regs`` (input slew 67 and 153 ps)
     - 56.6
     - 65.2
   * - leaf wire to the register
     - 6.4
     - 18.1
   * - register clock pin
     - 374.5
     - 432.3

``clknet_3_3_0_clk_regs`` drives eight leaf buffers spread over 46 by 74 um from a driver at the west side of
that box. The routed net is one chain that runs north along the west side, east along the top and south down
the east side, so the last loads hang behind nearly all of its 178 um. Summed from the extracted resistors, the
path to ``clkbuf_leaf_23_clk_regs`` has 370 ohm, and the path to the last one, ``clkbuf_leaf_65_clk_regs``,
3,459 ohm of the net's 4,081. The direct distance to it is 72 um. The tree builder's estimate saw 17 ps to that
load and the extracted layout 51 ps.

The same leaf buffer is the cause of sign-off's clock slew. At TT its input slew is 141 ps, and five of its 24
registers see up to 63.17 ps, over the 60 ps limit.

Trials at global routing
------------------------

Each trial ran the first global route of the routing stage (same layers and adjustments) on ``4_cts.odb`` and
read the global-route estimate at SS, with no repair. The alpha trials set ``set_routing_alpha -clock_nets``
before the route, in a scratch copy of the script.

.. list-table:: Register clock arrivals and slack at SS, global-route estimate, ps
   :header-rows: 1

   * - Global route
     - Skew
     - Latest
     - Mean
     - Setup
     - Hold
     - Usage M2, M3
   * - stage as in run r21
     - 107.9
     - 445.6
     - 367.7
     - -154.5
     - -31.4
     - 56.1%, 48.4%
   * - clock nets at alpha 0.8
     - 106.2
     - 441.0
     - 366.0
     - -89.1
     - -7.6
     - not read
   * - clock nets at alpha 1.0
     - 101.9
     - 436.9
     - 363.6
     - -118.9
     - -10.8
     - not read
   * - ``-resistance_aware``
     - 55.8
     - 382.0
     - 345.9
     - -24.2
     - +7.3
     - 53.8%, 46.3%

The alphas change the clock nets' shape but barely the skew, and at alpha 0.8 the far loads of
``clknet_3_3_0_clk_regs`` got slower still (64 ps). With ``-resistance_aware`` no clock load gains more than 9
ps of wire over the tree builder's estimate, the wire to ``clkbuf_leaf_21_clk_regs`` takes 25.0 ps, and its
input slew falls to 83 ps at SS. Wires move from M2 to M5 up to M6 and M7 (M6 19.3% and M7 10.2% against 15.3%
and 7.1%), the total length falls from 775,727 to 771,167 um, and the overflow stays at 0.

Fix
---

Commit ``2d50eb1`` gives ``-resistance_aware`` to every ``global_route`` call of the global route stage and to
the incremental route of the routed clone stage, since each call sets the mode again. The release run takes it
from global routing on.

Not run here: the routing stage's repairs after a trial route, detailed routing of a trial, and any corner
other than SS in the trials. The clock slew at TT after the fix is known only from the run that follows.
