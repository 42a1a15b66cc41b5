Global placement time and the placement checks
==============================================

``make ci-place`` runs synthesis, the floorplan and timing-driven global placement, and must stay well inside
the 20 minutes of a CI run on 8 threads. With ``-routability_driven`` added to ``-timing_driven``, global
placement alone took about 710 s, and the stage about 13 minutes::

   [INFO GPL-1003] Routability mode iteration count: 258
   [INFO GPL-1005] Routability final weighted congestion: 0.9345

The variants below ran on the netlists of the day, so the rows name theirs. The second to fourth started from
one three-pass floorplan database of 73,435 cells.

.. list-table::
   :header-rows: 1

   * - Global placement
     - Netlist
     - Placement (s)
     - WNS at SS (ps)
   * - timing- and routability-driven
     - three passes, 97,998 and 73,435 cells
     - about 710 each
     - not reported (a later check stopped the stage)
   * - timing-driven
     - three passes
     - 517
     - -1,719
   * - timing-driven, reweighting at 64% and 29% overflow only
     - three passes
     - 535
     - -2,848
   * - timing-driven, ABC buffers kept
     - three passes
     - over 900 (stopped)
     - not reached
   * - timing-driven (flow setting)
     - two passes, 72,453 cells
     - 508
     - -1,786

Most of the time goes into the two ``repair_design`` passes that timing-driven placement keeps (13% more
area in the first). Keeping ABC's buffers made them slower, not faster. The flow now leaves routability-driven
mode out, at 54% utilization and with M5 to M7 free over every macro. Global-route overflow has not been
measured yet, so that choice still has to be confirmed at global routing.

Times of the full ``make ci-place`` with the two-pass RTL, on a machine shared with other jobs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 89 to 130 (359 with other ABC runs beside it)
   * - floorplan, grid, port buffers and checks
     - 147 to 200
   * - timing-driven global placement and checks
     - 443 to 549
   * - total
     - about 690 to 840 (12 to 14 minutes)

The floorplan checks take most of its time: ``check_power_grid`` needs about 58 s for each net.

Each check of the flow was run once on a bad input, from a copy of the floorplan database:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - Result
   * - an SDC that names a port ``monitor_typo``
     - ``read_constraints``
     - ``FAILED: reading typo.sdc: [WARNING STA-0366] port 'monitor_typo' not found.``
   * - an SDC without the ``rc_*`` output delays
     - ``check_constraints``
     - ``FAILED: check_setup found unconstrained or unclocked paths`` (97 endpoints)
   * - coefficient table 0 moved up by 12 nm
     - ``check_macros``
     - ``FAILED: macro u_refit_chain.table0.u_sram.u_macro has its M4 pins off track``
   * - one cell's VDD pin disconnected
     - ``check_supply_pins``
     - ``FAILED: 1 supply pins unconnected``

``signoff run signoff/mrf_engine.toml --early`` on the placed database of this run passed lock, placement
(taps), exceptions, constrained and sdc (SIGNOFF PARTIAL, 5 passed).
