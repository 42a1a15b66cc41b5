# mrf_engine power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and their via stacks
# M8 and M9 carry the supply, M3 to M7 none. The rails rise to every M9 strap
# by a via stack two cuts wide, so that a stack blocks a few tracks on each
# layer under the strap instead of the strap's whole width. Each rail meets a
# strap of its net every 5.4 um, because a rail (28 ohm/um) that ends at a
# macro is fed from one side only.
define_pdn_grid -name rails -voltage_domains CORE -pins M9
add_pdn_stripe -grid rails -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid rails -layers {M1 M2}
add_pdn_connect -grid rails -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# Mesh
# M8 sits in a grid of its own: in the rail grid pdngen takes the rows between
# M8 straps for unrepaired channels (PDN-0179), although the rails reach M9.
# pdngen packs V8 cuts closer than the deck allows.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 0.6 -spacing 1.2 -pitch 3.6 -offset 1.0
add_pdn_stripe -grid mesh -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# The SRAMs' M4 supply pins run east-west across each macro and rise to the
# M9 straps by stacks as narrow as the rails'.
define_pdn_grid -name sram -macro -cells $sram_macros -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114}

pdngen
global_connect
