# Stage report copy with a stray clock gate

source [file join [file dirname [info script]] broken_copy.tcl]
source [file join [file dirname [info script]] ../flow/lib/query.tcl]
read_broken_db stage_balance_broken
set block [ord::get_db_block]

# Find the out_format gate
# The clock stage splits it into copies named after it, so the gate of the RTL is taken by its full name.
set gate [$block findInst u_out_format.u_out_format_gate.u_icg]
if {$gate eq "NULL"} {
  puts "stage_balance_broken: FAILED: no instance u_out_format.u_out_format_gate.u_icg"
  exit 1
}

# Take the first register below it
set flop ""
foreach net [nets_through_repeaters [[$gate findITerm GCLK] getNet]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      set flop [$iterm getInst]
      break
    }
  }
  if {$flop ne ""} {
    break
  }
}
if {$flop eq ""} {
  puts "stage_balance_broken: FAILED: [$gate getName] clocks no register"
  exit 1
}

# Clock it through a copy of the gate that no stage is named after
set spare [odb::dbInst_create $block [$gate getMaster] u_out_format.u_spare_gate.u_icg]
foreach pin {CLK ENA SE} {
  [$spare findITerm $pin] connect [[$gate findITerm $pin] getNet]
}
set spare_clock [odb::dbNet_create $block u_out_format.spare_clk]
[$spare findITerm GCLK] connect $spare_clock
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect $spare_clock
lassign [$flop getLocation] x y
$spare setLocation $x $y
$spare setPlacementStatus PLACED
puts "stage_balance_broken: [$flop getName] moved from [$gate getName] to [$spare getName]"
write_db $::env(BROKEN_OUT)
