# mrf_engine power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and their via stacks
# M8 and M9 carry the supply, M3 to M7 none. The rails rise to every M9 strap
# by a via stack two cuts wide, so that a stack blocks a few tracks on each
# layer under the strap instead of the strap's whole width. Each rail meets a
# strap of its net every 5.4 um, because a rail (28 ohm/um) that ends at a
# macro is fed from one side only.
define_pdn_grid -name rails -voltage_domains CORE -pins M9
add_pdn_stripe -grid rails -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid rails -layers {M1 M2}
add_pdn_connect -grid rails -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# Mesh
# An M8 strap of the rail's net, 0.2 um wide and centred on it, over every
# rail but the one on the core's bottom edge: VDD rails lie at 0.27 um above
# the core's bottom edge plus multiples of 0.54 um, VSS rails at multiples of
# 0.54 um, and the straps start over the first VDD rail. pdngen clips the
# strap over the top rail at the core's edge to 0.109 um; the final stage lays
# it again at 0.2 um by a metal ECO (power_edge.tcl). The bottom rail's
# stacks rise to the M9 straps with pads of their own. A strap 0.2 um wide
# leaves 0.07 um to the next one, so each rail's stack meets only a strap of
# its own net on M8, and the straps stay under the 0.5 um width from which the
# deck asks 0.5 um of spacing. M8 spreads the current sideways between the M9
# straps, which the bumps feed only every 50 um, also across the SRAMs. The
# M8 to M9 vias keep to the stacks' two cuts in one row, the same cuts as a
# rail's stack where that stands. M8 sits in a grid of its own: in the rail
# grid pdngen takes the rows between M8 straps for unrepaired channels
# (PDN-0179).
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 0.2 -spacing 0.07 -pitch 0.54 -offset 0.27 -starts_with POWER
add_pdn_stripe -grid mesh -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid mesh -layers {M8 M9} -max_rows 1 -max_columns 2 -cut_pitch {0.114 0.114}

# Macro grid
# The SRAMs' M4 supply pins run east-west across each macro, under M8 straps
# of the same pitch pattern as the core's. A pin rises to an M8 strap of its
# own net, where one lies over it, by a stack as narrow as the rails'; pdngen
# leaves out the stacks that would meet a strap of the other net.
define_pdn_grid -name sram -macro -cells $sram_macros -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M8} -max_columns 2 -cut_pitch {0.114 0.114}

# Where a rail's stack and the mesh put V8 cuts at one place (the same cuts,
# or, along the top rail, whose M8 strap is cut at the core's edge, cuts
# 0.03 um apart), keep the first via and leave out any later one whose cuts
# overlap a kept via's cuts or stand closer than the deck's 0.057 um to them.
proc drop_clashing_v8 {} {
  set tech [ord::get_db_tech]
  set v8 [$tech findLayer V8]
  set space [expr {round(0.057 * [$tech getDbUnitsPerMicron])}]
  set bin 1000
  foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    set kept [dict create]
    set removed 0
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} { continue }
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        set cuts {}
        foreach cut [$via getBoxes] {
          if {[$cut getTechLayer] eq $v8} {
            lappend cuts [list [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]]
          }
        }
        if {$cuts eq {}} { continue }
        set clash 0
        foreach cut $cuts {
          lassign $cut x0 y0 x1 y1
          for {set bx [expr {($x0 - $space) / $bin}]} {$bx <= ($x1 + $space) / $bin} {incr bx} {
            for {set by [expr {($y0 - $space) / $bin}]} {$by <= ($y1 + $space) / $bin} {incr by} {
              if {![dict exists $kept "$bx $by"]} { continue }
              foreach other [dict get $kept "$bx $by"] {
                lassign $other u0 v0 u1 v1
                if {$u0 < $x1 + $space && $x0 < $u1 + $space && $v0 < $y1 + $space && $y0 < $v1 + $space} { set clash 1 }
              }
            }
          }
        }
        if {$clash} {
          odb::dbSBox_destroy $box
          incr removed
          continue
        }
        foreach cut $cuts {
          lassign $cut x0 y0 x1 y1
          for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
              dict lappend kept "$bx $by" $cut
            }
          }
        }
      }
    }
    puts "power: $removed M8 to M9 vias of $net_name left out where a via of the other grid has its cuts"
  }
}

pdngen
drop_clashing_v8
global_connect
