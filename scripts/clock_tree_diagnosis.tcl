# Clock tree diagnosis

set ::stage_name clock_diagnosis
source [file join [file dirname [info script]] one_corner.tcl]
if {![info exists ::env(DIAG_OUT)] || $::env(DIAG_OUT) eq ""} {
  give_up "DIAG_OUT is not set"
}
set out_dir $::env(DIAG_OUT)
file mkdir $out_dir
load_one_corner DIAG
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
sta::worst_slack_cmd max

# Walk the tree from every clock sink to the port
# A tree cell is a buffer, inverter or clock gate on a clock net. Each sink's
# chain lists the tree cells from the root down.
proc tree_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc tree_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set chain [linsert $chain 0 $inst]
    set input [tree_input $inst]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

# Collect the sinks
set sink_file [open $out_dir/sinks.tsv w]
puts $sink_file [join {sink master x_um y_um arrival_ps gate gate_clk_ps gate_gclk_ps depth leaf_driver} \t]
set gate_sinks [dict create]
set chains [dict create]
set tree_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set iterm [$inst findITerm clk]
  } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
    set iterm [$inst findITerm CLK]
  } else {
    continue
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set chain [tree_chain $iterm]
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  dict set chains $pin $chain
  set gate ""
  foreach cell $chain {
    dict set tree_cells [$cell getName] $cell
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gate $cell
    }
  }
  set arrival [clock_arrival_ps $pin]
  if {$gate ne ""} {
    set gate_name [$gate getName]
    set gate_clk [clock_arrival_ps $gate_name/CLK]
    set gate_gclk [clock_arrival_ps $gate_name/GCLK]
  } else {
    set gate_name none
    set gate_clk 0.0
    set gate_gclk 0.0
  }
  dict lappend gate_sinks $gate_name $pin
  lassign [$iterm getAvgXY] found x y
  puts $sink_file [join [list $pin [$master getName] [format %.2f [expr {double($x) / $dbu}]] \
    [format %.2f [expr {double($y) / $dbu}]] [format %.1f $arrival] $gate_name [format %.1f $gate_clk] \
    [format %.1f $gate_gclk] [llength $chain] [[lindex $chain end] getName]] \t]
}
close $sink_file
puts "clock_diagnosis: [dict size $chains] sinks, [dict size $gate_sinks] branches"

# List the tree cells with their parents
set cell_file [open $out_dir/tree_cells.tsv w]
puts $cell_file [join {cell master x_um y_um parent input_ps output_ps} \t]
dict for {name cell} $tree_cells {
  set input [tree_input $cell]
  set parent_name root
  if {$input ne "NULL"} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      set parent_name [[$driver getInst] getName]
    }
  }
  set output [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]]
  lassign [$output getAvgXY] found x y
  set input_ps [expr {$input eq "NULL" ? 0.0 : [clock_arrival_ps "$name/[[$input getMTerm] getName]"]}]
  set output_ps [clock_arrival_ps "$name/[[$output getMTerm] getName]"]
  puts $cell_file [join [list $name [[$cell getMaster] getName] [format %.2f [expr {double($x) / $dbu}]] \
    [format %.2f [expr {double($y) / $dbu}]] $parent_name [format %.1f $input_ps] [format %.1f $output_ps]] \t]
}
close $cell_file
puts "clock_diagnosis: [dict size $tree_cells] tree cells"

# Classify the hold buffers by the pins they protect
# A chain of hold buffers ends at the first load that is not a hold buffer. A
# combinational load is followed a few levels on to the registers and macro
# pins behind it.
proc pin_kind {iterm} {
  set load [$iterm getInst]
  set master [[$load getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[[$load getMaster] isBlock]} {
    return sram
  } elseif {[string match ICG* $master]} {
    return gate_enable
  } elseif {[regexp {^(DFF|SDF)} $master] && $pin eq "SI"} {
    return scan_in
  } elseif {[regexp {^(DFF|SDF)} $master] && $pin eq "SE"} {
    return scan_enable
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    return data
  }
  return logic
}

proc hold_loads {net depth} {
  global visited
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[pin_kind $iterm] ne "logic"} {
      lappend loads $iterm
      continue
    }
    set hold [string match hold* [$load getName]]
    if {[dict exists $visited [$load getName]] || (!$hold && $depth == 0)} {
      continue
    }
    dict set visited [$load getName] 1
    foreach output [$load getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend loads {*}[hold_loads [$output getNet] [expr {$hold ? $depth : $depth - 1}]]
      }
    }
  }
  return $loads
}

set hold_file [open $out_dir/hold_buffers.tsv w]
puts $hold_file [join {buffer master class endpoint} \t]
set endpoints [dict create]
set hold_count 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr hold_count
  set kinds [dict create]
  set endpoint ""
  set visited [dict create]
  foreach iterm [hold_loads [[$inst findITerm Y] getNet] 3] {
    set kind [pin_kind $iterm]
    dict set kinds $kind 1
    set load [$iterm getInst]
    set name "[$load getName]/[[$iterm getMTerm] getName]"
    if {$endpoint eq ""} {
      set endpoint $name
    }
    if {$kind in {scan_in data sram gate_enable}} {
      dict set endpoints $name $kind
    }
  }
  set class [expr {[dict size $kinds] == 1 ? [lindex [dict keys $kinds] 0] : ([dict size $kinds] ? "mixed" : "unreached")}]
  puts $hold_file [join [list [$inst getName] [[$inst getMaster] getName] $class $endpoint] \t]
}
close $hold_file
puts "clock_diagnosis: $hold_count hold buffers, [dict size $endpoints] flop endpoints behind them"

# Clock pin of a register, macro or clock gate
proc clock_pin_of {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\\[ \[ \\\] \]} $name]]
  }
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    return ""
  }
  set name [$inst getName]
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $name/$pin
    }
  }
  return ""
}

# Find where launch and capture clock paths part
# The worst hold path into each protected pin gives the launch register. The
# flow repairs hold with scan_en free, so the shift paths count here too.
if {[info exists ::env(DIAG_PAIRS)] && $::env(DIAG_PAIRS) == 0} {
  puts "clock_diagnosis: launch and capture pairs skipped"
  exit 0
}
unset_case_analysis [get_ports $scan_enable_port]
set pair_file [open $out_dir/hold_pairs.tsv w]
puts $pair_file [join {endpoint class startpoint slack_ps launch_ps capture_ps common_cell common_ps parting} \t]
set done 0
dict for {endpoint kind} $endpoints {
  set path_ends [find_timing_paths -path_delay min -slack_max 1e6 -to [get_pins $endpoint]]
  if {[llength $path_ends] == 0} {
    continue
  }
  set path_end [lindex $path_ends 0]
  set start [get_full_name [get_property $path_end startpoint]]
  set slack [expr {[$path_end slack] * 1e12}]
  set launch_pin [clock_pin_of [file dirname $start]]
  set capture_pin [clock_pin_of [file dirname $endpoint]]
  if {$launch_pin eq "" || $capture_pin eq ""} {
    puts $pair_file [join [list $endpoint $kind $start [format %.1f $slack] - - - - port] \t]
    continue
  }
  set launch_chain [tree_chain [$block findITerm $launch_pin]]
  set capture_chain [tree_chain [$block findITerm $capture_pin]]
  set common ""
  foreach a $launch_chain b $capture_chain {
    if {$a eq "" || $b eq "" || $a ne $b} {
      break
    }
    set common $a
  }
  set launch_ps [clock_arrival_ps $launch_pin]
  set capture_ps [clock_arrival_ps $capture_pin]
  if {$common eq ""} {
    set common_name root
    set common_ps 0.0
    set parting root
  } else {
    set common_name [$common getName]
    set output [$common findITerm [expr {[string match ICG* [[$common getMaster] getName]] ? "GCLK" : "Y"}]]
    set common_ps [clock_arrival_ps "$common_name/[[$output getMTerm] getName]"]
    if {$common eq [lindex $launch_chain end] && $common eq [lindex $capture_chain end]} {
      set parting leaf
    } else {
      set below_gate 0
      foreach cell [lrange $launch_chain 0 [lsearch -exact $launch_chain $common]] {
        if {[string match ICG* [[$cell getMaster] getName]]} {
          set below_gate 1
        }
      }
      set parting [expr {$below_gate ? "gate_branch" : "top"}]
    }
  }
  puts $pair_file [join [list $endpoint $kind $start [format %.1f $slack] [format %.1f $launch_ps] \
    [format %.1f $capture_ps] $common_name [format %.1f $common_ps] $parting] \t]
  incr done
  if {$done % 2000 == 0} {
    puts "clock_diagnosis: $done pairs"
  }
}
close $pair_file
puts "clock_diagnosis: $done launch and capture pairs written to $out_dir"
