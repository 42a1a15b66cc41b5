# mrf_engine route of the nets left on markers and of the routed ECO's nets

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/stage.tcl
source $root/scripts/route_fix_checks.tcl

# Route on 14 threads
# The router sweeps the whole block in each pass, however few nets it routes,
# so the stage runs alone.
set thread_count 14
stage_begin 5_5_route_fix
set work_dir $build_dir/route_fix
file delete -force $work_dir $build_dir/5_5_route_fix.violations $build_dir/5_5_route_drc.rpt
file mkdir $work_dir

# Read the markers of the detailed route
# The routed ECO stage routes nothing itself, so the detailed route's
# markers are the only ones.
set reports [list $build_dir/5_2_route_drc.rpt]
set markers {}
foreach report $reports {
  if {![file exists $report]} {
    stage_fail "no marker report $report"
  }
  if {[catch {route_markers $report} found]} {
    stage_fail $found
  }
  puts "route_fix: [llength $found] markers in [file tail $report]"
  lappend markers {*}$found
}

read_db $build_dir/5_4_route_eco.odb
set block [ord::get_db_block]

# Read the nets that the routed ECO stage left without wires
set eco_list $build_dir/5_4_eco_nets.txt
if {![file exists $eco_list]} {
  stage_fail "no net list $eco_list from the routed ECO stage"
}
set eco_names {}
set handle [open $eco_list]
while {[gets $handle line] >= 0} {
  if {$line eq ""} {
    continue
  }
  set net [$block findNet $line]
  if {$net eq "NULL"} {
    stage_fail "net $line of 5_4_eco_nets.txt is not in 5_4_route_eco.odb"
  }
  if {[$net getWire] ne "NULL"} {
    stage_fail "net $line of 5_4_eco_nets.txt still has wires"
  }
  lappend eco_names $line
}
close $handle
puts "route_fix: [llength $eco_names] nets from the routed ECO stage"

# Nothing to clear leaves the database as it is
if {[llength $markers] == 0 && [llength $eco_names] == 0} {
  set handle [open $build_dir/5_5_route_fix.violations w]
  puts $handle 0
  close $handle
  puts "route_fix: no marker, database unchanged"
  write_db $build_dir/5_5_route_fix.odb
  exit
}

# Pick the nets to route again
# A net without wires, such as one that holds only a macro pin, is held as
# it is. Every marker needs at least one routed net of its own.
set routed_names $eco_names
foreach marker $markers {
  set picked 0
  foreach source [dict get $marker sources] {
    if {![string match net:* $source]} {
      continue
    }
    set name [string range $source 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      stage_fail "marker net $name is not in 5_4_route_eco.odb"
    }
    if {$name in $eco_names} {
      set picked 1
      continue
    }
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      puts "route_fix: $name is held"
      continue
    }
    if {$name ni $routed_names} {
      lappend routed_names $name
    }
    set picked 1
  }
  if {!$picked} {
    stage_fail "the [dict get $marker type] marker on [dict get $marker layer] at [dict get $marker box] names\
      no routed signal net"
  }
}
puts "route_fix: [llength $routed_names] nets to route: [join [lrange $routed_names 0 49] {, }]"

# Sign each wire by its data words
# Returns a dict from net name to the number of words and a checksum of
# words and opcodes, to count the nets whose wires the route changed.
proc wire_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set words [$wire length]
    set sum 0
    for {set index 0} {$index < $words} {incr index} {
      set sum [expr {($sum * 31 + [$wire getData $index] + 7 * [$wire getOpcode $index]) % 2147483647}]
    }
    dict set signatures [$net getName] [list $words $sum]
  }
  return $signatures
}

# Route the picked nets on the routed block, in a child session
# The child opens an incremental global route, takes the picked nets' wires
# off, routes them globally and then in detail, on the routed block with every
# other wire in place. The router checks every net against every other, but
# it may also move wires of nets that were not picked. On run r34's routed
# ECO its first pass stopped on a pin of an untouched net without an access
# point (DRT-1231), as sign-off's closing guide (section asap7, at 20,000
# cells and more) describes; the guide's remedy is followed: that net's wires
# are taken off too and the route starts again, six tries at most.
set try_limit 6
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
for {set try 1} {1} {incr try} {
  set handle [open $work_dir/nets.txt w]
  puts $handle [join $routed_names \n]
  close $handle
  set route_log $build_dir/logs/5_5_route_fix_route_$try.log
  set route_start [clock seconds]
  set failed [catch {exec env ROUTE_FIX_THREADS=$thread_count $openroad -no_init -exit -threads $thread_count \
    $root/flow/mrf_engine/route_fix_route.tcl > $route_log 2>@1} message]
  set route_seconds [expr {[clock seconds] - $route_start}]
  puts [exec tail -5 $route_log]
  if {!$failed} {
    puts "route_fix: try $try, route done in $route_seconds s"
    break
  }
  set handle [open $route_log]
  set text [read $handle]
  close $handle
  if {![regexp {\[ERROR DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
    stage_fail "the route failed after $route_seconds s, see $route_log"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    stage_fail "the router names pin $inst_name/$pin_name, which 5_4_route_eco.odb does not hold"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL" || [$net getName] in $routed_names} {
    stage_fail "pin $inst_name/$pin_name has no access point, and its net has no wires to take off"
  }
  if {$try >= $try_limit} {
    stage_fail "pin $inst_name/$pin_name has no access point after $try tries"
  }
  lappend routed_names [$net getName]
  puts "route_fix: try $try stopped after $route_seconds s on pin $inst_name/$pin_name without an access\
    point; its net [$net getName] is routed too"
}

# Check the routed block
# Every picked net must have wires again. The router's markers are counted as
# the detailed route's are, and left to sign-off's routing check.
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $work_dir/routed.odb
set routed_block [[$routed_db getChip] getBlock]
foreach name $routed_names {
  set net [$routed_block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    stage_fail "net $name has no wires after the route"
  }
}
if {![file exists $build_dir/5_5_route_fix.violations]} {
  stage_fail "the route wrote no marker count"
}
set handle [open $build_dir/5_5_route_fix.violations]
set violations [string trim [read $handle]]
close $handle
if {[catch {route_markers $build_dir/5_5_route_drc.rpt} left]} {
  stage_fail $left
}
if {![string is integer -strict $violations] || $violations != [llength $left]} {
  stage_fail "the route counts '$violations' markers, its report holds [llength $left]"
}
foreach marker $left {
  puts "route_fix:   [dict get $marker type] on [dict get $marker layer] at [dict get $marker box]: [dict get $marker sources]"
}

# Count the nets whose wires changed
set before [wire_signatures $block]
set after [wire_signatures $routed_block]
set changed {}
dict for {name signature} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
    lappend changed $name
  }
}
set others {}
foreach name $changed {
  if {$name ni $routed_names} {
    lappend others $name
  }
}
puts "route_fix: [llength $routed_names] nets routed, [llength $changed] nets with changed wires,\
  [llength $others] of them not picked: [join [lrange $others 0 19] {, }]"
if {$violations > 0} {
  puts "flow: WARNING: $violations routing violations remain after the route fix, see 5_5_route_drc.rpt"
}
file copy -force $work_dir/routed.odb $build_dir/5_5_route_fix.odb
