# mrf_engine power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and their via stacks
# Rows take M1 and M2 followpin rails, which reach the M9 straps by via
# stacks. M3 to M7 carry no strap, so every signal track there stays free.
define_pdn_grid -name rails -voltage_domains CORE -pins M9
add_pdn_stripe -grid rails -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid rails -layers {M1 M2}

# Space the stacked cuts
# pdngen packs V6 and V8 cuts closer than the deck allows.
add_pdn_connect -grid rails -layers {M2 M9} -cut_pitch {0.114 0.114}

# Mesh
# M8 sits in a grid of its own: in the rail grid pdngen takes the rows between
# M8 straps for unrepaired channels (PDN-0179), although the rails reach M9.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid mesh -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# The SRAMs' M4 supply pins run east-west under the M8 straps, which reach
# them by via stacks.
define_pdn_grid -name sram -macro -cells $sram_macros -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M8} -cut_pitch {0.114 0.114}

pdngen
global_connect
