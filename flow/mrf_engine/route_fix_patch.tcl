# mrf_engine corner patches of the route fix stage
#
# The scratch route does not judge corner spacing against held nets. Where a
# routed net's wire ends on one track just where another net's wire begins on
# the next track, the two convex corners face each other across the tracks'
# gap with no parallel run (on M3 18 nm, where the deck asks 20 nm corner to
# corner). Such places lie at pin accesses, which a new route keeps. A patch
# that lengthens the routed net's shape past the other corner gives the two
# shapes a parallel run, where the layer's spacing, which the gap meets,
# applies instead.

# The boxes of a net's wire on one layer: segments and via pads
proc net_layer_boxes {net layer} {
  set boxes {}
  set walker [odb::dbWirePathItr]
  $walker begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $path_shape]
        set x [$point getX]
        set y [$point getY]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[$shape getTechLayer] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach object [list $walker $path $path_shape] {
    $object -delete
  }
  return $boxes
}

# Lengthen a routed net's shape at each corner spacing marker
# Of the routed net's shapes (names) and the other net's shapes on the
# marker's layer within the corner distance of the marker, the pair with no
# parallel run, the layer's spacing or more across the tracks and the least
# distance along them is taken. The routed net's shape is lengthened along its
# track to overlap the other shape by the overlap length, as a patch of the
# net's wire. Returns the markers patched.
proc patch_corners {markers names overlap} {
  set block [ord::get_db_block]
  set tech [[$block getDataBase] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set overlap [expr {round($overlap * $dbu)}]
  set patched {}
  foreach marker $markers {
    if {[dict get $marker type] ne "Corner Spacing"} {
      continue
    }
    set layer [$tech findLayer [dict get $marker layer]]
    set ours ""
    set other ""
    foreach source [dict get $marker sources] {
      if {![string match net:* $source]} {
        continue
      }
      set name [string range $source 4 end]
      if {$ours eq "" && $name in $names} {
        set ours $name
      } else {
        set other $name
      }
    }
    if {$ours eq "" || $other eq "" || $layer eq "NULL"} {
      puts "route_fix: corner marker at [dict get $marker box] names no routed net and another net, left as it is"
      continue
    }
    set other_net [$block findNet $other]
    if {$other_net eq "NULL" || [$other_net getWire] eq "NULL"} {
      puts "route_fix: corner marker at [dict get $marker box]: $other has no wire, left as it is"
      continue
    }
    lassign [lmap value [dict get $marker box] {expr {round($value * $dbu)}}] mx0 my0 mx1 my1
    set reach [expr {round(0.03 * $dbu)}]
    set near {}
    foreach name [list $ours $other] {
      set boxes {}
      foreach box [net_layer_boxes [$block findNet $name] $layer] {
        lassign $box x0 y0 x1 y1
        if {$x1 >= $mx0 - $reach && $x0 <= $mx1 + $reach && $y1 >= $my0 - $reach && $y0 <= $my1 + $reach} {
          lappend boxes $box
        }
      }
      lappend near $boxes
    }
    # Along the tracks is y on a vertical layer, x on a horizontal one
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set spacing [$layer getSpacing]
    set best ""
    foreach b [lindex $near 0] {
      foreach c [lindex $near 1] {
        if {$vertical} {
          lassign $b a0 b0 a1 b1
          lassign $c c0 d0 c1 d1
        } else {
          lassign $b b0 a0 b1 a1
          lassign $c d0 c0 d1 c1
        }
        # a, c across the tracks; b, d along them
        set gap [expr {max($c0 - $a1, $a0 - $c1)}]
        set along [expr {max($d0 - $b1, $b0 - $d1)}]
        if {$gap < $spacing || $along < 0} {
          continue
        }
        if {$best eq "" || $along < [lindex $best 0]} {
          if {$d0 >= $b1} {
            set span [list $b1 [expr {$d0 + $overlap}]]
          } else {
            set span [list [expr {$d1 - $overlap}] $b0]
          }
          set best [list $along $a0 $a1 {*}$span]
        }
      }
    }
    if {$best eq ""} {
      puts "route_fix: no corner pair of $ours and $other at the marker at [dict get $marker box], left as it is"
      continue
    }
    lassign $best along a0 a1 s0 s1
    if {$vertical} {
      set patch [list $a0 $s0 $a1 $s1]
    } else {
      set patch [list $s0 $a0 $s1 $a1]
    }
    # A path of one point at the patch's centre, with the patch around it
    lassign $patch px0 py0 px1 py1
    set cx [expr {($px0 + $px1) / 2}]
    set cy [expr {($py0 + $py1) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [[$block findNet $ours] getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $cx $cy
    $encoder addRect [expr {$px0 - $cx}] [expr {$py0 - $cy}] [expr {$px1 - $cx}] [expr {$py1 - $cy}]
    $encoder end
    $encoder -delete
    puts [format "route_fix: %s patched on %s at %.3f %.3f to %.3f %.3f against %s" $ours [$layer getName] \
      [expr {double($px0) / $dbu}] [expr {double($py0) / $dbu}] [expr {double($px1) / $dbu}] [expr {double($py1) / $dbu}] $other]
    lappend patched $marker
  }
  return $patched
}
