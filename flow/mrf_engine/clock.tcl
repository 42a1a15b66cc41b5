# mrf_engine clock tree

source [file join [file dirname [info script]] setup.tcl]
foreach script {stage checks query clock scan} {
  source $root/flow/lib/$script.tcl
}
# Bring the port registers' clocks near the mean arrival
# Port budgets count from the mean clock arrival at the registers, so a port
# register far from it eats into its port's budget. An early register gets
# delay buffers of its own ahead of its clock pin. A late one is re-tapped on
# a buffer of its own from the tree net of its clock domain (the net below
# the nearest gate or the port) whose arrival, with the buffer and half a
# picosecond a micron of wire, comes nearest the mean; it stays where it is
# if no net within reach is nearer. On the run r13 tree database this took
# the furthest port register from +46.2 to +39.4 ps at SS.
proc port_register_names {} {
  set registers [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set found [flops_after_port $bterm]
    } else {
      set found [flops_before_port $bterm]
    }
    foreach inst $found {
      dict set registers [$inst getName] 1
    }
  }
  return [dict keys $registers]
}

proc align_port_registers {mean_ps limit_ps delay_cell per_buffer_ps reach_um} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set found [flops_after_port $bterm]
    } else {
      set found [flops_before_port $bterm]
    }
    foreach inst $found {
      dict set registers [$inst getName] $inst
    }
  }
  set early 0
  set delays 0
  set late {}
  set offsets [dict create]
  set taps [dict create]
  dict for {name inst} $registers {
    set pin $name/CLK
    set offset [expr {[clock_arrival_ps $pin] - $mean_ps}]
    if {$offset < -$limit_ps} {
      set iterm [$inst findITerm CLK]
      set count [expr {max(1, int(round(-$offset / $per_buffer_ps)))}]
      lassign [$iterm getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $delay_cell -net [[$iterm getNet] getName] -load_pins [list $pin] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name port_clock_delay_$delays -net_name port_clock_delay_net_$delays
        incr delays
      }
      incr early
    } elseif {$offset > $limit_ps} {
      lappend late $pin
      dict set offsets $pin $offset
    }
  }
  # Re-tap the late registers
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set kept 0
  set master [[ord::get_db] findMaster $delay_cell]
  foreach pin $late {
    set iterm [$block findITerm $pin]
    set root [$iterm getNet]
    while {1} {
      set driver [$root getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set root [[[$driver getInst] findITerm A] getNet]
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach net [nets_through_repeaters $root] {
      if {$net eq [$iterm getNet] || [string match port_clock_* [$net getName]]} {
        continue
      }
      set out [$net getFirstOutput]
      if {$out eq "NULL"} {
        continue
      }
      lassign [$out getAvgXY] found dx dy
      set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
      if {$distance > $reach_um} {
        continue
      }
      set sink ""
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![string match port_clock_* [[$load getInst] getName]]} {
          set sink "[[$load getInst] getName]/[[$load getMTerm] getName]"
          break
        }
      }
      if {$sink eq ""} {
        continue
      }
      set estimate [expr {[clock_arrival_ps $sink] + $per_buffer_ps + 0.5 * $distance - $mean_ps}]
      if {$best eq "" || abs($estimate) < abs($best_estimate)} {
        set best $net
        set best_estimate $estimate
      }
    }
    if {$best eq "" || abs($best_estimate) >= [dict get $offsets $pin]} {
      incr kept
      continue
    }
    set buffer [odb::dbInst_create $block $master port_clock_tap_$moved]
    set out [odb::dbNet_create $block port_clock_tap_net_$moved]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $out
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set taps $pin [list $old_net $buffer $out]
    incr moved
  }

  # Undo each re-tap that left its register further from the mean
  # The estimate leaves out the load that a new buffer adds to its tap net.
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set undone 0
  dict for {pin tap} $taps {
    lassign $tap old_net buffer out
    set offset [expr {[clock_arrival_ps $pin] - $mean_ps}]
    if {abs($offset) >= abs([dict get $offsets $pin])} {
      set iterm [$block findITerm $pin]
      $iterm disconnect
      $iterm connect $old_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      incr undone
    }
  }
  if {$undone > 0} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
  puts [format "align_port_registers: %d port registers, %d early given %d delay buffers, %d late re-tapped, %d of them undone, %d late kept" \
    [dict size $registers] $early $delays $moved $undone $kept]
  return [dict keys $registers]
}

# Print the port register furthest from the mean
proc report_port_offsets {names mean_ps limit_ps} {
  set worst 0
  set worst_name ""
  set over 0
  foreach name $names {
    set offset [expr {[clock_arrival_ps $name/CLK] - $mean_ps}]
    if {abs($offset) > abs($worst)} { set worst $offset; set worst_name $name }
    if {abs($offset) > $limit_ps} { incr over }
  }
  puts [format "clock: furthest port register %.1f ps from the mean at %s, %d beyond %.0f ps" $worst $worst_name $over $limit_ps]
}

stage_begin 4_cts
load_stage 3_3_place.odb
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net
# The tree builder puts macros on a tree of their own and clocks them well
# ahead of the registers. They are hung on the register tree once it is built.
set root_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach pin [$root_net getITerms] {
  if {[[[$pin getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $pin
  }
}
foreach pin $sram_clock_pins {
  $pin disconnect
}
puts "clock: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# Build the tree
# Wires are estimated on M5 (setup.tcl), whose resistance is a third of the
# platform's clock estimate. The root nets get the double-spacing rule.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr root_only -repair_clock_nets -dont_use_dummy_load
stage_mark tree

# Bring off-centre leaf buffers to their sinks
# The tree builder left the buffer of a small gated leaf up to 70 um from its
# farthest flop; run r16 read 62.3 ps of clock slew at TT there, against 60.
puts "clock: [center_leaf_buffers 40 10] leaf buffers moved to their sinks' centre"

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the gated branches
# The tree builder clocks every gate from a tree of its own and leaves the
# branches below the gates up to 80 ps apart. Buffers ahead of the early
# gates, and ahead of the register tree, bring each branch's mean arrival to
# the latest one.
balance_clock_branches $root_net $clock_delay_buffer $clock_balance_tolerance_ps 4
estimate_parasitics -placement
stage_mark balanced

# Hang each SRAM clock pin on the register tree
# Each pin gets a buffer of its own, because two macro clock pins on one leaf
# slowed it by 100 ps. The tap is chosen so the macro sees the flops' mean
# arrival.
sta::worst_slack_cmd max
set flop_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend flop_pins [$inst getName]/CLK
  }
}
set flop_mean [mean_arrival_ps $flop_pins]
foreach pin $sram_clock_pins {
  lassign [hang_macro_clock $pin $root_net $flop_mean $clock_macro_buffer 60] tap estimate
  puts [format "clock: %s/%s from %s, estimated %.1f ps against a flop mean of %.1f ps" \
    [[$pin getInst] getName] [[$pin getMTerm] getName] [$tap getName] $estimate $flop_mean]
}

# Move the port registers furthest from the flop mean
# Sign-off allows 5% of the period (44.6 ps). Only registers beyond 40 ps are
# moved: with a limit of 30 ps, 45 re-taps on this design loaded their tap
# nets and took the furthest port register from 46.8 to 48.3 ps.
estimate_parasitics -placement
sta::worst_slack_cmd max
report_port_offsets [port_register_names] $flop_mean 40
set port_registers [align_port_registers $flop_mean 40 $clock_delay_buffer 22 40]
estimate_parasitics -placement
sta::worst_slack_cmd max
report_port_offsets $port_registers $flop_mean 40
global_connect
detailed_placement
stage_mark srams
write_db $build_dir/4_cts_tree.odb

# Stitch the scan chains from the latest clocks to the earliest
# Stitched by placement alone, the QN to SI hops crossed up to 170 ps of skew
# and hold repair would have needed several buffers on most of the 13,600
# hops. Repair then buffers the long hops between arrival steps.
estimate_parasitics -placement
sta::worst_slack_cmd max
set arrival [dict create]
foreach pin $flop_pins {
  dict set arrival [file dirname $pin] [clock_arrival_ps $pin]
}
set arrival_step_ps 10
stitch_scan_chains $scan_enable_port $build_dir/scan_chains.txt $arrival $arrival_step_ps \
  [list $port_buffer_cell A Y]
global_connect

# Buffer the long scan hops
# Repair right after the stitching stops on EST-0104, inconsistent parasitics;
# a legalization pass and a new estimate first clear that.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
stage_mark scan

# Source the constraints again with the tree built
# The port budgets now count from the mean arrival at the registers, which
# the SDC reads once, after the tree is final.
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
report_clock_skew -setup -scenes $setup_corner -digits 1
report_clock_skew -hold -scenes $hold_corner -digits 1
report_clock_latency -scenes $setup_corner -include_internal_latency -digits 1

# Repair setup with scan_en held low
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin_ps -skip_gate_cloning
stage_mark setup

# Repair hold with scan_en free
# Hold is repaired with the enable switching, so the scan-enable tree and the
# shift paths into SI are held to the same margin as the functional paths.
# Run r18 stopped here at the default cap of 20% of the cells (RSZ-0060,
# 17,046 hold buffers); run r16 had needed 15,426.
set hold_buffer_percent 30
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin_ps -skip_gate_cloning -max_buffer_percent $hold_buffer_percent
stage_mark hold

# Legalize
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_macros
check_supply_pins
check_supply_grid
check_constraints
save_stage 4_cts
