# mrf_engine route of the nets left on markers and of the routed ECO's nets

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/stage.tcl
source $root/scripts/route_fix_checks.tcl
source $root/flow/mrf_engine/route_fix_patch.tcl

# Route the scratch copy on 14 threads
# Its router still sweeps the whole block in its first pass: on run r32 that
# pass took 35 minutes of processor time for 23 nets. The stage runs alone.
set thread_count 14
# A corner patch overlaps the other net's shape by this much along the track
set patch_overlap 0.01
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

# Tell a marker of a net's own wider spacing only
# A clock net's rule asks twice the layer's spacing. The router marks each
# place where it is not kept, though the LEF's spacing is: against the shapes
# of a cell whose pin the net reaches, which no route can leave (run r34's
# detailed route left 13 such markers at flop pins, and each scratch round
# left them again), and against a wire whose distance, the marker's smaller
# side, is at least the layer's spacing. Sign-off's routing check holds such
# nets to the LEF's spacing and found none of run r34's. These markers free no
# net and are kept.
proc rule_only_marker {marker} {
  if {[dict get $marker type] ne "Metal Spacing"} {
    return 0
  }
  set block [ord::get_db_block]
  set insts 0
  set ruled 0
  foreach source [dict get $marker sources] {
    if {[string match inst:* $source]} {
      incr insts
    } elseif {[string match net:* $source]} {
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
        incr ruled
      }
    } else {
      return 0
    }
  }
  if {$ruled == 0} {
    return 0
  }
  if {$insts == 1 && [llength [dict get $marker sources]] == 2} {
    return 1
  }
  if {$insts > 0} {
    return 0
  }
  set layer [[$block getDataBase] getTech]
  set layer [$layer findLayer [dict get $marker layer]]
  if {$layer eq "NULL"} {
    return 0
  }
  lassign [dict get $marker box] x1 y1 x2 y2
  set distance [expr {round(min(abs($x2 - $x1), abs($y2 - $y1)) * [$block getDbUnitsPerMicron])}]
  return [expr {$distance >= [$layer getSpacing]}]
}

# Split markers into those of a net's wider spacing only and the others
proc split_markers {markers} {
  set rule {}
  set other {}
  foreach marker $markers {
    if {[rule_only_marker $marker]} {
      lappend rule $marker
    } else {
      lappend other $marker
    }
  }
  return [list $rule $other]
}

# Pick the nets to route again
# A net without wires, such as one that holds only a macro pin, is held as
# it is. Every marker needs at least one routed net of its own, but for a
# marker of a net's wider spacing only, which is kept.
lassign [split_markers $markers] rule_markers free_markers
puts "route_fix: [llength $rule_markers] markers of a net's wider spacing only are kept,\
  [llength $free_markers] free their nets"
set routed_names $eco_names
foreach marker $free_markers {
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

# Read the rule that follows a path's opcode, if any
proc path_rule {decoder} {
  if {[$decoder peek] != $odb::dbWireDecoder_RULE} {
    return ""
  }
  $decoder next
  return [[[$decoder getRule] getNonDefaultRule] getName]
}

# Read a wire's opcodes as text, with its centerline length
# Patches are read from the wire's data words, since the decoder gives
# their offsets to C++ only.
proc wire_text {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set text {}
  set length 0
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        lappend text [list path [[$decoder getLayer] getName] [$decoder getWireType] \
          [path_rule $decoder]]
        set previous {}
      } \
      $odb::dbWireDecoder_JUNCTION {
        lappend text [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] \
          [$decoder getWireType] [path_rule $decoder]]
        set previous {}
      } \
      $odb::dbWireDecoder_POINT {
        set point [$decoder getPoint]
        lappend text [list point [$decoder getJunctionId] {*}$point]
        if {$previous ne ""} {
          set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) \
            + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
      } \
      $odb::dbWireDecoder_POINT_EXT {
        set point [$decoder getPoint_ext]
        lappend text [list point_ext [$decoder getJunctionId] {*}$point]
        if {$previous ne ""} {
          set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) \
            + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous [lrange $point 0 1]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend text [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } \
      $odb::dbWireDecoder_VIA {
        lappend text [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      } \
      $odb::dbWireDecoder_RECT {
        set index [$decoder getJunctionId]
        set offsets {}
        for {set word 0} {$word < 4} {incr word} {
          lappend offsets [$wire getData [expr {$index + $word}]]
        }
        lappend text [list rect {*}$offsets]
      } \
      default {
        error "opcode $opcode"
      }
  }
  return [list $text $length]
}

# Copy a wire into a net of this block
# Layers, rules and vias are found by name. A via that only the scratch block
# holds is copied into this one. Junctions are mapped to the new wire's own.
proc copy_wire {source_wire net} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $source_wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        set type [$decoder getWireType]
        if {$opcode == $odb::dbWireDecoder_JUNCTION} {
          set junction [dict get $junctions [$decoder getJunctionValue]]
        }
        set rule_name [path_rule $decoder]
        set rule NULL
        if {$rule_name ne ""} {
          set ndr [$block findNonDefaultRule $rule_name]
          if {$ndr eq "NULL"} {
            error "no rule $rule_name"
          }
          set rule [$ndr getLayerRule $layer]
        }
        if {$opcode == $odb::dbWireDecoder_PATH} {
          if {$rule eq "NULL"} {
            $encoder newPath $layer $type
          } else {
            $encoder newPath $layer $type $rule
          }
        } else {
          if {$rule eq "NULL"} {
            $encoder newPath $junction $type
          } else {
            $encoder newPath $junction $type $rule
          }
        }
      } \
      $odb::dbWireDecoder_POINT {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        set name [[$decoder getTechVia] getName]
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          error "no technology via $name"
        }
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
      } \
      $odb::dbWireDecoder_VIA {
        set source_via [$decoder getVia]
        set via [$block findVia [$source_via getName]]
        if {$via eq "NULL"} {
          set via [odb::dbVia_copy $block $source_via]
          puts "route_fix: via [$source_via getName] copied"
        }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      } \
      $odb::dbWireDecoder_RECT {
        set index [$decoder getJunctionId]
        set offsets {}
        for {set word 0} {$word < 4} {incr word} {
          lappend offsets [$source_wire getData [expr {$index + $word}]]
        }
        $encoder addRect {*}$offsets
      } \
      default {
        error "opcode $opcode, which the copy does not handle"
      }
  }
  $encoder end
  return $wire
}

# List the routed signal and clock nets on markers that are not routed yet
proc marker_nets {markers routed_names} {
  set block [ord::get_db_block]
  set added {}
  foreach marker $markers {
    puts "route_fix:   [dict get $marker type] on [dict get $marker layer] at [dict get $marker box]: [dict get $marker sources]"
    foreach source [dict get $marker sources] {
      if {![string match net:* $source]} {
        continue
      }
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
      }
      if {$name ni $routed_names && $name ni $added} {
        lappend added $name
      }
    }
  }
  return $added
}

# Read the router's checker around nets
# Each box is the net's wire, from its points, 1 um wider on every side. The
# checker runs in a session of its own on a copy of the block: in this
# session it keeps the block as it first read it, so that it reported the
# markers of a patch's net again after the patch had mended them.
# Returns the markers that name one of the nets.
proc check_nets {names tag} {
  global work_dir root thread_count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  set index 0
  set jobs {}
  foreach name $names {
    set points {}
    foreach item [lindex [wire_text [[$block findNet $name] getWire]] 0] {
      if {[lindex $item 0] in {point point_ext}} {
        lappend points [lrange $item 2 3]
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set margin $dbu
    set box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    incr index
    lappend jobs [list $name $work_dir/check_${tag}_$index.rpt $box]
  }
  if {[llength $jobs] == 0} {
    return {}
  }
  set handle [open $work_dir/check_$tag.txt w]
  foreach job $jobs {
    lassign $job name report box
    file delete $report
    puts $handle [list $report {*}$box]
  }
  close $handle
  write_db $work_dir/check.odb
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  set log $work_dir/check_$tag.log
  if {[catch {exec env ROUTE_FIX_CHECKS=$work_dir/check_$tag.txt $openroad -no_init -exit -threads $thread_count \
      $root/flow/mrf_engine/route_fix_check.tcl > $log 2>@1} message]} {
    stage_fail "the checker session failed, see $log"
  }
  foreach job $jobs {
    lassign $job name report
    if {![file exists $report]} {
      stage_fail "the checker session wrote no $report, see $log"
    }
    if {[catch {route_markers $report} checked]} {
      stage_fail $checked
    }
    foreach marker $checked {
      if {"net:$name" in [dict get $marker sources] && $marker ni $found} {
        lappend found $marker
      }
    }
  }
  return $found
}

# Route, splice and check, in rounds
# The scratch session holds the other nets as special wiring, and the router
# does not judge corner spacing against special wiring: on run r32 five of
# the 16 nets it routed ended in Corner_Spacing markers against held nets,
# which sign-off's routing check found and the scratch route's own count
# did not. After each splice, the router's checker reads the spliced block,
# where every net is a routed net again, around each routed net, in a
# session of its own. A corner spacing marker between a routed net and
# another net is mended by a patch (route_fix_patch.tcl), and the checker
# reads the block again. A marker left between a routed net and another
# routed signal or clock net frees that net too, and the round repeats,
# three rounds at most; markers left then are reported and left to sign-off.
set round_limit 3
set eco_only 0
set spliced 0
set kept_markers $rule_markers
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
for {set round 1} {1} {incr round} {
  # Write the scratch copy and its net list
  write_def $work_dir/scratch.def
  set handle [open $work_dir/nets.txt w]
  puts $handle [join $routed_names \n]
  close $handle

  # Route them in a second session
  # The scratch session holds every other net as special wiring, which the
  # router leaves as it is, since a plain detailed route of the routed block
  # reroutes every net. It reads the block from DEF because, in sign-off's
  # closing guide (section ECOs), the router crashed on held nets made from
  # the .odb.
  set scratch_log $build_dir/logs/5_5_route_fix_scratch_$round.log
  set scratch_start [clock seconds]
  set failed [catch {exec env ROUTE_FIX_THREADS=$thread_count $openroad -no_init -exit -threads $thread_count \
    $root/flow/mrf_engine/route_fix_scratch.tcl > $scratch_log 2>@1} message]
  set scratch_seconds [expr {[clock seconds] - $scratch_start}]
  puts [exec tail -5 $scratch_log]
  if {$failed} {
    stage_fail "the scratch route failed after $scratch_seconds s, see $scratch_log"
  }
  puts "route_fix: round $round, scratch route done in $scratch_seconds s"

  # Check the scratch route's markers
  if {![file exists $build_dir/5_5_route_fix.violations]} {
    stage_fail "the scratch route wrote no marker count"
  }
  set handle [open $build_dir/5_5_route_fix.violations]
  set violations [string trim [read $handle]]
  close $handle
  if {[catch {route_markers $build_dir/5_5_route_drc.rpt} left]} {
    stage_fail $left
  }
  if {![string is integer -strict $violations] || $violations != [llength $left]} {
    stage_fail "the scratch route counts '$violations' markers, its report holds [llength $left]"
  }
  # Free the other nets on the scratch route's own markers
  # A marker there lies between a routed net and a held one, which the scratch
  # route cannot move, so the held net is routed too in the next round. In the
  # last round, or with no net left to free (a marker against a cell's own
  # shapes), the marker nets keep the detailed route's wires and markers, and
  # a last round routes only the routed ECO's nets, unless an earlier round
  # was spliced already. Run r34's third round left 8 markers, two of them
  # shorts (one to VDD), where the detailed route had left 17 spacing markers
  # and no short. Markers of that last round are spliced with it; the router's
  # checker then counts them, and sign-off's routing check judges them with
  # the detailed route's.
  set last_round [expr {$round >= $round_limit}]
  lassign [split_markers $left] left_rule left_other
  if {[llength $left_rule] > 0} {
    puts "route_fix: round $round, [llength $left_rule] of the scratch route's markers are of a net's wider spacing\
      only and are kept"
  }
  if {[llength $left_other] > 0} {
    set violations [llength $left_other]
    set added [marker_nets $left_other $routed_names]
    if {[llength $added] > 0 && !$last_round} {
      lappend routed_names {*}$added
      puts "route_fix: round $round, $violations markers in the scratch route free [llength $added] more nets: [join $added {, }]"
      continue
    }
    if {!$eco_only && !$spliced} {
      set eco_only 1
      set kept_markers $markers
      set routed_names $eco_names
      puts "flow: WARNING: round $round leaves $violations markers in the scratch route; the marker nets keep the\
        detailed route's wires and its [llength $markers] markers, and the last round routes the\
        [llength $eco_names] nets of the routed ECO only"
      if {[llength $routed_names] == 0} {
        set found {}
        break
      }
      continue
    }
    puts "flow: WARNING: $violations markers left after the scratch route of round $round, spliced with them"
    set last_round 1
  }

  # Note every wire before the splice
  write_def $work_dir/before_$round.def

  # Splice the new wires in place of the old
  set scratch_db [odb::dbDatabase_create]
  odb::read_db $scratch_db $work_dir/routed.odb
  set scratch_block [[$scratch_db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  foreach name $routed_names {
    set net [$block findNet $name]
    set scratch_wire [[$scratch_block findNet $name] getWire]
    set old_length 0
    if {[$net getWire] ne "NULL"} {
      lassign [wire_text [$net getWire]] old_text old_length
      odb::dbWire_destroy [$net getWire]
    }
    if {[catch {copy_wire $scratch_wire $net} message]} {
      stage_fail "copying the wire of $name: $message"
    }
    lassign [wire_text $scratch_wire] scratch_text new_length
    lassign [wire_text [$net getWire]] copy_text
    if {$copy_text ne $scratch_text} {
      stage_fail "the copied wire of $name differs from the scratch route's"
    }
    puts [format "route_fix: %s %.3f um before, %.3f um after, %d opcodes" $name [expr {double($old_length) / $dbu}] \
      [expr {double($new_length) / $dbu}] [llength $copy_text]]
  }
  stage_mark "spliced, round $round"
  set spliced 1

  # Check that only the routed nets changed
  write_def $work_dir/after_$round.def
  if {[catch {changed_def_nets $work_dir/before_$round.def $work_dir/after_$round.def} changed]} {
    stage_fail $changed
  }
  set others {}
  foreach name $changed {
    if {$name ni $routed_names} {
      lappend others $name
    }
  }
  if {[llength $others] > 0} {
    stage_fail "[llength $others] other nets changed: [join [lrange $others 0 9] {, }]"
  }
  puts "route_fix: [llength $changed] nets changed, all of them routed again; every other net is as it was"

  # Read the router's checker around each net of the round, and patch the
  # corner spacing markers
  set found [check_nets $routed_names $round]
  set patched [patch_corners $found $routed_names $patch_overlap]
  if {[llength $patched] > 0} {
    stage_mark "[llength $patched] corner patches, round $round"
    set found [check_nets $routed_names ${round}_patched]
    puts "route_fix: round $round, [llength $patched] corner spacing markers patched"
  }
  lassign [split_markers $found] found_rule found_other
  puts "route_fix: round $round, [llength $found] markers on the routed nets by the router's checker,\
    [llength $found_rule] of them of a net's wider spacing only"
  set added [marker_nets $found_other $routed_names]
  if {[llength $found_other] == 0} {
    break
  }
  if {[llength $added] == 0 || $last_round} {
    puts "flow: WARNING: [llength $found_other] markers left on the routed nets after round $round"
    break
  }
  lappend routed_names {*}$added
  puts "route_fix: round $round frees [llength $added] more nets: [join $added {, }]"
}

# Count the markers that the router's checker found in the last round, and
# the detailed route's markers that were kept, but for those of nets routed
# again
set kept {}
foreach marker $kept_markers {
  set rerouted 0
  foreach source [dict get $marker sources] {
    if {[string match net:* $source] && [string range $source 4 end] in $routed_names} {
      set rerouted 1
    }
  }
  if {!$rerouted} {
    lappend kept $marker
  }
}
set kept_markers $kept
set violations [expr {[llength $found] + [llength $kept_markers]}]
set handle [open $build_dir/5_5_route_fix.violations w]
puts $handle $violations
close $handle
if {$violations > 0} {
  puts "flow: WARNING: $violations routing violations remain after the route fix ([llength $found] found by the\
    checker, [llength $kept_markers] kept from the detailed route)"
}
write_db $build_dir/5_5_route_fix.odb
