# Broken floorplan copy

foreach name {BROKEN_DB BROKEN_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "floorplan_broken: FAILED: $name is not set"
    exit 1
  }
}
if {![file exists $::env(BROKEN_DB)]} {
  puts "floorplan_broken: FAILED: no database $::env(BROKEN_DB)"
  exit 1
}
read_db $::env(BROKEN_DB)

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
