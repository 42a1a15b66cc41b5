# mrf_engine functional mode
set_cmd_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 891 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Scan enable held low
# Functional mode never shifts, so the scan inputs of every flop and the test
# pins of the clock gates are out of use.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros, typical view only
# Their Liberty has no slow or fast corner, so they take twice the margin.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Stub stream and candidate link, west
set_input_delay {*}$outside -max 400 [get_ports {stub_* cand_*}]
set_input_delay {*}$outside -min 0 [get_ports {stub_* cand_*}]

# Pass-through bus, north to south
set_input_delay {*}$outside -max 356 [get_ports pt_in*]
set_input_delay {*}$outside -min 0 [get_ports pt_in*]
set_output_delay {*}$outside -max 400 [get_ports pt_out*]
set_output_delay {*}$outside -min 0 [get_ports pt_out*]

# Refined candidates, east
set_output_delay {*}$outside -max 445 [get_ports rc_*]
set_output_delay {*}$outside -min 0 [get_ports rc_*]

# Reset, scan and monitors
set_input_delay {*}$outside -max 400 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 445 [get_ports {mon_* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {mon_* scan_out*}]
