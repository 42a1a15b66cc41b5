# mrf_engine threshold swaps on the routed database

source [file join [file dirname [info script]] setup.tcl]
foreach script {stage checks query clock} {
  source $root/flow/lib/$script.tcl
}
source $root/scripts/routed_timing.tcl
source $root/scripts/path_delay.tcl
source [file join [file dirname [info script]] route_clock.tcl]
stage_begin 5_3_route_repair
set ::clock_tree_built 1

# Read the extracted parasitics, then the SDC
# The flow's extraction gave the same worst setup slack as sign-off on run
# r15 (-20.4 ps), and the same hold path slack as sign-off's parasitics on
# run r27, so repair works on the figures that sign-off will judge.
load_routed_db 5_2_route_detail.odb
read_routed_timing $build_dir/5_3_route_repair_in.spef
set block [ord::get_db_block]
set_case_analysis 0 [get_ports $scan_enable_port]
report_worst_slack -max -digits 1
stage_mark extracted

# Note each cell's size, place and master
set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getWidth] [$master getHeight] [$inst getLocation] [$master getName]]
}

# Swap thresholds on the failing paths
# Only cells of the same footprint are swapped, so no wire moves. Run r16
# showed why: a detailed route after buffering and resizing here rerouted
# every net from its guide over the old wires and ended its first pass with
# 2.8 million markers.
# The global router is opened first, because a swap calls it back to mark
# the nets dirty and it crashes when it holds no routes (run r16).
set route_repair_setup_margin_ps 5
global_route -start_incremental

# Slow the early branches of the clock tree
# The routed tree spreads the flops' clock arrivals wider than the clock
# stage's estimate did. Tree cells whose flops all arrive early move to a
# slower threshold flavour, about a fifth of their delay a step, towards the
# plan's 30 ps of skew. The scan enable is left free, so that the hold margin
# kept at the flops covers the shift paths into their scan inputs too. The
# parasitics are read again after each round's swaps, because a swap drops
# the estimated parasitics of its cell's nets (seen on the clock stage's
# database) and the next round times the tree again.
set route_repair_skew_goal_ps 30
set spef_again {foreach corner $::corners {read_spef -corner $corner $::build_dir/5_3_route_repair_in.spef}}
unset_case_analysis [get_ports $scan_enable_port]
set route_repair_clock_swaps [slow_early_clock_cells $route_repair_skew_goal_ps 2 10 5 {SL 0.18 L 0.25} 6 $spef_again]
set_case_analysis 0 [get_ports $scan_enable_port]
puts "route_repair: $route_repair_clock_swaps clock tree cells moved to a slower flavour"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -setup_margin $route_repair_setup_margin_ps -sequence vt_swap
report_worst_slack -max -digits 1

# Slow the cells on failing hold paths
# The RVT twin of an LVT or SLVT cell has its footprint and is slower at FF.
# A cell on a path under the hold target moves when the setup slack through
# it keeps a margin. Each round reads the pins of every path first, since a
# slack query or a swap frees the paths found.
set route_repair_hold_target_ps 2
set route_repair_setup_keep_ps 20
for {set round 1} {$round <= 3} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -scenes $hold_corner \
      -slack_max $route_repair_hold_target_ps -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      lappend pins [get_property $point pin]
    }
  }
  set moves [dict create]
  foreach pin $pins {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [get_property $inst ref_name] -> stem]} {
      continue
    }
    set twin [get_lib_cells -quiet */${stem}R]
    if {[llength $twin] == 0 || [get_property $pin slack_max] < $route_repair_setup_keep_ps} {
      continue
    }
    dict set moves [get_full_name $inst] [list $inst [lindex $twin 0]]
  }
  dict for {name move} $moves {
    replace_cell {*}$move
  }
  puts "route_repair: hold round $round moved [dict size $moves] cells to RVT"
  if {[dict size $moves] == 0} {
    break
  }
}

# Speed up the drivers of nets over the slew limit
# Timing repair after the last slew repair and the detailed route's longer
# wires left 61 pins over the limit at SS on run r16. The SLVT twin of an
# LVT or RVT driver has its footprint and a faster edge; a driver moves when
# the hold slack through it keeps a margin.
set route_repair_hold_keep_ps 10
set slew_report $build_dir/5_3_route_repair_slew.rpt

# Write the pins over the slew limit to report and read them back
# Returns a dict of each pin's name to its slew and limit, in ps, and stops
# the stage on a violation line that it cannot read.
proc slew_violators {report digits} {
  report_check_types -max_slew -violators -digits $digits > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set over [dict create]
  foreach line $lines {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> name limit slew]} {
      dict set over $name [list $slew $limit]
    }
  }
  if {[dict size $over] != [llength [lsearch -all $lines "*VIOLATED*"]]} {
    stage_fail "unparsed lines in $report"
  }
  return $over
}

for {set round 1} {$round <= 3} {incr round} {
  set over [slew_violators $slew_report 1]
  set moves [dict create]
  foreach name [dict keys $over] {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [get_property $inst ref_name] -> stem]} {
        continue
      }
      set twin [get_lib_cells -quiet */${stem}SL]
      if {[llength $twin] == 0 || [get_property $driver slack_min] < $route_repair_hold_keep_ps} {
        continue
      }
      dict set moves [get_full_name $inst] [list $inst [lindex $twin 0]]
    }
  }
  dict for {name move} $moves {
    replace_cell {*}$move
  }
  puts "route_repair: slew round $round, [dict size $over] pins over the limit, [dict size $moves] drivers moved to SLVT"
  if {[dict size $moves] == 0} {
    break
  }
}

# Shorten the longest flop-to-flop paths
# No judged stage may be slower than the shortest judged stage plus a fifth
# of the period. The stage report runs on the routed database and its
# extracted parasitics, as on the final database, and the path target is that
# bound less a margin for the later stages. Each round takes the paths from a
# flop whose data delay, the arrival less the launch clock's, exceeds the
# target, and swaps their slowest LVT and RVT cells, the launching flop
# included, to SLVT twins until the expected gain covers the excess. A cell
# moves only when the hold slack through it keeps a margin. The points of
# every path are read first, since a slack query frees the paths found.
set route_repair_stage_margin_ps 2
set stage_out $build_dir/5_3_stage
file delete -force $stage_out
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
if {[catch {exec $python $root/scripts/stage_balance.py --db $build_dir/5_2_route_detail.odb \
    --spef $build_dir/5_3_route_repair_in.spef --out $stage_out --threads 4 >& $build_dir/5_3_stage.log}]} {
  puts "route_repair: the stage report on the routed database fails the rule or did not run, log $build_dir/5_3_stage.log"
}
if {![file exists $stage_out/stage_report.tsv]} {
  stage_fail "the stage report wrote no table, log $build_dir/5_3_stage.log"
}
set handle [open $stage_out/stage_report.tsv]
set columns [split [gets $handle] "\t"]
set shortest ""
while {[gets $handle line] >= 0} {
  set row [dict create]
  foreach column $columns value [split $line "\t"] {
    dict set row $column $value
  }
  if {[dict get $row exempt] ne "-"} {
    continue
  }
  set delay [dict get $row judged_delay_ps]
  if {![string is double -strict $delay]} {
    stage_fail "judged stage [dict get $row stage] has no judged delay in $stage_out/stage_report.tsv"
  }
  if {$shortest eq "" || $delay < [lindex $shortest 1]} {
    set shortest [list [dict get $row stage] $delay]
  }
}
close $handle
if {$shortest eq ""} {
  stage_fail "no judged stage in $stage_out/stage_report.tsv"
}
set stage_bound [expr {[lindex $shortest 1] + 0.2 * $clock_period_ps}]
set route_repair_path_target_ps [expr {$stage_bound - $route_repair_stage_margin_ps}]
puts [format "route_repair: shortest judged stage %s at %.1f ps, so no judged stage over %.1f ps; path target %.1f ps" \
  [lindex $shortest 0] [lindex $shortest 1] $stage_bound $route_repair_path_target_ps]

# Expect a small share of a cell's delay back from its SLVT twin
# Set low, a round swaps more cells than it may need, so fewer rounds of path
# search are spent.
set route_repair_gain {R 0.2 L 0.08}
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend flops $cell
  }
}
for {set round 1} {$round <= 10} {incr round} {
  set long_paths {}
  set worst 0
  foreach path_end [find_timing_paths -from $flops -path_delay max -scenes $setup_corner \
      -group_path_count [expr {2 * [llength $flops]}] -endpoint_path_count 1 -slack_max 150] {
    set delay [data_delay_ps $path_end]
    set worst [expr {max($worst, $delay)}]
    if {$delay <= $route_repair_path_target_ps} {
      continue
    }
    set stages {}
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        lappend stages [list $pin [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    lappend long_paths [list [expr {$delay - $route_repair_path_target_ps}] $stages]
  }

  set moves [dict create]
  foreach long_path $long_paths {
    lassign $long_path excess stages
    set cells {}
    foreach stage $stages {
      lassign $stage pin cell_delay
      set inst [get_cells -of_objects $pin]
      if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [get_property $inst ref_name] -> stem flavor]} {
        lappend cells [list $inst $pin $stem [expr {$cell_delay * [dict get $route_repair_gain $flavor]}]]
      }
    }
    foreach entry [lsort -real -decreasing -index 3 $cells] {
      if {$excess <= 0} {
        break
      }
      lassign $entry inst pin stem gain
      set name [get_full_name $inst]
      if {![dict exists $moves $name]} {
        set twin [get_lib_cells -quiet */${stem}SL]
        if {[llength $twin] == 0 || [get_property $pin slack_min] < $route_repair_hold_keep_ps} {
          continue
        }
        dict set moves $name [list $inst [lindex $twin 0]]
      }
      set excess [expr {$excess - $gain}]
    }
  }
  dict for {name move} $moves {
    replace_cell {*}$move
  }
  puts [format "route_repair: path round %d, %d paths over %.1f ps (longest %.1f ps), %d cells moved to SLVT" \
    $round [llength $long_paths] $route_repair_path_target_ps $worst [dict size $moves]]
  if {[dict size $moves] == 0} {
    break
  }
}

# Report the slack by path search
# After replace_cell, report_worst_slack read -900.1 ps and report_tns -6262.4 ps
# on run r22 where every path query read +5.1 ps and no path failed, so its
# incremental tally is not used after the swaps.
report_checks -path_delay max -format slack_only -digits 1
report_checks -path_delay min -format slack_only -digits 1

# List the hold misses that no swap could mend
# A path whose cells have no slower twin, such as an input port's chain of
# RVT hold buffers, is left for the routed ECO stage, which adds a buffer
# before its endpoint. Each endpoint under the hold target at FF, with the
# scan enable free so that shift paths count too, is written with its hold
# slack and its setup slack with the enable held low, in ps.
unset_case_analysis [get_ports $scan_enable_port]
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -scenes $hold_corner \
    -slack_max $route_repair_hold_target_ps -group_path_count 1000 -endpoint_path_count 1] {
  lappend hold_ends [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
set_case_analysis 0 [get_ports $scan_enable_port]
set handle [open $build_dir/5_3_hold_eco.tsv w]
puts $handle "# hold misses left after the routed repair, for the routed ECO stage"
puts $handle "pin\thold_ps\tsetup_ps"
foreach end $hold_ends {
  lassign $end pin hold
  set setup [get_property [sta::find_pin $pin] slack_max]
  puts $handle [format "%s\t%.2f\t%.2f" $pin $hold [expr {min($setup, 1e6)}]]
}
close $handle
puts "route_repair: [llength $hold_ends] endpoints under the hold target of $route_repair_hold_target_ps ps left for the routed ECO stage"

# List the slew misses that no swap could mend
# A driver that is SLVT already, or whose hold slack is too small to swap,
# leaves its far loads over the limit (four scan-enable pins of split clock
# gates on run r27, at 322 to 325 ps against 320, on a net of 57 loads that
# spans 65 um). The routed ECO stage gives the far loads of such a net a
# buffer of their own. Every load of each such net is written with its slew,
# the limit where it is over, and its setup slack with the enable held low.
set over [slew_violators $slew_report 2]
set handle [open $build_dir/5_3_slew_eco.tsv w]
puts $handle "# loads of the nets with pins over the slew limit after the routed repair, for the routed ECO stage"
puts $handle "net\tpin\tslew_ps\tlimit_ps\tsetup_ps\tover"
set slew_nets [dict create]
foreach name [dict keys $over] {
  set net [get_nets -of_objects [sta::find_pin $name]]
  dict set slew_nets [get_full_name $net] $net
}
dict for {net_name net} $slew_nets {
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    set limit ""
    set flag 0
    if {[dict exists $over $name]} {
      lassign [dict get $over $name] slew limit
      set flag 1
    }
    puts $handle [format "%s\t%s\t%s\t%s\t%.2f\t%d" $net_name $name $slew $limit \
      [expr {min([get_property $pin slack_max], 1e6)}] $flag]
  }
}
close $handle
puts "route_repair: [dict size $over] pins over the slew limit left for the routed ECO stage"
stage_mark repaired

# Check that every cell kept its size and place
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![dict exists $before $name]
      || [lrange [dict get $before $name] 0 2] ne [list [$master getWidth] [$master getHeight] [$inst getLocation]]} {
    incr moved
  }
}
if {$moved > 0 || [dict size $before] != [llength [$block getInsts]]} {
  stage_fail "$moved cells were added, moved or changed size"
}
puts "route_repair: every cell kept its footprint and place"

# Apply the swaps to an untouched copy of the routed database
# The global router drops the wires of every net on a swapped cell (311 nets
# in run r16), so the swaps go into a database that no tool has open.
set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lindex [dict get $before [$inst getName]] 3] ne $master} {
    lappend swaps [$inst getName] $master
  }
}
set routed [odb::dbDatabase_create]
odb::read_db $routed $build_dir/5_2_route_detail.odb
set routed_block [[$routed getChip] getBlock]
proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && ![$net isSpecial]} {
      incr count
    }
  }
  return $count
}
set unrouted [unrouted_nets $routed_block]
foreach {name master} $swaps {
  [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
if {[unrouted_nets $routed_block] != $unrouted} {
  stage_fail "the swaps left [expr {[unrouted_nets $routed_block] - $unrouted}] more nets without wires"
}
puts "route_repair: [expr {[llength $swaps] / 2}] threshold swaps, every wire kept"
odb::write_db $routed $build_dir/5_3_route_repair.odb
