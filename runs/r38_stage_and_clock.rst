Stage report measure and routed clock balance (run r38)
=======================================================

Run r38 is ``make route-detail`` from an empty ``build/`` in a clone of commit ``3dcb750``, with the grid script's
new comment (commit ``3b009f7``) in place before its floorplan stage ran. It rebuilds the layout of run r34, which
runs r35 to r37 finished: synthesis, the floorplan with the second grid on M8 and M9, placement, the clock stage
and global routing gave run r34's figures (86,207 cells and 3,875 hold buffers at the clock stage; 143,735 cells
with fillers, +0.1 ps setup and +12.0 ps hold at global routing). A clone of commit ``c8ff67d``, run r31's flow,
was built to its clock stage beside it, so that both trees could be compared on the same footing.

Stage report measure
--------------------

The stage report (``scripts/stage_paths.tcl``) and the routed repair took a path's launch clock arrival as the
capture clock's latency less OpenSTA's clock skew of the path (``target_clk_delay - clk_skew``). OpenSTA's skew is
the launch latency less the capture latency, plus the setup uncertainty less the CRPR, so that figure was not the
launch arrival, and every delay in the report read 2 x (launch - capture) + 27 ps - CRPR more than the data
arrival less the launch clock's arrival, which the report's header says it gives. The worst ``link_decode`` path
on the clock stage's database, with the placement estimate at SS (``report_checks``)::

   u_link_rx.beat_type[0]_reg/CLK       274.9 ps   launch clock arrival
   link_decode_packet_word[131]_reg/D   882.7 ps   data arrival
   link_decode_packet_word[131]_reg/CLK 229.3 ps   capture clock arrival (1,120.3 - 891.0)
   clock uncertainty 27.0 ps, CRPR 11.9 ps

   data arrival less launch arrival     607.8 ps
   stage report, former measure         714.1 ps = 607.8 + 2 x 45.6 + 27.0 - 11.9

The report now reads the launch arrival at the launching flop's clock pin, the pin after the startpoint in the
path's pins, and a path from an input port counts from 0 (commit ``57ac62a``, ``scripts/path_delay.tcl``). With
ideal clocks every former delay was 27 ps long; on the placed database every stage now reads 27.0 ps less.

.. list-table:: Stage report on the clock stage's database, SS, placement estimate, ps
   :header-rows: 1

   * - Stage
     - Run r31's flow, former measure
     - Run r38, former measure
     - Run r38, data delay
   * - ``link_decode``
     - 736.0
     - 714.1
     - 607.7
   * - ``stub_write``
     - 904.3
     - 901.6
     - 827.2
   * - ``stub_count``
     - 907.1
     - 909.0
     - 800.8
   * - ``stub_queue``
     - 891.5
     - 888.1
     - 807.8
   * - floor
     - 728.9
     - 730.8
     - 649.0

With the data delay, ``link_decode`` is 41.3 ps under the floor on the clock stage's database, where the former
measure put it 16.7 ps under. The figures of the signed-off runs (``link_decode`` 737.1 ps in run r31, 698.2 ps
in run r37) are of the former measure. The former measure moved with the clock skew between a path's launch and
capture: on the clock stage's databases, run r31's ``link_decode`` path (to ``packet_word[180]``) read 736.0 ps
and run r38's 714.1 ps, while their data delays differ by less.

Clock tree
----------

The clock report on the clock stage's database (placement estimate, SS) gives nearly the same tree for both
flows, so the skew that runs r33 to r37 lost against run r31 was not lost in the clock stage:

.. list-table:: ``make clock-report`` on the clock stage's database, SS, placement estimate, ps
   :header-rows: 1

   * - Flow
     - Mean
     - Latest
     - Skew
     - Tree buffers, gates
   * - Run r31's (``c8ff67d``)
     - 280.3
     - 292.5
     - 30.3
     - 1,561, 878
   * - Run r38 (second grid, current writer)
     - 280.8
     - 294.4
     - 29.2
     - 1,768, 899

Routed, run r31 read 41.6 ps of skew and runs r35 to r37 50.5 ps.

Routed repair
-------------

Two changes to the routed repair follow (commits ``d98f2fe`` and ``3b93d39``):

* The stage report runs on the detailed route's database with the repair's extracted parasitics, and the path
  target is the shortest judged stage plus a fifth of the period, less 2 ps, instead of the fixed 880 ps that was
  sized on the former measure. The path rounds read the data delay as the stage report now does.
* A first step slows the early branches of the routed tree by threshold swaps of tree cells, as the plan's
  Clocking section describes, and reads the parasitics again after each round.

The clock step was tried on the clock stage's database with the placement estimate, made again after each
round, at a goal of 20 ps:

.. list-table:: Clock step on the clock stage's database, SS, placement estimate
   :header-rows: 1

   * - Figure
     - Before
     - After two rounds, 198 swaps
   * - earliest and latest flop
     - 265.2, 294.4 ps
     - 271.7, 294.3 ps
   * - skew
     - 29.2 ps
     - 22.6 ps
   * - setup, hold
     - +2.0, +11.1 ps
     - +1.8, +9.0 ps

A first try read OpenSTA's slack properties as seconds, so its margins never held and setup fell to -4.5 ps; they
are in ps. Without the estimate made again, a swap left its cell's nets without parasitics, and a buffer's input
arrival read 93.3 ps instead of 112.8 ps.

What was not run
----------------

The detailed route of run r38 was stopped with the session, in its fourth iteration after 5 h 30 min, so the
routed repair's two changes have not run on a routed database, and there is no routed stage report, clock report
or sign-off of run r38. Whether a swap also drops parasitics read from a SPEF was not tried; the stage reads them
again after each clock round in any case. The skew lost between the clock stage's estimate and the routed tree
(runs r35 to r37: 50.5 ps) was not split further between the routes and the extraction. The detailed route's
first three iterations ended with 33,528, 5,452 and 4,119 violations, where run r34's ended with 33,852, 5,213 and
4,023, so run r38's routes differ from run r34's although every earlier stage gave the same figures.
