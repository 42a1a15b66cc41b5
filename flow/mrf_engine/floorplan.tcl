# mrf_engine floorplan

source [file join [file dirname [info script]] setup.tcl]
foreach script {stage checks query pins scan} {
  source $root/flow/lib/$script.tcl
}
stage_begin 2_floorplan

read_physical_views
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $design
setup_timing
stage_mark loaded

# Report the synthesized netlist
# Its timing is ideal: no wires, and ABC's own buffers still in place.
stage_report 1_synth

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Drop the synthesis buffers
# ABC buffers for an estimated load; placement-aware repair replaces them.
remove_buffers

# Size the core
# The outline was fixed at RTL freeze. It held the synthesized standard cells,
# counted with their scan flops, and the macros at the starting utilization,
# in a rectangle 1.5 times as wide as it is tall, with a margin of four rows
# (1.08 um) round the core. The area of the current netlist is reported
# against it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $die_size die_width die_height
set margin 1.08
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "floorplan: cells %.0f um2 with scan flops, macros %.0f um2, core %.0f um2 at %.3f" \
  $cell_area $macro_area [expr {$core_width * $core_height}] \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] -site $site
source $tracks_tcl
set_routing_layers -signal [join $signal_layers -]

# Place a macro on the manufacturing grid, with its M4 pins on tracks
# Every macro has its signal pins on M4 at a 48 nm pitch from its origin,
# so an origin on the M4 track pitch puts them all on tracks.
proc place_sram {inst x y orientation} {
  set pitch 0.048
  set x [expr {0.054 * round($x / 0.054)}]
  set y [expr {$pitch * round($y / $pitch)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Core edges
set left $margin
set bottom $margin
set right [expr {$margin + $core_width}]
set top [expr {$margin + $core_height}]

# Place the stub-bank wall
# Two back-to-back columns of three banks: even layers west in R0, pins to the
# writer; odd layers east in MY, pins to the scoring lanes.
set banks [sort_by_index [instances_of_master fakeregfile_128x64]]
if {[llength $banks] != 6} {
  stage_fail "expected 6 stub banks, found [llength $banks]"
}
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set wall_gap 1.08
set wall_x [expr {$left + 0.18 * $core_width}]
set wall_y [expr {$bottom + ($core_height - 3 * $bank_height) / 2}]
set wall_y [expr {0.048 * round($wall_y / 0.048)}]
set layer 0
foreach bank $banks {
  set y [expr {$wall_y + ($layer / 2) * $bank_height}]
  if {$layer % 2 == 0} {
    lassign [place_sram $bank $wall_x $y R0] west_x
  } else {
    lassign [place_sram $bank [expr {$wall_x + $bank_width + $wall_gap}] $y MY] east_x
  }
  incr layer
}
set wall_south $wall_y
set wall_east [expr {$east_x + $bank_width}]
set wall_north [expr {$wall_south + 3 * $bank_height}]

# Block the gap between the bank columns
# No cell fits there, and the pins on both sides face away from it.
create_blockage -region [list [expr {$west_x + $bank_width}] $wall_south $east_x $wall_north]

# Place the coefficient column
# Table 1 sits above table 0, both MY with pins east toward the refit bands.
# A gap of four rows parts them: abutted (runs r15 and r16), the wire from
# table 1's lowest pin (read_word[0], 48 nm above its edge) ran along table
# 0's M4 obstruction and left one M4 spacing marker after eight router passes.
# The halos keep the gap free of cells.
set table_gap 1.08
set tables [sort_by_index [instances_of_master fakeram7_64x256]]
if {[llength $tables] != 2} {
  stage_fail "expected 2 coefficient tables, found [llength $tables]"
}
lassign [macro_size [lindex $tables 0]] table_width table_height
set column_width [expr {$table_width + 2 * $macro_halo}]
set column_x [expr {$left + 0.41 * $core_width}]
set column_east [expr {$column_x + $column_width}]
set table_x [expr {$column_x + ($column_width - $table_width) / 2}]
set table_y [expr {$bottom + $core_height / 2 - $table_height - $table_gap / 2}]
lassign [place_sram [lindex $tables 0] $table_x $table_y MY] table_x column_south
lassign [place_sram [lindex $tables 1] $table_x [expr {$column_south + $table_height + $table_gap}] MY] - upper_y
set column_north [expr {$upper_y + $table_height}]

# Place the field table on the north edge
# It sits between the wall and the coefficient column, MY with pins east
# toward the extrapolation.
set field_table [instances_of_master fakeram7_128x64]
if {[llength $field_table] != 1} {
  stage_fail "expected 1 field table, found [llength $field_table]"
}
set field_table [lindex $field_table 0]
lassign [macro_size $field_table] field_width field_height
set field_x [expr {($wall_east + $column_x - $field_width) / 2}]
set field_y [expr {0.048 * floor(($top - $field_height) / 0.048)}]
place_sram $field_table $field_x $field_y MY

# Cut rows around the macros and insert taps
# The halo makes the coefficient column exactly 37 um wide. A tap every 25 um
# in alternate rows, and one at each end of every row, keep each cell within
# 30 um of a tap, even in short rows beside a macro.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap in scan flops
swap_scan_flops $scan_enable_port
stage_mark "macros, taps and scan flops"

# Guide a group of instances into a region
proc guide_instances {name insts x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  foreach inst $insts {
    $region addInst $inst
  }
  puts [format "floorplan: region %s holds %d instances in %.1f %.1f %.1f %.1f" $name [llength $insts] $x0 $y0 $x1 $y1]
}

# Guide the pass-through stages
# Stage 1 sits in the channel north of the coefficient column and stage 2 in
# the channel south of it, under their pins.
set stage1 {}
foreach bterm [ports_matching pt_in*] {
  lappend stage1 {*}[flops_after_port $bterm]
}
set stage2 {}
foreach bterm [ports_matching pt_out*] {
  lappend stage2 {*}[flops_before_port $bterm]
}
set passthru_west [expr {$column_x - 5.0}]
set passthru_east [expr {$column_east + 8.0}]
guide_instances passthru_north $stage1 $passthru_west [expr {$column_north + $macro_halo}] $passthru_east $top
guide_instances passthru_south $stage2 $passthru_west $bottom $passthru_east [expr {$column_south - $macro_halo}]

# Guide the refit passes into bands
# Pass 1 lies south beside table 0, pass 2 north beside table 1, and pass 3
# between them where both tables' pins reach.
set band_order {}
foreach pass {1 3 4 2} {
  if {$pass <= $n_passes} {
    lappend band_order $pass
  }
}
set band_height [expr {$core_height / [llength $band_order]}]
set band 0
foreach pass $band_order {
  set members [instances_named "*refit${pass}.*"]
  if {[llength $members] == 0} {
    stage_fail "no instances found for refit pass $pass"
  }
  guide_instances refit_pass$pass $members [expr {$column_east + $macro_halo}] \
    [expr {$bottom + $band * $band_height}] $right [expr {$bottom + ($band + 1) * $band_height}]
  incr band
}

# Place the pins
# The pass-through bus crosses over the coefficient column, bit i of pt_in
# straight above bit i of pt_out. The clock enters at the middle of the west
# edge, the candidate link north of it and the stub stream south of it.
place_pin_row [ports_matching pt_in*] north $passthru_west $passthru_east $pin_layers_vertical
place_pin_row [ports_matching pt_out*] south $passthru_west $passthru_east $pin_layers_vertical
set middle [expr {$die_height / 2}]
place_pin_row [ports_matching clk] west [expr {$middle - 0.2}] [expr {$middle + 0.2}] M4
place_pin_row [concat [ports_matching rst_n] [ports_matching scan_en] [ports_matching scan_in*] \
  [ports_matching mon_*]] west [expr {$middle - 6}] [expr {$middle - 0.5}] $pin_layers_horizontal
place_pin_row [ports_matching cand_*] west [expr {$middle + 0.5}] [expr {$top - 4}] $pin_layers_horizontal
place_pin_row [concat [ports_matching stub_valid*] [ports_matching stub_sof*] [ports_matching stub_event*] \
  [ports_matching stub_data*]] west [expr {$bottom + 4}] [expr {$middle - 6.5}] $pin_layers_horizontal
place_pin_row [concat [ports_matching rc_*] [ports_matching scan_out*]] east \
  [expr {$bottom + 0.25 * $core_height}] [expr {$bottom + 0.75 * $core_height}] $pin_layers_horizontal

# Power grid
source $root/flow/mrf_engine/power.tcl
stage_mark "power grid"

# Check the macros and the grid
# Port buffers come after this check, because they sit off the rows until
# global placement.
check_macros
check_supply_grid

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# Give each tie load a tie cell of its own
# Synthesis maps every constant to one cell a polarity. In run r15 the shared
# TIELO net reached 146 D pins and the scan outputs, with a 0.92 ns slew.
foreach {cell port} [concat $tie_low $tie_high] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}
global_connect

# Check supplies and constraints
check_supply_pins
check_constraints
stage_mark checked

save_stage 2_floorplan
