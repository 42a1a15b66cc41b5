# Design queries

# Instances whose master matches a pattern
proc instances_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Instances whose name matches a pattern
proc instances_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Sort instances by the first index in their names
proc sort_by_index {insts} {
  set keyed {}
  foreach inst $insts {
    if {![regexp {(\d+)} [regsub -all {_ASAP7.*} [$inst getName] ""] -> index]} {
      error "no index in [$inst getName]"
    }
    lappend keyed [list $index $inst]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

# Signal output pin of an instance
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffers and inverters pass a signal on
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# A net and every net that repeaters drive from it, in walk order
proc nets_through_repeaters {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        set out [output_iterm [$iterm getInst]]
        if {$out ne "" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $nets
}

# Flops whose data input comes from a port, through repeaters
proc flops_after_port {bterm} {
  set found {}
  foreach net [nets_through_repeaters [$bterm getNet]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] \
          && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Flops that drive a port, through repeaters
proc flops_before_port {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
      return [list $driver]
    }
    if {![is_repeater $driver]} {
      return {}
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

# Ports whose names match a pattern, in bit order
proc ports_matching {pattern} {
  set keyed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend keyed [list [regsub {\[\d+\]$} $name ""] $bit $bterm]
    }
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

