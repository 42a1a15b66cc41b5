# mrf_engine power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 straps and the M8/M9 mesh
# The rails reach the mesh through narrow M5 straps. Run r15 stacked them
# straight to M9, and its 1.6 um wide stacks at every rail blocked 30% of the
# M3 tracks and broke the M7 width and V8 rules. The M5 straps stand 5.4 um
# apart, since a rail (28 ohm/um) that ends at a macro is fed from one side
# only: at 10.8 um, r15's layout on this grid dropped 3.8% at two clock
# buffers 7 um from the nearest strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 1.2 -pitch 3.6 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the stacked cuts
# pdngen packs V6 and V8 cuts closer than the deck allows. The M8 straps stay
# under 0.64 um, since the M5 to M8 stacks leave pads of their width on M6.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# The SRAMs' M4 supply pins run east-west across each macro. M5 straps
# cross them and rise to the M8 straps.
define_pdn_grid -name sram -macro -cells $sram_macros -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.114 0.114}

pdngen
global_connect
