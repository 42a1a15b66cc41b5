# Copy with too many SLVT cells

source [file join [file dirname [info script]] broken_copy.tcl]
read_broken_db vt_share_broken
set db [ord::get_db]
set share 0.30

# Count the logic cells
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set logic {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $physical_types} {
    continue
  }
  lappend logic $inst
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

# Swap LVT and RVT cells for their SLVT twins until the share is reached
# The twins have the same footprint, as a timing repair would use them.
set target [expr {int(ceil($share * [llength $logic]))}]
set swapped 0
foreach inst $logic {
  if {$slvt >= $target} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  incr slvt
  incr swapped
}
if {$slvt < $target} {
  puts "vt_share_broken: FAILED: only $slvt of [llength $logic] cells could be made SLVT"
  exit 1
}
puts "vt_share_broken: $swapped cells swapped to SLVT, $slvt of [llength $logic] now SLVT"
write_db $::env(BROKEN_OUT)
