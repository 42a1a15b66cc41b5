# Clock arrivals at one corner

set ::stage_name clock_tree
source [file join [file dirname [info script]] one_corner.tcl]
if {![info exists ::env(CLOCK_OUT)] || $::env(CLOCK_OUT) eq ""} {
  give_up "CLOCK_OUT is not set"
}
set parasitics [load_one_corner CLOCK]
set database $::env(CLOCK_DB)
set corner $::env(CLOCK_CORNER)
set block [ord::get_db_block]

set out [open $::env(CLOCK_OUT) w]
puts $out [join [list database [file normalize $database]] \t]
puts $out [join [list corner $corner] \t]
puts $out [join [list parasitics $parasitics] \t]

# Walk the clock network from the port
# Buffers and inverters are the tree, clock gates pass the clock on, and every
# other input that the clock reaches is a sink. The tree builder's dummy loads
# are buffers and inverters whose output is left open.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  give_up "no clk port with a net in $database"
}
set clock_net [get_nets [[$clock_port getNet] getName]]
set buffers 0
set gates 0
set dummy_loads 0
set largest_fanout 0
set sinks {}
set queue [list [list $clock_net 0]]
set depth 0
while {[llength $queue]} {
  lassign [lindex $queue 0] net level
  set queue [lrange $queue 1 end]
  set depth [expr {max($depth, $level)}]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set largest_fanout [expr {max($largest_fanout, [llength $loads])}]
  foreach pin $loads {
    set inst [$pin instance]
    set db_inst [sta::sta_to_db_inst $inst]
    set master [[$db_inst getMaster] getName]
    set gate [string match ICG* $master]
    if {[[$db_inst getMaster] isBlock]} {
      lappend sinks [list $pin sram]
      continue
    }
    if {!$gate && ![is_repeater $db_inst] && ![string match CKINV* $master]} {
      lappend sinks [list $pin [expr {[regexp {^(DFF|SDF)} $master] ? "register" : "other"}]]
      continue
    }
    set next [get_nets -quiet -of_objects [get_pins -quiet -of_objects $inst -filter "direction == output"]]
    if {$next eq "" || $next eq "NULL"} {
      incr dummy_loads
      continue
    }
    if {$gate} {
      incr gates
    } else {
      incr buffers
    }
    lappend queue [list $next [expr {$level + 1}]]
  }
}
puts $out [join [list tree buffers $buffers gates $gates dummy_loads $dummy_loads levels $depth \
  largest_fanout $largest_fanout] \t]
puts "clock_tree: $corner $buffers tree buffers, $gates clock gates, [llength $sinks] sinks, largest fanout $largest_fanout"

# Name the port registers
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    foreach inst [flops_after_port $bterm] {
      dict set port_registers [$inst getName] input
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    foreach inst [flops_before_port $bterm] {
      dict set port_registers [$inst getName] output
    }
  }
}

# Worst skew between launch and capture, in ps
sta::worst_slack_cmd max
set setup_skew [worst_clock_skew -setup]
set hold_skew [worst_clock_skew -hold]

# Write the late arrival at every sink
# Only paths from the rising edge of clk count, and the SDC's derates apply,
# as in sign-off's timing.
set ideal 0
foreach sink $sinks {
  lassign $sink pin kind
  set iterm [sta::sta_to_db_pin $pin]
  set name [[$iterm getInst] getName]
  set mterm [[$iterm getMTerm] getName]
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock ideal)*" [$path tag]]} {
      incr ideal
    }
    if {![regexp {\^ \(clock prop\)} [$path tag]]} {
      continue
    }
    set time [$path arrival]
    if {$arrival eq "" || $time > $arrival} {
      set arrival $time
    }
  }
  $paths finish
  if {$arrival eq ""} {
    puts $out [join [list sink $name $mterm $kind none unclocked] \t]
    continue
  }
  set role [expr {[dict exists $port_registers $name] ? [dict get $port_registers $name] : "core"}]
  puts $out [join [list sink $name $mterm $kind $role [format %.3f [expr {$arrival * 1e12}]]] \t]
}
if {$ideal > 0} {
  puts $out [join [list ideal $ideal] \t]
}

puts $out [join [list path_skew setup [format %.3f $setup_skew]] \t]
puts $out [join [list path_skew hold [format %.3f $hold_skew]] \t]
puts $out end
close $out
puts "clock_tree: $corner wrote $::env(CLOCK_OUT)"
