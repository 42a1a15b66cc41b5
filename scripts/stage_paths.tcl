# Register paths for the stage report

source [file join [file dirname [info script]] ../flow/mrf_engine/setup.tcl]
foreach script {stage checks query clock} {
  source $root/flow/lib/$script.tcl
}
source $root/scripts/path_delay.tcl
set ::stage_name stage_paths

foreach name {STAGE_DB STAGE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "stage_paths: FAILED: $name is not set"
    exit 1
  }
}
set database $::env(STAGE_DB)
set spef [expr {[info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : ""}]
if {![file exists $database]} {
  puts "stage_paths: FAILED: no database $database"
  exit 1
}
if {$spef ne "" && ![file exists $spef]} {
  puts "stage_paths: FAILED: no parasitics file $spef"
  exit 1
}

# Load the design
# A routed database carries its clock tree, so its clocks are propagated.
if {[info exists ::env(STAGE_PROPAGATED)] && $::env(STAGE_PROPAGATED)} {
  set clock_tree_built 1
}
puts "stage_paths: reading $database"
read_db $database
read_timing_views
setup_timing
set block [ord::get_db_block]

# Choose the parasitics
# Taps are placed with the floorplan, so only logic cells tell a placed design.
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getMaster] getType] eq "CORE"} {
    incr placed
  }
}
if {$spef ne ""} {
  puts "stage_paths: reading $spef"
  read_spef $spef
  set parasitics "spef [file normalize $spef]"
} elseif {$placed > 0} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  set parasitics "none, cells not placed"
}
puts "stage_paths: parasitics $parasitics"

set out [open $::env(STAGE_OUT) w]
puts $out [join [list database $database] \t]
puts $out [join [list parasitics $parasitics] \t]
puts $out [join [list corner $setup_corner] \t]
puts $out [join [list period_ps $clock_period_ps] \t]
puts $out [join [list clocks [expr {[info exists clock_tree_built] ? "propagated" : "ideal"}]] \t]

# List the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
    puts $out [join [list macro [$inst getName] [[$inst getMaster] getName]] \t]
  }
}

# Trace a clock net up to its gate or port
# The walk passes the buffers and inverters of the tree and stops at the first
# clock gate. Any other driver is written out as found, for the report to reject.
set clock_sources [dict create]
proc clock_source {net} {
  global clock_sources
  set path {}
  while {1} {
    if {$net eq "NULL"} {
      set source {none -}
      break
    }
    set name [$net getName]
    if {[dict exists $clock_sources $name]} {
      set source [dict get $clock_sources $name]
      break
    }
    lappend path $name
    if {[llength $path] > 64} {
      set source [list other "loop at $name"]
      break
    }
    set source ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [list port [$bterm getName]]
      }
    }
    if {$source ne ""} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set source {none -}
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set source [list gate [$driver getName]]
      break
    }
    if {![is_repeater $driver] && ![string match CKINV* $master]} {
      set source [list other "[$driver getName] ($master)"]
      break
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  foreach name $path {
    dict set clock_sources $name $source
  }
  return $source
}

# List the clock gates
set gates [instances_of_master ICG*]
foreach inst $gates {
  puts $out [join [list gate [$inst getName] [[$inst getMaster] getName]] \t]
}

# List the flops with the gate or port that clocks each
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lappend flops $cell
  set clock_pin [$inst findITerm CLK]
  set source [clock_source [expr {$clock_pin eq "NULL" ? "NULL" : [$clock_pin getNet]}]]
  puts $out [join [list register [get_full_name $cell] [get_property $cell ref_name] {*}$source] \t]
}
puts "stage_paths: [llength $flops] flops, [llength $macros] macros, [llength $gates] clock gates"

# Find the reset distribution by query
# The reset port register and the region registers that copy it drive the
# reset of every stage. Their paths say how the reset is buffered, not how
# the stage is balanced, so they are kept out of the judged paths.
proc flops_fed_by {net} {
  set found {}
  foreach hop [nets_through_repeaters $net] {
    foreach iterm [$hop getITerms] {
      if {[$iterm isInputSignal] && ![is_repeater [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found [$iterm getInst]
      }
    }
  }
  return $found
}

set reset_pin [$block findBTerm rst_n]
if {$reset_pin eq "NULL"} {
  puts "stage_paths: FAILED: no rst_n port"
  exit 1
}
set reset_flops [flops_fed_by [$reset_pin getNet]]
if {[llength $reset_flops] != 1} {
  puts "stage_paths: FAILED: rst_n feeds [llength $reset_flops] flops, expected one port register"
  exit 1
}
set reset_port [lindex $reset_flops 0]
lappend reset_flops {*}[flops_fed_by [[output_iterm $reset_port] getNet]]
set reset_names {}
foreach inst $reset_flops {
  puts $out [join [list reset [$inst getName]] \t]
  dict set reset_names [$inst getName] 1
}
puts "stage_paths: [llength $reset_flops] reset distribution flops"
set judged_flops {}
foreach cell $flops {
  if {![dict exists $reset_names [[sta::sta_to_db_inst $cell] getName]]} {
    lappend judged_flops $cell
  }
}

# Write one path per endpoint
# Each query frees the paths of the one before, so each is written out at once.
proc write_paths {out kind path_ends} {
  set count 0
  foreach path_end $path_ends {
    set startpoint [get_full_name [get_property $path_end startpoint]]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set arrival [expr {[$path_end data_arrival_time] * 1e12}]
    set delay [data_delay_ps $path_end]
    set slack [expr {[$path_end slack] * 1e12}]
    puts $out [join [list $kind $endpoint $startpoint [format %.1f $slack] [format %.1f $delay] [format %.1f $arrival]] \t]
    incr count
  }
  return $count
}

# Fail when a query may have been cut at its path limit
proc check_count {count limit} {
  if {$count >= $limit} {
    puts "stage_paths: FAILED: $count paths reach the limit of $limit, so endpoints may be missing"
    exit 1
  }
  puts "stage_paths: $count endpoints"
}

# Find the worst path into every endpoint
set path_limit [expr {4 * [llength $flops] + 10000}]
puts "stage_paths: worst path of every endpoint"
set count [write_paths $out all [find_timing_paths -path_delay max -scenes $setup_corner \
  -group_path_count $path_limit -endpoint_path_count 1]]
check_count $count $path_limit

# Find the worst path from a flop into every endpoint
# Paths from an SRAM, an input port or the reset distribution are left out,
# so a stage that has them is also seen by its worst register-to-register path.
puts "stage_paths: worst path from a flop into every endpoint"
set count [write_paths $out judged [find_timing_paths -from $judged_flops -path_delay max -scenes $setup_corner \
  -group_path_count $path_limit -endpoint_path_count 1]]
check_count $count $path_limit

puts $out end
close $out
