Register cloning and the first placed database
==============================================

Cloning runs on the globally placed database. For every flop it follows the output through buffers and
inverters to the cell inputs that it reaches, with the parity of each. A datapath register above 32 inputs gets
as many copies as its inputs need, its inputs are split by location (recursive bisection on the wider spread),
and every copy drives its own group, with one inverter a group for the inverted inputs. The copy nearest the
original group keeps the original flop. The reset distribution registers, found from ``rst_n`` through
repeaters and flops alone, are listed but not cloned. The list is ``build/mrf_engine/clones.csv`` (``make
clone-list RUN=name`` keeps a copy here).

The first placed run (two passes, commit ``14dba0d``) cloned 76 registers into 156 copies and then failed badly
in repair, with 15 minutes spent in ``repair_timing``::

   25076.3   20.2  117.7 v _099138_/Y (AOI21x1_ASAP7_75t_SL)
    1007.9 2653.5 2771.2 v place29378/Y (BUFx6f_ASAP7_75t_SL)
                         -2130.9   slack (VIOLATED)

The AOI gates the stub banks' read enable with ``scan_en``. After the scan-flop swap, ``scan_en`` reached
13,047 pins as one net straight from the port, and under the functional case analysis the resizer left that
constant net alone, while the timer still carried its 25 ns slew through the gate. The flow now buffers every
port at the floorplan and leaves ``scan_en`` free in its own timing, so that repair builds a tree for it. The
sign-off modes still hold it by case analysis.

The second run took the synthesis of run r08 (Kogge-Stone carry trees and the speed script) and the port
buffers, at commit ``99dfda9``. Both changes moved the figures, so the rows below compare runs, not one fix.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - cells after global placement
     - 72,453
     - 82,792
   * - WNS / TNS at SS after global placement (ps)
     - -1,786 / -149,240
     - -181 / -76,372
   * - registers cloned, copies added
     - 76, 156
     - 212, 384
   * - WNS / TNS at SS after repair and detailed placement (ps)
     - -2,131 / -39,162
     - -127 / -55,266
   * - hold WNS at FF, ideal clocks (ps)
     - -17
     - -17
   * - cells, flops, SLVT share after detailed placement
     - 73,226, 12,887, 12.6%
     - 83,552, 13,160, 11.6%
   * - utilization after detailed placement
     - 0.581
     - 0.581
   * - stage times: global placement, cloning, repair and legalization (s)
     - 549, 129, 1,069
     - 443, 116, 625

After cloning, no datapath register drives more than 32 inputs, and the three left above are the reset
registers. Cloning then put each copy at the centre of its group (run r11 moved it halfway to the original), which cost slack until repair (WNS -181 ps before
cloning, -559 ps after it, -127 ps after repair). The worst paths now end at the scoring registers behind the
stub-bank reads (``score_word0_hit``), an SRAM read of 240 ps followed by carry logic, which the RTL of that
cycle is to shorten.

The placement regions hold the refit passes and the pass-through stages as guidance only (``INCLUSIVE``): after
global placement 80% of pass 1's and 86% of pass 2's region members, and 97% and 82% of the north and south
pass-through flops, lie inside their regions.

``check_placement``, the macro, supply-pin, power-grid and ``check_setup`` checks all passed on the second run.
Not run yet: the clock tree, hold repair, scan stitching and routing, so these slacks use ideal clocks and
estimated wires.
