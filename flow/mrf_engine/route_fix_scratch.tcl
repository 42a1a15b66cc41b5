# mrf_engine scratch route of marker nets

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/stage.tcl
set thread_count [expr {[info exists ::env(ROUTE_FIX_THREADS)] ? $::env(ROUTE_FIX_THREADS) : 6}]
stage_begin 5_5_route_fix_scratch
set work_dir $build_dir/route_fix

# Read the views, then the routed block
read_physical_views
read_def $work_dir/scratch.def
set block [ord::get_db_block]

# Read the nets to route
set routed_names {}
set handle [open $work_dir/nets.txt]
while {[gets $handle line] >= 0} {
  if {$line eq ""} {
    continue
  }
  set net [$block findNet $line]
  if {$net eq "NULL"} {
    stage_fail "net $line of nets.txt is not in scratch.def"
  }
  lappend routed_names $line
}
close $handle
if {[llength $routed_names] == 0} {
  stage_fail "nets.txt names no net"
}
puts "route_fix_scratch: [llength $routed_names] nets to route: [join $routed_names {, }]"

# Turn one net's wire into special wiring of the same shapes
# Segments and vias come from the wire's own path walk, which applies the
# widths, rules and extensions. The walk skips patches, so each RECT is read
# from the wire's data words, four after its opcode, relative to the last
# point. Returns the number of boxes made.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set boxes 0
  set segments 0
  set vias 0

  # Walk the paths for segments and vias
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $path_shape]
        set x [$point getX]
        set y [$point getY]
        set via_box [$via getBBox]
        set expected [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
          [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        if {$expected ne $box} {
          error "[$net getName]: via [$via getName] at $x $y spans $box, its own box gives $expected"
        }
        odb::dbSBox_create $swire $via $x $y NONE
        incr vias
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] {*}$box NONE
        incr segments
      }
      incr boxes
    }
  }

  # Decode the patches and count the segments and vias again
  # A segment ends at each point that follows a point, a via or a junction.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set decoded_segments 0
  set decoded_vias 0
  set on_point 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        set layer [$decoder getLayer]
        set on_point 0
      } \
      $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT {
        set layer [$decoder getLayer]
        set on_point 1
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint] x y
        incr decoded_segments $on_point
        set on_point 1
      } \
      $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        incr decoded_vias
      } \
      $odb::dbWireDecoder_VWIRE {
        error "[$net getName]: virtual wire"
      } \
      $odb::dbWireDecoder_RECT {
        set index [$decoder getJunctionId]
        if {([$wire getOpcode $index] & 31) != 14} {
          error "[$net getName]: no patch opcode at word $index"
        }
        set offsets {}
        for {set word 0} {$word < 4} {incr word} {
          if {$word > 0 && ([$wire getOpcode [expr {$index + $word}]] & 31) != 11} {
            error "[$net getName]: patch at word $index lacks operand $word"
          }
          lappend offsets [$wire getData [expr {$index + $word}]]
        }
        lassign $offsets dx1 dy1 dx2 dy2
        odb::dbSBox_create $swire $layer [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
          [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}] NONE
        incr boxes
      }
  }
  foreach object [list $walker $path $path_shape $decoder] {
    $object -delete
  }
  if {$decoded_vias != $vias || $decoded_segments != $segments} {
    error "[$net getName]: $decoded_segments segments and $decoded_vias vias decoded,\
      $segments and $vias walked"
  }

  odb::dbWire_destroy $wire
  $net setSpecial
  return $boxes
}

# Hold every other net
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net getName] in $routed_names} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    if {[catch {hold_net $net} count]} {
      stage_fail "holding nets: $count"
    }
    incr boxes $count
  } else {
    $net setSpecial
  }
  incr held
  if {$held % 20000 == 0} {
    puts "route_fix_scratch: $held nets held"
  }
}
puts "route_fix_scratch: $held nets held as special wiring in $boxes boxes"
stage_mark held

# Route the freed nets on the flow's layers
set route_layers {M2 M7}
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment

# Keep M2 and M3 for short wires, as the global route does
# With 0.25 on every layer, run r33's scratch route put 199 of the 257 um of
# slew_eco_net18319 on M2 and M3 (the detailed route had 81 of 240 um there),
# and the path resistance to its worst load rose from 1.26 to 3.38 kOhm.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M5-M7 0.15
global_route -resistance_aware -congestion_report_file $work_dir/congestion.rpt
stage_mark "global route"
detailed_route -output_drc $work_dir/route_drc.rpt -droute_end_iter 7 -verbose 1
stage_mark "detailed route"

# Check the result
set violations [write_route_violations 5_5_route_fix 5_5_route_drc.rpt]
file copy -force $work_dir/route_drc.rpt $build_dir/5_5_route_drc.rpt
foreach name $routed_names {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    stage_fail "$name has no wire after the route"
  }
}
puts "route_fix_scratch: [llength $routed_names] nets routed, $violations markers"
write_db $work_dir/routed.odb
