# SLVT share and utilization

source [file join [file dirname [info script]] ../flow/mrf_engine/setup.tcl]
set slvt_limit 0.28

if {![info exists ::env(VT_DB)] || $::env(VT_DB) eq ""} {
  puts "vt_share: FAILED: VT_DB is not set"
  exit 1
}
set database $::env(VT_DB)
if {![file exists $database]} {
  puts "vt_share: FAILED: no database $database"
  exit 1
}
puts "vt_share: reading $database"
read_db $database
set block [ord::get_db_block]

# Name each cell library by its threshold voltage
# The flow reads one LEF per flavor, so a master's library gives its flavor.
foreach flavor $vt_flavors lef $cell_lefs {
  set vt_of_lib([file rootname [file tail $lef]]) [dict get $vt_names $flavor]
}

# Count the logic cells by flavor
# Taps and fillers carry no logic and are left out, by their LEF class.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set counts [dict create LVT 0 RVT 0 SLVT 0]
set cells 0
set placed 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] * 1e-6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in $physical_types} {
    continue
  }
  set lib [[$master getLib] getName]
  if {![info exists vt_of_lib($lib)]} {
    puts "vt_share: FAILED: [$inst getName] is a [$master getName] from library $lib, which has no flavor"
    exit 1
  }
  dict incr counts $vt_of_lib($lib)
  incr cells
  if {[$inst isPlaced]} {
    incr placed
  }
  set cell_area [expr {$cell_area + $area}]
}
if {$cells == 0} {
  puts "vt_share: FAILED: no standard cells in $database"
  exit 1
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] * 1e-6}]
set share [expr {double([dict get $counts SLVT]) / $cells}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$placed < $cells} {
  puts "vt_share: $placed of $cells logic cells are placed, the share counts all of them"
}
dict for {vt count} $counts {
  puts [format "vt_share: %-4s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts [format "vt_share: utilization %.4f (cells %.1f um2 and macros %.1f um2 over core %.1f um2)" \
  $utilization $cell_area $macro_area $core_area]
puts [format "vt_share: SLVT share %.4f of %d logic cells, limit %.2f" $share $cells $slvt_limit]
if {$share > $slvt_limit} {
  puts "vt_share: FAILED: SLVT share above the limit"
  exit 1
}
puts "vt_share: passed"
