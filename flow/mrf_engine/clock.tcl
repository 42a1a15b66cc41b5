# mrf_engine clock tree

source [file join [file dirname [info script]] setup.tcl]
foreach script {stage checks query clock scan} {
  source $root/flow/lib/$script.tcl
}
source $root/scripts/clone_registers.tcl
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

# Names of the buffers between the clock gates and their sinks
proc buffers_below_gates {} {
  set names {}
  foreach gate [instances_of_master ICG*] {
    foreach net [nets_through_repeaters [[$gate findITerm GCLK] getNet]] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
          lappend names [[$iterm getInst] getName]
        }
      }
    }
  }
  return $names
}

# Hang every sink below each clock gate on the gate's output
# The buffers between each gate and its sinks are removed by the resizer,
# which joins their nets across the module boundaries: the same nets
# destroyed in the database left the hierarchy's pins dangling, and the
# stage's repair_design then stopped with a segmentation fault (run r27,
# first tries). Returns the number of buffers removed; a buffer left below a
# gate stops the stage.
proc collapse_gated_branches {} {
  set names [buffers_below_gates]
  if {[llength $names] == 0} {
    return 0
  }
  remove_buffers {*}[lmap name $names {get_cells $name}]
  set left [llength [buffers_below_gates]]
  if {$left > 0} {
    stage_fail "$left of [llength $names] buffers below the clock gates were not removed"
  }
  return [llength $names]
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

# Split the wide clock gates
# The tree builder gives each gate a tree of its own and delays the other
# gates to match the slowest. In run r18 the count gate's 1,152 flops spanned
# 320 um, its tree took 213 ps below the gate, and the mean insertion reached
# 509 ps. Each gate's flops are halved along the wider side of their box
# until a group has at most gate_flop_limit flops within gate_span_limit_um
# of width plus height, and each group gets a copy of the gate, on the same
# enable, at the group's centre. The gate then drives its group directly
# (below, after the tree is built): in run r26's trials, a gate output
# loaded by 32 flops over more than 50 um of box read up to 131 ps of clock
# slew at SS, and one within 35 um at most 45 ps. Limits of 32 flops and
# 30 um gave 1,117 gates and one more tree level above them; 40 flops and
# 36 um gave 878 gates, 10 ps less mean insertion and no clock pin over
# 60 ps; 48 flops and 40 um put 139 clock pins over 60 ps.
proc split_compact {points flop_limit span_um} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= 1 || ([llength $points] <= $flop_limit && $width + $height <= $span_um)} {
    return [list $points]
  }
  set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set cut [expr {[llength $points] / 2}]
  return [concat [split_compact [lrange $points 0 [expr {$cut - 1}]] $flop_limit $span_um] \
    [split_compact [lrange $points $cut end] $flop_limit $span_um]]
}

set gate_flop_limit 40
set gate_span_limit_um 36
set dbu [$block getDbUnitsPerMicron]
set split_gates 0
set gate_copies 0
foreach gate [instances_of_master ICG*] {
  set gated [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  if {[llength $points] == 0} {
    continue
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set groups [split_compact $points $gate_flop_limit $gate_span_limit_um]
  set index 0
  foreach group $groups {
    set gx [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    set gy [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_split$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    $copy setLocation [expr {int($gx * $dbu)}] [expr {int($gy * $dbu)}]
    $copy setPlacementStatus PLACED
    incr index
  }
  if {[llength $groups] > 1} {
    puts [format "clock: %s split in %d, %d flops over %.0f um" [$gate getName] [llength $groups] \
      [llength $points] $span]
    incr split_gates
  }
}
puts "clock: $split_gates clock gates split, $gate_copies copies added"

# Size each gate for the flops it drives
# ICGx1 drove the tree builder's first buffer below the gate. Driving 32
# flops and their wire within 30 um (about 25 fF at SS on the placement
# estimate) an ICGx8DC gave about 40 ps of slew in run r26's trials; an
# ICGx5 serves up to 12 flops.
set gate_sizes {12 ICGx5_ASAP7_75t_SL 1000000 ICGx8DC_ASAP7_75t_SL}
set sized [dict create]
foreach gate [instances_of_master ICG*] {
  set sinks 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  foreach {most master} $gate_sizes {
    if {$sinks <= $most} {
      break
    }
  }
  $gate swapMaster [[ord::get_db] findMaster $master]
  dict incr sized $master
}
puts "clock: clock gates sized: $sized"

# Clone the registers that the gate copies took above the fanout limit
# Each copy of a gate adds a sink to the register that drives its enable. In
# run r20 three valid bits ended with 33 to 36 sinks, and the final stage
# stopped on the cloning rule. They are cloned here, as in the clone stage,
# before the tree is built and the scan chains are stitched. A clone of a
# clone is named after the first register, at the next free number.
estimate_parasitics -placement
file mkdir $build_dir/clone
clone_dump $build_dir/clone/gates.tsv $clone_fanout_limit $reset_port
set handle [open $build_dir/clone/names.txt w]
foreach inst [$block getInsts] {
  puts $handle [$inst getName]
}
close $handle
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
puts [exec $python $root/scripts/clone_registers.py $build_dir/clone/gates.tsv \
  --limit $clone_fanout_limit --plan $build_dir/clone/gates_plan.tsv --list $build_dir/clones_cts.csv \
  --taken $build_dir/clone/names.txt]
clone_apply $build_dir/clone/gates_plan.tsv
set remaining [clone_datapath_above $build_dir/clone/gates_after.tsv $clone_fanout_limit $reset_port]
if {$remaining > 0} {
  stage_fail "$remaining datapath registers still above $clone_fanout_limit inputs after the gates were split"
}
global_connect
detailed_placement

# Build the tree
# Wires are estimated on M5 (setup.tcl), whose resistance is a third of the
# platform's clock estimate. The root nets get the double-spacing rule.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr root_only -repair_clock_nets -dont_use_dummy_load
stage_mark tree

# Remove the tree builder's delay buffers
# The tree builder pads some gates' branches with delay buffers from its own
# estimate of the gates' insertion, up to three (90 ps) on one branch of the
# run r18 placement. The balancing below does that from timed arrivals.
set removed 0
foreach buffer [instances_named delaybuf_*] {
  bypass_buffer $buffer
  incr removed
}
puts "clock: $removed delay buffers of the tree builder removed"

# Hang each gate's flops on the gate's output
# The tree builder puts an H-tree of two buffer levels below each gate, 63 ps
# of run r25's 358 ps mean at SS. The gates stand at their groups' centres,
# sized for their load, so the buffers below them go.
puts "clock: [collapse_gated_branches] buffers below the clock gates removed"

# Buffer the clock port
# The port's driving cell in the constraints (BUFx2) drove the wire to the two
# tree roots, 26 fF, with 171 ps of slew and 92 ps of delay. A root-size
# buffer at the port takes that load.
set clock_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend clock_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
set port_box [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set port_x [expr {max([$port_box xMin], [$core xMin]) / double($dbu)}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
insert_buffer -buffer_cell $clock_root_buffer -net [$root_net getName] -load_pins $clock_loads \
  -location [list $port_x $port_y] -buffer_name clock_port_buffer -net_name clk_port
set port_buffer [lindex [instances_named clock_port_buffer*] 0]
[[$port_buffer findITerm Y] getNet] setSigType CLOCK
puts "clock: [$port_buffer getName] drives [llength $clock_loads] tree roots from the clock port"

# Bring off-centre tree buffers to their loads
# The tree builder left the buffer of a small gated leaf up to 70 um from its
# farthest flop (run r16: 62.3 ps of clock slew at TT there, against 60), and
# its upper levels at the points of an H-tree, up to 82 um from their loads.
# Moving the buffers of every level took the latest flop from 313.1 to 298.2
# ps at SS and the skew from 74.2 to 47.6 ps in run r28's trials. They are
# legalized before the branches are timed, so that the balance sees their
# final places.
puts "clock: [center_tree_buffers 40 10] tree buffers moved to their loads' centre"
detailed_placement

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each SRAM clock pin on the clock tree
# Each pin gets a buffer of its own, because two macro clock pins on one leaf
# slowed it by 100 ps. The tap is chosen so the macro is clocked 50 ps ahead
# of the balance target below, the flops' mean arrival to be. The macros need
# 50 ps of hold on every input, which took 3,140 hold buffers in run r18,
# while their inputs had 186 ps of setup slack or more and their read paths
# only 5 ps. They are hung before the balance, so that it times the tree with
# their buffers' load: hung after it, they made the gates on their tap nets up
# to 12 ps later (runs/r28_clock_trials.rst).
set balance_share 1.0
set sram_clock_advance_ps 50
sta::worst_slack_cmd max
set balance_target [quantile [dict values [branch_means [clock_branches $root_net]]] $balance_share]
foreach pin $sram_clock_pins {
  set target [expr {$balance_target - $sram_clock_advance_ps}]
  lassign [hang_macro_clock $pin $root_net $target $clock_macro_buffer 60] tap estimate
  puts [format "clock: %s/%s from %s, estimated %.1f ps against a target of %.1f ps" \
    [[$pin getInst] getName] [[$pin getMTerm] getName] [$tap getName] $estimate $target]
}
estimate_parasitics -placement

# Balance the gated branches
# Buffers ahead of the early gates, and ahead of the register tree, bring
# each branch's mean arrival to the latest branch's. On the run r18
# placement the branch means lay from 310 to 382 ps, and delaying all to the
# latest gave 395 ps of mean insertion, so runs r19 to r27 balanced to the
# third quartile and left the latest quarter as built (66.3 ps of skew in
# run r27). With the tree's cells on SLVT and its buffers at their loads'
# centre, the branch means before the balance lie within about 30 ps, and
# balancing to the latest gave 280.8 ps mean, 293.7 ps latest and 26.6 ps of
# skew at SS in run r28's trials (269.9, 285.9 and 33.9 ps to the third
# quartile).
balance_clock_branches $root_net $clock_delay_buffer $clock_balance_tolerance_ps 6 $balance_share
estimate_parasitics -placement
stage_mark balanced
sta::worst_slack_cmd max
set flop_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend flop_pins [$inst getName]/CLK
  }
}
set flop_mean [mean_arrival_ps $flop_pins]

# Stitch the scan chains leaf by leaf
# Stitched flop by flop by clock arrival (run r18), a QN to SI hop mostly
# joined flops whose clock paths parted near the root, so the 5% derate on
# both branches and the skew between them took 7,200 hold buffers at SI pins.
# Hops inside one leaf net share the whole clock path. The leaves of a strip
# are walked from the latest mean arrival to the earliest.
estimate_parasitics -placement
sta::worst_slack_cmd max
set arrival [dict create]
set clusters [dict create]
foreach pin $flop_pins {
  set name [file dirname $pin]
  dict set arrival $name [clock_arrival_ps $pin]
  dict set clusters $name [[[$block findITerm $pin] getNet] getName]
}
set arrival_step_ps 10
stitch_scan_chains $scan_enable_port $build_dir/scan_chains.txt $arrival $arrival_step_ps \
  [list $port_buffer_cell A Y] $clusters
global_connect
detailed_placement

# Move the port registers furthest from the flop mean
# The chain ends count too, since scan_out makes each one a port register.
# Sign-off allows 5% of the period (44.6 ps) and the plan 30 ps.
set port_limit_ps 25
estimate_parasitics -placement
sta::worst_slack_cmd max
report_port_offsets [port_register_names] $flop_mean $port_limit_ps
set port_registers [align_port_registers $flop_mean $port_limit_ps $clock_delay_buffer 22 40]
estimate_parasitics -placement
sta::worst_slack_cmd max
report_port_offsets $port_registers $flop_mean $port_limit_ps
global_connect
detailed_placement
stage_mark ports
write_db $build_dir/4_cts_tree.odb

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
