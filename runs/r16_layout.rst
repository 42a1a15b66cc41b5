Power grid, ties and the routed repair
======================================

Run r16 rebuilds the block from the floorplan to the GDS. Synthesis is run r15's, since its inputs did not
change. The floorplan to detailed routing ran with the flow of commit ``2dc4c44``, and the repair on the routed
database, the final views and the GDS with that of commit ``7693d4e``, which changes none of the earlier stages.
A sign-off run in full was made on the result.

Cause and fix
-------------

Run r15's detailed router left 7,778 markers, 6,127 of them M3 shorts, every one under an M9 strap. The rails
were stacked straight to M9, and each stack was 14 cuts (1.6 um) wide on M3 to M8 at every rail, so 30% of the
M3 tracks were blocked. The same stacks broke the deck's M7 width rule, and where they met the M8 straps their
V8 cuts overlapped the mesh's own arrays (V8 width and spacing). Run r16 changes four things:

* Power grid. Vertical M5 straps of 0.12 um, a VDD and VSS pair every 5.4 um, take the rails up to horizontal M8
  straps of 0.6 um, a pair every 3.6 um, under the unchanged M9 straps. Over the SRAMs the macro grid lays its own
  M5 pairs every 3.6 um. The M8 straps stay below 0.64 um, because the M5 to M8 stacks leave pads of their width
  on M6.
* Ties. Each constant load gets its own tie cell at the floorplan (64 TIELO, 44 TIEHI). In run r15 one TIELO net
  reached 146 D pins and the scan outputs, with a 0.92 ns slew.
* Scan outputs. Each ``scan_out`` port is driven through a buffer of its own, placed at the port when the chains
  are stitched.
* Routing. The detailed router may run eight passes, and a new stage after it swaps thresholds on the failing
  setup paths of the extracted layout.

The grid was tried first on run r15's final database, with the grid taken off and built again, and sign-off's
``ir`` check run on it. With the M5 straps 10.8 um apart, VDD dropped 3.77% at two clock buffers on a rail that
ends at the stub-bank wall, 7 um from its nearest strap. With 5.4 um, VDD dropped 1.89%. VSS could not be judged
on that database, because the new grid's stacks were cut where they met run r15's signal wires, so that VSS was
not in one piece there.

Stages
------

Times are wall-clock seconds from ``build/mrf_engine/logs/times.txt``. Setup is at SS and hold at FF, from each
stage's report (placement estimate up to the clock stage, routed estimate at global routing, extracted after
detailed routing, all corners loaded).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Cells
   * - floorplan, global placement, cloning
     - 133, 260, 107
     -
     -
     -
   * - repair and detailed placement
     - 260
     - -2.2 / -6.0 (ideal clocks)
     - -14.3
     - 78,652
   * - clock tree, scan stitching, repair
     - 1,688
     - -6.2 / -111.3
     - -4.3
     - 96,041
   * - global route, repair, fill
     - 2,092
     - -25.2 / -602.4
     - +8.2
     - 98,567 before the fill
   * - detailed route
     - 5,419
     - -10.0 / -133.1
     - -2.4
     -
   * - repair on the routed database
     - 245
     - +5.0 / 0
     - -2.4
     -
   * - final views, GDS
     - 328, 13
     -
     -
     -

The clock stage moved no port register: the furthest lay 28.7 ps from the mean before stitching. Global
routing left no overflow, with M2 to M7 at 55.7%, 46.7%, 30.5%, 22.6%, 15.0% and 7.2% (run r15: 57%, 57%, 38%,
31%, 18%, 13%). Its setup repair reached +0.018 ps on the routed estimate, and legalizing the 554 buffers that
repair added cost 25 ps.

The router's eight passes left 22,979, 3,351, 2,361, 79, 15, 15, 1 and 1 markers (run r15: 57,029, 20,064,
19,105 and 7,778 after four), in 19, 25, 16, 10, 8, 1, 6 and 0 minutes, with 36.3 GB at the peak. The last
marker is an M4 spacing between the corner of coefficient table 0 and the wire to pin ``read_word[0]`` of table
1, where run r15 had one too.

Repair on the routed database
-----------------------------

The first form of the stage resized cells, added buffers and routed the changed nets again. On run r15's
database its repair took setup from -20.4 to +5.0 ps. On run r16's it repaired setup to +5.0 ps with 121 resizes
and 22 pin swaps, and hold with 20 buffers, but the detailed route after it routed every net from its guide over
the old wires::

    Completing 100% with 2805325 violations.

It was stopped after that first pass. The stage now swaps thresholds only, which keeps every footprint and
wire. It stopped twice more before it worked. Without the global router open, the first swap crashed in the
router's callback (``grt::GlobalRouter::addDirtyNet``). With the router open, the router dropped the wires of
the 311 nets on swapped cells, and the final report showed -27.0 ps of hold at FF on a scan hop whose net had
lost its wire. The stage therefore applies the swaps to an untouched copy of the routed database, and it fails
if a net loses its wire::

    [INFO RSZ-0051] Resized 106 instances: 0 up, 0 up match, 0 down, 106 VT
    worst slack max 5.0
    route_repair: every cell kept its footprint and place
    route_repair: 106 threshold swaps, every wire kept

Sign-off
--------

``signoff run signoff/mrf_engine.toml -j 8 --record`` on the final database of commit ``7693d4e``: SIGNOFF FAIL,
21 checks passed, drc, lvs, slack, clocks and electrical failed, and rtl and routing stay open. drc and lvs
failed only because their run r15 rows had nothing left to cover. The same holds for port buffers, setup and
port skew, whose rows are now removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Run r15
     - Run r16
   * - setup at SS (func)
     - -20.4 ps, 75 endpoints
     - +5.0 ps
   * - hold at FF
     - met
     - -2.4 ps, 7 endpoints into SRAM write pins
   * - routing markers
     - 7,778
     - 1
   * - drc, 66 of 330 windows
     - V8 width 5,476, V8 spacing 4,832, M7 width 2,170, 14 router markers
     - none judged (31,304 in the 16 rules that stock blocks also break)
   * - lvs
     - 14 shorts, VDD to VSS among them
     - pass
   * - port registers from the mean
     - 53.5 ps at SS, 9 over 44.6 ps
     - pass
   * - clock slew at TT
     - 177.6 ps on 5 pins
     - 62.3 ps on 4 pins
   * - data slew at SS
     - 146 pins, 0.92 ns (the shared tie)
     - 61 pins, 0.395 ns
   * - port buffers
     - 3 scan outputs without one
     - pass
   * - IR drop, VDD / VSS
     - 2.33% / 2.83%
     - 1.66% / 1.36%
   * - power at TT
     - 59.5 mW
     - 58.2 mW, 15.3 mW in the macros
   * - wire length
     - 671,016 um
     - 633,979 um

The project's own checks on the final database (``make own-checks``): the SLVT share is 12.7% of 98,567 logic
cells and utilization 63.0%, the floorplan and scan check passes its eight items, the scan shift passes on all
16 chains with no SRAM enable in shift, the reset simulation passes, and the bump map matches the floorplan.
The clock report fails the plan's targets (insertion 446.4 ps mean at SS, skew 105.2 ps, port registers up to
45.6 ps from the mean at SS), and the stage report finds 2 of 38 stages under the floor (link_decode 778.0 ps,
out_format 756.9 ps, floor 783.9 ps), in runs/r16_final.stage.txt. The floorplan check failed at first on the
M5 straps, which the old plan did not allow, and was changed to accept straps on M5, M8 and M9.

After the run, the repair on the routed database was given a hold step: it moves the LVT and SLVT cells of
paths under 2 ps at FF to their RVT twins where the setup slack through them keeps 20 ps. Tried on run r16's
routed database outside the flow, it moved 25 cells and took the flow's hold at FF from -2.4 to +2.1 ps and
setup at SS from +5.0 to +4.4 ps. Two earlier forms crashed, because a slack query or a swap frees the paths
that were found, so each round now reads the pins of every path first. Sign-off has not judged it.

Not done
--------

The hold misses at the SRAM write pins and the 61 slew misses at SS need buffers or larger drivers, and the
repair on the routed database cannot yet route them. The four clock pins over the slew limit were not read. The
rtl check fails for the reasons in signoff/pending. ``make views`` wrote the timing models at SS, TT and FF and
the abstract; no top level has read them.
