# mrf_engine supply mesh at the core's edge, a metal ECO on the routed database
#
# The mesh lays one M8 strap, 0.2 um wide, centred on each rail (power.tcl).
# pdngen clips the strap over the top rail at the core's edge to 0.109 um, and
# the top rail's via stacks put their M8 pads, 0.04 um tall and centred on the
# rail, 11 nm above the clipped strap. The steps break the deck's minimum
# feature length of M8 (M8.L.1), and the clipped width, under 0.12 um, asks
# 0.08 um of spacing to the next strap (M8.S.5), which lies 0.07 um away. This
# step lays each such strap again at the mesh's full width, centred on its
# rail, so that the pads lie inside it and it has the spacing and edges of
# every other strap. The strap stands 0.1 um above the core, inside the die;
# signals use M1 to M7 only, so no routed wire meets it.

proc widen_edge_straps {strap_width} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m8 [$tech findLayer M8]
  set dbu [$tech getDbUnitsPerMicron]
  set width [expr {round($strap_width * $dbu)}]
  set half [expr {$width / 2}]
  set core [$block getCoreArea]
  set edges [list [$core yMin] [$core yMax]]
  # A rail is 0.018 um wide, so a strap clipped at the core lies within this
  # of the core's edge
  set near [expr {round(0.02 * $dbu)}]
  set widened 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m8 || [$box getWireShapeType] ne "STRIPE"} { continue }
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$y1 - $y0 >= $width || [$box getDX] <= [$box getDY]} { continue }
        set rail {}
        foreach edge $edges {
          if {abs($y0 - $edge) <= $near || abs($y1 - $edge) <= $near} { set rail $edge }
        }
        if {$rail eq {}} {
          error "power edge: $net_name M8 strap [expr {$y1 - $y0}] dbu wide at y $y0 to $y1 is narrow but not at the core's edge"
        }
        set x0 [$box xMin]
        set x1 [$box xMax]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire $m8 $x0 [expr {$rail - $half}] $x1 [expr {$rail + $half}] STRIPE
        puts [format "power edge: %s M8 strap x %.3f to %.3f, y %.3f to %.3f laid again at y %.3f to %.3f" \
          $net_name [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] \
          [expr {double($y1) / $dbu}] [expr {double($rail - $half) / $dbu}] [expr {double($rail + $half) / $dbu}]]
        incr widened
      }
    }
  }
  puts "power edge: $widened M8 straps at the core's edge laid at the full width"
  return $widened
}
