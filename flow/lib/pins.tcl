# Pin rows

# Snap a coordinate to a layer's routing tracks
proc snap_to_track {layer_name value direction} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$direction eq "x"} {
    set origins [$grid getGridX]
  } else {
    set origins [$grid getGridY]
  }
  set first [lindex $origins 0]
  set pitch [expr {[lindex $origins 1] - $first}]
  set steps [expr {round(($value * $dbu - $first) / double($pitch))}]
  return [expr {($first + $steps * $pitch) / double($dbu)}]
}

# Spread ports evenly over a stretch of one edge, alternating two layers
# A west or east edge takes horizontal layers, a north or south edge vertical ones.
proc place_pin_row {bterms edge from to layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set count [llength $bterms]
  if {$count == 0} {
    error "place_pin_row: no ports for the $edge edge"
  }
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach bterm $bterms {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer_width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    switch $edge {
      west {
        set location [list 0 [snap_to_track $layer $along y]]
        set size [list 0.3 $layer_width]
      }
      east {
        set location [list $width [snap_to_track $layer $along y]]
        set size [list 0.3 $layer_width]
      }
      south {
        set location [list [snap_to_track $layer $along x] 0]
        set size [list $layer_width 0.3]
      }
      north {
        set location [list [snap_to_track $layer $along x] $height]
        set size [list $layer_width 0.3]
      }
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}
