# Clock wire delays at one corner

set ::stage_name clock_wires
source [file join [file dirname [info script]] one_corner.tcl]
if {![info exists ::env(WIRES_OUT)] || $::env(WIRES_OUT) eq ""} {
  give_up "WIRES_OUT is not set"
}
set parasitics [load_one_corner WIRES]

# Route globally for a trial
# WIRES_ROUTE holds the extra flags of a trial global route, on the layers
# and adjustments of the global route stage, and its estimate replaces the
# placement estimate. Give WIRES_ROUTE=none for the stage's own flags.
if {[info exists ::env(WIRES_ROUTE)] && $::env(WIRES_ROUTE) ne ""} {
  set route_flags [expr {$::env(WIRES_ROUTE) eq "none" ? {} : $::env(WIRES_ROUTE)}]
  set_routing_layers -signal M2-M7 -clock [join $clock_layers -]
  set_global_routing_layer_adjustment M2-M7 $route_adjustment
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  set_global_routing_layer_adjustment M5-M7 0.15
  puts "clock_wires: global route with flags {$route_flags}"
  global_route -congestion_iterations 50 {*}$route_flags
  estimate_parasitics -global_routing
  set parasitics "global route $route_flags"
}
sta::worst_slack_cmd max
puts [format "clock_wires: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

proc late_clock_arrival {pin} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\^ \(clock prop\)} [$path tag]] && ($arrival eq "" || [$path arrival] > $arrival)} {
      set arrival [$path arrival]
    }
  }
  $paths finish
  return $arrival
}

# Write every load of every clock net
# The wire delay is the load's late arrival less its driver's.
set out [open $::env(WIRES_OUT) w]
puts $out [join {net load master driver_ps wire_ps slew_ps x_um y_um} \t]
set register_arrivals {}
set rows {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sta_net [get_nets -quiet [$net getName]]
  set driver [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set driver_arrival [late_clock_arrival $driver]
  if {$driver_arrival eq ""} {
    continue
  }
  foreach load [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
    set arrival [late_clock_arrival $load]
    if {$arrival eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [$load instance]]
    set master [[$inst getMaster] getName]
    set wire_ps [expr {($arrival - $driver_arrival) * 1e12}]
    set location [$inst getLocation]
    puts $out [join [list [$net getName] [get_full_name $load] $master \
      [format %.2f [expr {$driver_arrival * 1e12}]] [format %.2f $wire_ps] \
      [format %.2f [get_property $load slew_max]] \
      [format %.1f [expr {[lindex $location 0] / 1000.0}]] [format %.1f [expr {[lindex $location 1] / 1000.0}]]] \t]
    lappend rows [list $wire_ps [$net getName] [get_full_name $load]]
    if {[regexp {^(DFF|SDF)} $master]} {
      lappend register_arrivals [expr {$arrival * 1e12}]
    }
  }
}
close $out
if {[llength $register_arrivals] == 0} {
  give_up "the clock reaches no register"
}

# Summarize the registers and the longest wires
set earliest [tcl::mathfunc::min {*}$register_arrivals]
set latest [tcl::mathfunc::max {*}$register_arrivals]
puts [format "clock_wires: %s, %s, %d registers, late arrival mean %.1f ps, earliest %.1f ps, latest %.1f ps, skew %.1f ps" \
  $::env(WIRES_CORNER) $parasitics [llength $register_arrivals] \
  [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}] $earliest $latest [expr {$latest - $earliest}]]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
  puts [format "clock_wires: wire %.1f ps on %s to %s" {*}$row]
}
puts "clock_wires: wrote $::env(WIRES_OUT)"
