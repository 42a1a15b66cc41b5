Placement with the shorter bank-read cycle
==========================================

This run took the two-pass RTL with the window bounds formed a cycle ahead of the bank read (commit ``b99069a``)
through synthesis with Kogge-Stone carry trees and the speed script (run r08), floorplan, global placement,
cloning, repair and detailed placement. It was made from the tree of commit ``8acac72`` in a folder of its own,
with the scan-enable handling that commits ``b9ac3dd`` and ``336b04b`` put into the flow: ``scan_en`` is free
while repair builds its buffer tree and held low again for setup repair.

The first attempt left ``scan_en`` free for setup repair too. Repair then chased 14,611 scan-enable endpoints,
because ``repair_design`` had split the ``scan_en`` net into a chain of 50 buffers (2.57 ns) rather than a tree::

   400.0  400.0 v input external delay
    55.6  486.5 v load_slew3485/Y (BUFx16f_ASAP7_75t_R)
   ...
    43.9 2569.4 v load_slew3389/Y (BUFx16f_ASAP7_75t_R)
   -1758.4   slack (VIOLATED)

Those paths are not timed in the functional mode, and the chain meets the 10 ns shift clock, so setup repair now
runs with ``scan_en`` held low, as sign-off times the mode.

.. list-table::
   :header-rows: 1

   * - Figure at SS, placement estimate
     - Run r09 (``99dfda9``)
     - This run
   * - WNS (ps)
     - -127
     - -71
   * - TNS (ps)
     - -55,266
     - -2,460
   * - Placed cells
     - 83,552
     - 81,967
   * - SLVT share
     -
     - 10.0%
   * - Utilization
     -
     - 57.8%

The worst path is the phi prediction and its clamp into the phi-bin registers of the extrapolation
(``extrap_product_low`` to ``extrap_predict_bin``, 911 ps against 840 ps required). The score, refit and stub
count stages end within 7 ps of zero slack. The issue's aim of 45 ps or better is not met.

The stage-balance report (``r10_place.stage.txt``) maps all 13,631 registers to 38 stages. The slowest judged
stage is ``extrap_predict`` at 911 ps, so the floor is 733 ps, and three stages fall below it: ``link_decode``
(558 ps), ``stub_binned`` (711 ps) and ``stub_queue`` (478 ps). The clone list (``r10_place.clones.csv``) has 215
registers above 32 inputs with their clones.

Density of the guide regions after detailed placement, against 57.8% for the whole core: refit pass 1 band 49.2%,
refit pass 2 band 51.4%, pass-through north 52.8%, pass-through south 54.9%.

Not done in this run: the clock tree, hold repair, scan stitching, routing and every sign-off check after
placement. The figures rest on the typical-only SRAM model with its 10% derate, so they are estimates.
