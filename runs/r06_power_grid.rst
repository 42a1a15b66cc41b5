Power grid on M8 and M9
=======================

The grid has M1 and M2 followpin rails, M8 straps east-west and M9 straps north-south (1.6 um wide, 10.8 um pitch
for each rail pair), via stacks from the rails to M9, and a macro grid that joins the SRAMs' M4 supply pins to M8.
M3 to M7 carry no strap.

With all strap layers in one core grid, pdngen stopped::

   [WARNING PDN-0178] Remaining channel (0.0000, 5.1210) - (268.9200, 9.7290) on M2 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

The channels were the bands of rail between M8 straps, although the rails reach M9 and not M8. The same error
came with M9 defined before M8, with an added M2 to M8 connection and with ``pdngen -skip_trim``. It went away
with M8 left out, which confirmed the cause. M8 now sits in a grid of its own (``mesh``, with M8, M9 and their
connection), and the rail grid holds the followpins, M9 and the stacks. A 100 um test block with one
``fakeram7_64x256`` was used to try each variant in seconds.

The first grid that built then failed the connectivity check on the lowest rail::

   [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (99.954um, 0.009um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

With the core on the die edge, the stack on the outer rail would cross the die boundary, and pdngen leaves it out.
The core now keeps a margin of four rows (1.08 um) inside the die, and the die height is solved so that the die
stays 1.5 times as wide as it is tall.

.. list-table::
   :header-rows: 1

   * - Grid
     - pdngen
     - VDD connected
     - VSS connected
   * - one core grid with M8 and M9
     - PDN-0179
     - not run
     - not run
   * - rail grid and mesh grid, core on the die edge
     - built
     - yes
     - no (outer rail)
   * - rail grid and mesh grid, four-row margin
     - built
     - yes
     - yes

On the full floorplan, pdngen warns that it removes some M4 to M8 stacks over the SRAMs (PDN-0195) and inserts
none on a few M4 strips at a macro edge (PDN-0110). ``check_power_grid`` still finds every shape and every
macro and cell supply pin connected on both nets. Not checked yet: DRC of the stacked cuts (the ``-cut_pitch`` of
0.114 um follows the kit notes for V6 and V8) and static IR drop, which come with the routed database.
