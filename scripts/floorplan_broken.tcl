# Broken floorplan copy

source [file join [file dirname [info script]] broken_copy.tcl]
read_broken_db floorplan_broken

# Turn the first mirrored macro to R0 in place
set turned ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocationOrient R0
    $inst setPlacementStatus $status
    set turned [$inst getName]
    break
  }
}
if {$turned eq ""} {
  puts "floorplan_broken: FAILED: no macro in MY to turn"
  exit 1
}
puts "floorplan_broken: $turned turned from MY to R0"
write_db $::env(BROKEN_OUT)
