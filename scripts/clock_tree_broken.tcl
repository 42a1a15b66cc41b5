# Clock tree with one slow leaf

source [file join [file dirname [info script]] broken_copy.tcl]
source [file join [file dirname [info script]] ../flow/lib/query.tcl]
read_broken_db clock_tree_broken
set block [ord::get_db_block]

# Find the leaf buffer that clocks the most registers
set leaf ""
set leaf_registers 0
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![is_repeater $inst] && ![regexp {^(ICG|CKINV)} $master]} {
      continue
    }
    set output [output_iterm $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set next [$output getNet]
    lappend queue $next

    # Only a buffer can be swapped for the weak buffer without inverting its branch
    if {![string match BUF* $master]} {
      continue
    }
    set registers 0
    foreach load [$next getITerms] {
      if {[$load isInputSignal] && [regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > $leaf_registers} {
      set leaf $inst
      set leaf_registers $registers
    }
  }
}
if {$leaf eq ""} {
  puts "clock_tree_broken: FAILED: no clock buffer drives a register, the database has no clock tree"
  exit 1
}

# Swap it for the weakest buffer of the kit
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
if {$weak eq "NULL"} {
  puts "clock_tree_broken: FAILED: no HB1xp67_ASAP7_75t_L master"
  exit 1
}
set old [[$leaf getMaster] getName]
$leaf swapMaster $weak
puts "clock_tree_broken: [$leaf getName] ($leaf_registers registers) resized from $old to [$weak getName]"
write_db $::env(BROKEN_OUT)
