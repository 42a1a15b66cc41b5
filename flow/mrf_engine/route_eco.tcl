# mrf_engine register clones and hold buffers on the routed database

source [file join [file dirname [info script]] setup.tcl]
foreach script {stage checks query} {
  source $root/flow/lib/$script.tcl
}
source $root/scripts/clone_registers.tcl
set thread_count 14
stage_begin 5_4_route_eco
set ::clock_tree_built 1
load_stage 5_3_route_repair.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Find the datapath registers above the fanout limit
# The clock stage splits wide clock gates into copies on the same enable, so
# the register that drives an enable gains a sink for every copy. In run r20
# three valid bits ended with 33 to 36 sinks after routing.
file mkdir $build_dir/clone
clone_dump $build_dir/clone/routed.tsv $clone_fanout_limit $reset_port
set registers {}
set handle [open $build_dir/clone/routed.tsv]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "register" && [lindex $fields 3] eq "datapath"} {
    lappend registers [lindex $fields 1]
  }
}
close $handle
puts "route_eco: [llength $registers] datapath registers above $clone_fanout_limit sinks"

# Count the sinks behind one load pin, through repeaters
# Scan pins are no sinks, as in the clone stage's count. The second figure
# tells whether the scan chain passes behind the pin.
proc sinks_behind {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[clone_is_flop $inst] && $pin in {SI SE}} {
    return [list 0 [expr {$pin eq "SI"}]]
  }
  if {![clone_is_repeater $inst]} {
    return {1 0}
  }
  set count 0
  set scan 0
  set net [clone_output_net $inst]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lassign [sinks_behind $load] sinks chain
      incr count $sinks
      set scan [expr {$scan || $chain}]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      set scan 1
    } else {
      incr count
    }
  }
  return [list $count $scan]
}

# Nothing to change leaves the routed database as it is
# The clock stage clones the registers that drive split clock gates, so this
# stage normally finds none to clone; a detailed route of the unchanged block
# would only cost time and risk new markers. Each new cell goes into the list
# of ECO cells with the place it should go near, and each net whose pins
# change into the changed nets.
set eco_cells {}
set changed_nets [dict create]
set list_rows {}
set eco_open 0

# Read a list that the routed repair wrote for this stage
# Its first line is a comment and its second the header; returns the lines
# after them, and stops the stage on a missing file or another header.
proc read_eco_list {path header} {
  if {![file exists $path]} {
    stage_fail "no list $path from the routed repair"
  }
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {[lindex $lines 1] ne $header} {
    stage_fail "$path has no header line"
  }
  return [lrange $lines 2 end]
}

proc eco_open {} {
  if {!$::eco_open} {
    global_route -start_incremental -resistance_aware
    set ::eco_open 1
  }
}
file delete -force $build_dir/5_4_route_eco.violations $build_dir/5_4_route_drc.rpt

# Clone each register and move whole branches of its output to the clone
# A branch is a load pin of the register's own output net with every sink
# behind it, so only the two output nets and the clone's input nets change.
# The clone joins the scan chain right after its register.
foreach name $registers {
  eco_open
  set register [$block findInst $name]
  set output [[$register findITerm QN] getNet]
  set branches {}
  set successor ""
  set total 0
  set taken 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $register} {
      continue
    }
    lassign [sinks_behind $iterm] count scan
    incr total $count
    if {$scan} {
      if {$successor ne ""} {
        stage_fail "$name feeds two scan inputs"
      }
      set successor $iterm
      set taken $count
    } else {
      lappend branches [list $iterm $count]
    }
  }
  if {[llength [$output getBTerms]] > 0} {
    stage_fail "$name drives a port directly"
  }
  if {$successor eq ""} {
    stage_fail "$name has no scan successor on its output net"
  }

  # Move the largest branches that fit the clone
  # The branch to the next scan input goes with the clone.
  set moved {}
  set kept [expr {$total - $taken}]
  foreach branch [lsort -integer -decreasing -index 1 $branches] {
    lassign $branch iterm count
    if {$kept <= $clone_fanout_limit} {
      break
    }
    if {$taken + $count <= $clone_fanout_limit} {
      lappend moved $iterm
      incr taken $count
      incr kept -$count
    }
  }
  if {$kept > $clone_fanout_limit} {
    stage_fail "$name keeps $kept sinks after its branches are split"
  }

  # Name the clone after the register that the clone stage cloned
  regsub {_clone[0-9]+$} $name "" base
  set index 1
  while {[$block findInst "${base}_clone$index"] ne "NULL"} {
    incr index
  }
  set clone_name "${base}_clone$index"
  set clone [odb::dbInst_create $block [$register getMaster] $clone_name]
  set clone_net [odb::dbNet_create $block "${clone_name}_QN"]
  foreach pin {D CLK SE} {
    set net [[$register findITerm $pin] getNet]
    [$clone findITerm $pin] connect $net
    dict set changed_nets [$net getName] $net
  }
  [$clone findITerm QN] connect $clone_net
  [$clone findITerm SI] connect $output
  foreach iterm [concat $moved [list $successor]] {
    $iterm disconnect
    $iterm connect $clone_net
  }
  dict set changed_nets [$output getName] $output
  dict set changed_nets [$clone_net getName] $clone_net

  # Place the clone at its branches' first load
  lassign [[lindex [concat $moved [list $successor]] 0] getAvgXY] found x y
  lappend eco_cells [list $clone $x $y]
  lappend list_rows [join [list $name [[$register getMaster] getName] datapath \
    [format %.1f [get_property [sta::find_pin "$name/QN"] slack_max]] $total 2 $clone_name "$kept $taken"] ,]
  puts "route_eco: $name ($total sinks) keeps $kept, $clone_name takes $taken and its scan successor"
}

# Add hold buffers before the endpoints that the routed repair left
# The routed repair judged hold on the extracted layout, as sign-off does,
# and listed the endpoints that no threshold swap could lift over its target.
# Each gets a chain of RVT buffers, the cell that hold repair uses, in front
# of its pin: one buffer for every 10 ps short of the target (a BUFx2 gave
# 11 to 20 ps at FF on run r27's hold paths). An endpoint whose setup
# slack at SS would not keep 20 ps after 25 ps a buffer is left and reported.
set route_eco_hold_target_ps 2
set route_eco_hold_step_ps 10
set route_eco_setup_keep_ps 20
set route_eco_setup_cost_ps 25
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_list $build_dir/5_3_hold_eco.tsv
set hold_added 0
set hold_left 0
foreach line [read_eco_list $hold_list "pin\thold_ps\tsetup_ps"] {
  if {![regexp {^(\S+)\t(-?[0-9.]+)\t(-?[0-9.]+)$} $line -> pin_name hold setup]} {
    stage_fail "unparsed line in $hold_list: $line"
  }
  if {$hold >= $route_eco_hold_target_ps} {
    continue
  }
  set count [expr {int(ceil(($route_eco_hold_target_ps - $hold) / $route_eco_hold_step_ps))}]
  if {$setup - $count * $route_eco_setup_cost_ps < $route_eco_setup_keep_ps} {
    puts [format "route_eco: hold at %s is %.2f ps, left: setup slack %.1f ps cannot take %d buffers" $pin_name $hold $setup $count]
    incr hold_left
    continue
  }
  set load [sta::find_pin $pin_name]
  if {$load eq "NULL" || $load eq ""} {
    stage_fail "no pin $pin_name"
  }
  set iterm [sta::sta_to_db_pin $load]
  eco_open
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set step 0} {$step < $count} {incr step} {
    set net [$iterm getNet]
    dict set changed_nets [$net getName] $net
    # insert_buffer appends a number to the names it is given
    set made [insert_buffer -buffer_cell $hold_buffer_cell -load_pins $load -location $location \
      -buffer_name hold_eco -net_name hold_eco_net]
    if {$made eq "" || $made eq "NULL"} {
      stage_fail "insert_buffer made no buffer before $pin_name"
    }
    set buffer [sta::sta_to_db_inst $made]
    set new_net [[$buffer findITerm Y] getNet]
    dict set changed_nets [$new_net getName] $new_net
    set net [[$buffer findITerm A] getNet]
    dict set changed_nets [$net getName] $net
    lappend eco_cells [list $buffer $x $y]
    set iterm [$buffer findITerm A]
    set load [sta::find_pin [$buffer getName]/A]
    incr hold_added
  }
  puts [format "route_eco: hold at %s is %.2f ps, %d buffers added, the last %s" $pin_name $hold $count [$buffer getName]]
}
puts "route_eco: $hold_added hold buffers added, $hold_left endpoints left under $route_eco_hold_target_ps ps"

# Give the far loads of each net over the slew limit a buffer of their own
# A net whose far loads are over the limit while its driver is already swapped
# is too long for its driver: run r27's scan-enable net of 57 loads reached
# clock gates 50 to 71 um from its BUFx6f. The loads at least 0.8 times as
# far from the driver as the nearest pin over the limit move to a new SLVT
# buffer beside the driver, so the old net keeps its near loads on short wire
# and the long wire has a driver of its own with a fifth of the pins. A net
# whose moved loads would not keep 20 ps of setup slack after 15 ps more is
# left and reported.
set slew_buffer_cell BUFx6f_ASAP7_75t_SL
set route_eco_far_share 0.8
set route_eco_slew_cost_ps 15
set slew_list $build_dir/5_3_slew_eco.tsv
set slew_loads [dict create]
foreach line [read_eco_list $slew_list "net\tpin\tslew_ps\tlimit_ps\tsetup_ps\tover"] {
  if {![regexp {^(\S+)\t(\S+)\t(-?[0-9.]+)\t(-?[0-9.]*)\t(-?[0-9.]+)\t([01])$} $line -> net_name pin_name slew limit setup flag]} {
    stage_fail "unparsed line in $slew_list: $line"
  }
  dict lappend slew_loads $net_name [list $pin_name $setup $flag]
}
set slew_added 0
set slew_left 0
dict for {net_name loads} $slew_loads {
  set sta_net [sta::find_net $net_name]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    stage_fail "no net $net_name"
  }
  set net [sta::sta_to_db_net $sta_net]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    puts "route_eco: $net_name over the slew limit has no cell driver, left"
    incr slew_left
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  set iterms [dict create]
  set nearest ""
  foreach load $loads {
    lassign $load pin_name setup flag
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      stage_fail "no pin $pin_name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    dict set iterms $pin_name [list $distance $setup]
    if {$flag && ($nearest eq "" || $distance < $nearest)} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} {
    # Only the driver's own output is over the limit: move the far half
    set distances [lsort -real [lmap {name entry} $iterms {lindex $entry 0}]]
    set nearest [lindex $distances [expr {[llength $distances] / 2}]]
  }
  set far {}
  set worst_setup 1e6
  dict for {pin_name entry} $iterms {
    lassign $entry distance setup
    if {$distance >= $route_eco_far_share * $nearest} {
      lappend far $pin_name
      set worst_setup [expr {min($worst_setup, $setup)}]
    }
  }

  # Take only the loads over the limit when most of the net is far
  # On run r33 the nearest pin over the limit on net12603 was 9.9 um from its
  # BUFx10, so the rule moved 93 of 95 loads behind the weaker BUFx6f, and the
  # worst scan-enable slew went from 327 ps to 497 ps at sign-off.
  if {2 * [llength $far] > [dict size $iterms]} {
    puts "route_eco: $net_name has [llength $far] of [dict size $iterms] loads far, only its loads over the limit move"
    set far {}
    set worst_setup 1e6
    foreach load $loads {
      lassign $load pin_name setup flag
      if {$flag} {
        lappend far $pin_name
        set worst_setup [expr {min($worst_setup, $setup)}]
      }
    }
  }
  if {[llength $far] in [list 0 [dict size $iterms]] || $worst_setup - $route_eco_slew_cost_ps < $route_eco_setup_keep_ps} {
    puts [format "route_eco: %s over the slew limit left: %d of %d loads far, worst setup slack %.1f ps" \
      $net_name [llength $far] [dict size $iterms] $worst_setup]
    incr slew_left
    continue
  }
  eco_open
  dict set changed_nets [$net getName] $net
  set made [insert_buffer -buffer_cell $slew_buffer_cell -load_pins [lmap name $far {sta::find_pin $name}] \
    -location [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]] \
    -buffer_name slew_eco -net_name slew_eco_net]
  if {$made eq "" || $made eq "NULL"} {
    stage_fail "insert_buffer made no buffer on $net_name"
  }
  set buffer [sta::sta_to_db_inst $made]
  set buffer_name [$buffer getName]
  set new_net [[$buffer findITerm Y] getNet]
  dict set changed_nets [$new_net getName] $new_net
  lappend eco_cells [list $buffer $x0 $y0]
  incr slew_added
  puts [format "route_eco: %s keeps %d loads, %s takes the %d loads from %.1f um" $net_name \
    [expr {[dict size $iterms] - [llength $far]}] $buffer_name [llength $far] \
    [expr {$route_eco_far_share * $nearest / $dbu}]]
}
puts "route_eco: $slew_added nets over the slew limit split, $slew_left left"

if {[llength $eco_cells] > 0} {

  # Put each clone in the filler run nearest its branches
  # Only fillers and decaps give way, so no placed cell or wire moves. The
  # rest of a run is filled again. The clone keeps two sites from the cells on
  # either side: set flush against a flop, it left a D pin of the first try
  # without an access point (DRT-1231).
  proc is_filler {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
  }

  proc filler_runs {} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[is_filler $inst]} {
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x [$inst getMaster] $inst]
      }
    }
    set runs {}
    dict for {y cells} $rows {
      set run {}
      set end ""
      foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x master inst
        if {$end ne "" && $x != $end} {
          lappend runs $run
          set run {}
        }
        lappend run $inst
        set end [expr {$x + [$master getWidth]}]
      }
      lappend runs $run
    }
    return $runs
  }

  set runs [filler_runs]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set gap [expr {2 * $site_width}]
  foreach entry $eco_cells {
    lassign $entry clone x y
    set width [expr {[[$clone getMaster] getWidth] + 2 * $gap}]
    set best ""
    foreach run $runs {
      if {[llength $run] == 0} {
        continue
      }
      lassign [[lindex $run 0] getLocation] run_x run_y
      set last [lindex $run end]
      set run_end [expr {[lindex [$last getLocation] 0] + [[$last getMaster] getWidth]}]
      if {$run_end - $run_x < $width} {
        continue
      }
      set distance [expr {abs($run_x - $x) + abs($run_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $run
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      stage_fail "no filler run is wide enough for [$clone getName]"
    }
    lassign [[lindex $best 0] getLocation] run_x run_y
    set orient [[lindex $best 0] getOrient]
    set taken 0
    foreach filler $best {
      if {$taken >= $width} {
        break
      }
      incr taken [[$filler getMaster] getWidth]
      odb::dbInst_destroy $filler
    }
    $clone setOrient $orient
    $clone setLocation [expr {$run_x + $gap}] $run_y
    $clone setPlacementStatus PLACED
    set runs [lsearch -all -inline -not -exact $runs $best]
    puts [format "route_eco: %s placed %.1f um from its loads" [$clone getName] [expr {double($best_distance) / $dbu}]]
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # Leave the changed nets without wires for the route fix stage
  # A detailed route of the whole block took more than 17 minutes for three
  # clones in run r20, and stopped once on a pin the ECO had not touched
  # (DRT-1231). The route fix stage routes these nets in a scratch session
  # with every other net held as it is, as it does for the nets on the
  # router's markers.
  foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -resistance_aware -congestion_report_file $build_dir/5_4_congestion.rpt
}
set handle [open $build_dir/5_4_eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $handle $name
}
close $handle
puts "route_eco: [dict size $changed_nets] nets left for the route fix stage, listed in 5_4_eco_nets.txt"

# List the new clones
set handle [open $build_dir/clones_routed.csv w]
puts $handle "register,master,kind,slack_ps,inputs,copies,clones,inputs_per_copy"
foreach row $list_rows {
  puts $handle $row
}
close $handle

# Write the chain list from the netlist
# A chain runs from its scan_in port through repeaters to an SI pin, and from
# each QN through repeaters to the next SI pin or to its scan_out port.
proc scan_next {net} {
  foreach hop [nets_through_repeaters $net] {
    foreach iterm [$hop getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [clone_is_flop [$iterm getInst]]} {
        return [$iterm getInst]
      }
    }
    foreach bterm [$hop getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return "port"
      }
    }
  }
  return ""
}

set handle [open $build_dir/scan_chains.txt w]
puts $handle "# chain position instance"
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  while {1} {
    set next [scan_next $net]
    if {$next eq "port"} {
      break
    }
    if {$next eq ""} {
      stage_fail "chain $chain ends after position $position without reaching scan_out"
    }
    puts $handle "$chain $position [$next getName]"
    incr position
    set net [[$next findITerm QN] getNet]
  }
  incr stitched $position
}
close $handle
set flops [llength [instances_of_master SDF*]]
if {$stitched != $flops} {
  stage_fail "the chains hold $stitched of $flops scan flops"
}
puts "route_eco: $stitched flops in 16 chains written to scan_chains.txt"

# Check that no datapath register is left above the limit
set remaining [clone_datapath_above $build_dir/clone/routed_after.tsv $clone_fanout_limit $reset_port]
if {$remaining > 0} {
  stage_fail "$remaining datapath registers still above $clone_fanout_limit sinks"
}
write_db $build_dir/5_4_route_eco.odb
