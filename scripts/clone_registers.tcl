# Register cloning in OpenROAD

proc clone_is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc clone_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc clone_is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

proc clone_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc clone_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc clone_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of the reset distribution: fed from the reset port, or from another
# reset flop, through repeaters alone
proc clone_reset_registers {reset_port} {
  set block [ord::get_db_block]
  set found [dict create]
  set queue [list [[$block findBTerm $reset_port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clone_is_repeater $inst]} {
        set out [clone_output_net $inst]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } elseif {[clone_is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        set name [$inst getName]
        if {![dict exists $found $name]} {
          dict set found $name 1
          set out [clone_pin_net $inst QN]
          if {$out ne "NULL"} {
            lappend queue $out
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Leaves of a register's output through repeaters, with their parity
# Each leaf is {kind name x y parity}; kind is pin or port. The register's
# own scan pins are no leaves.
proc clone_leaves {inst} {
  set leaves {}
  set repeaters {}
  set start [clone_pin_net $inst QN]
  if {$start eq "NULL"} {
    return [list {} {}]
  }
  set queue [list [list $start 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      # Skip scan pins
      # A QN feeds its own SI before stitching and the next flop's SI after,
      # and neither is a datapath sink.
      if {$pin in {SI SE} && [clone_is_flop $sink]} {
        continue
      }
      if {[clone_is_repeater $sink]} {
        lappend repeaters $sink
        set out [clone_output_net $sink]
        if {$out ne "NULL"} {
          lappend queue [list $out [expr {$parity ^ [clone_is_inverter $sink]}]]
        }
        continue
      }
      lassign [clone_location $sink] x y
      lappend leaves [list pin "[$sink getName]/$pin" $x $y $parity]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend leaves [list port [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $parity]
    }
  }
  return [list $leaves $repeaters]
}

# Write every register above the limit, with its leaves and placed slack
proc clone_dump {path limit reset_port} {
  set block [ord::get_db_block]
  set reset [clone_reset_registers $reset_port]
  set handle [open $path w]
  set count 0
  foreach inst [$block getInsts] {
    if {![clone_is_flop $inst]} {
      continue
    }
    set name [$inst getName]
    lassign [clone_leaves $inst] leaves repeaters
    set inputs [llength [lsearch -all -index 0 $leaves pin]]
    if {$inputs <= $limit} {
      continue
    }
    set slack [get_property [sta::find_pin "$name/QN"] slack_max]
    set kind datapath
    if {$name in $reset} {
      set kind reset
    }
    lassign [clone_location $inst] x y
    puts $handle [join [list register $name [[$inst getMaster] getName] $kind $x $y \
      [format %.1f $slack] $inputs] \t]
    foreach leaf $leaves {
      puts $handle [join [linsert $leaf 0 leaf $name] \t]
    }
    incr count
  }
  close $handle
  puts "clone_registers: $count registers above $limit inputs, [llength $reset] reset registers"
}

# Count the datapath registers still above the limit, from a fresh dump
proc clone_datapath_above {path limit reset_port} {
  clone_dump $path $limit $reset_port
  set handle [open $path]
  set count [regexp -all -line {^register\t\S+\t\S+\tdatapath\t} [read $handle]]
  close $handle
  return $count
}

# Rebuild the fanout of each planned register, one driver per group
proc clone_apply {path} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set inverter [$db findMaster INVx2_ASAP7_75t_L]
  set groups [dict create]
  set members [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      group {
        lassign $fields - register group driver x y
        dict set groups $register $group [list $driver $x $y]
      }
      member {
        lassign $fields - register group kind name parity
        dict lappend members $register [list $group $kind $name $parity]
      }
    }
  }
  close $handle

  set clones 0
  dict for {register placements} $groups {
    set original [$block findInst $register]
    lassign [clone_leaves $original] leaves repeaters
    set nets [dict create]
    set inverters [dict create]

    # Create the drivers
    dict for {group placement} $placements {
      lassign $placement driver x y
      if {$driver eq $register} {
        set flop $original
        set net [clone_pin_net $original QN]
      } else {
        set flop [odb::dbInst_create $block [$original getMaster] $driver]
        set net [odb::dbNet_create $block "${driver}_QN"]
        [$flop findITerm QN] connect $net
        [$flop findITerm SI] connect $net
        $flop setLocation [expr {round($x)}] [expr {round($y)}]
        $flop setPlacementStatus PLACED
        incr clones
      }
      dict set nets $group $net
    }

    # Move each leaf to its group, inverted leaves behind one inverter a group
    foreach member [dict get $members $register] {
      lassign $member group kind name parity
      set net [dict get $nets $group]
      if {$parity} {
        if {![dict exists $inverters $group]} {
          lassign [dict get $placements $group] driver x y
          # Number the inverter where an earlier round used the name
          set inverter_name "${driver}_inv"
          for {set index 2} {[$block findInst $inverter_name] ne "NULL"} {incr index} {
            set inverter_name "${driver}_inv$index"
          }
          set inst [odb::dbInst_create $block $inverter $inverter_name]
          [$inst findITerm A] connect $net
          set out [odb::dbNet_create $block "${inverter_name}_Y"]
          [$inst findITerm Y] connect $out
          $inst setLocation [expr {round($x)}] [expr {round($y)}]
          $inst setPlacementStatus PLACED
          dict set inverters $group $out
        }
        set net [dict get $inverters $group]
      }
      if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        $bterm disconnect
        $bterm connect $net
      } else {
        set split [string last / $name]
        set iterm [[$block findInst [string range $name 0 [expr {$split - 1}]]] \
          findITerm [string range $name [expr {$split + 1}] end]]
        $iterm disconnect
        $iterm connect $net
      }
    }

    # Loop the scan input back from the register's own output again
    # Placement may have buffered it behind a repeater that goes below.
    set scan_in [$original findITerm SI]
    $scan_in disconnect
    $scan_in connect [clone_pin_net $original QN]

    # Remove the old repeaters, which now drive nothing
    set dangling {}
    foreach repeater $repeaters {
      set out [clone_output_net $repeater]
      if {$out ne "NULL"} {
        lappend dangling $out
      }
      odb::dbInst_destroy $repeater
    }
    foreach net $dangling {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }

  # Join the clones to the final nets of their originals
  # A clone's data input may itself have moved to another register's group.
  dict for {register placements} $groups {
    set original [$block findInst $register]
    dict for {group placement} $placements {
      set driver [lindex $placement 0]
      if {$driver ne $register} {
        set flop [$block findInst $driver]
        foreach pin {CLK D SE} {
          [$flop findITerm $pin] connect [clone_pin_net $original $pin]
        }
      }
    }
  }
  puts "clone_registers: [dict size $groups] registers cloned, $clones clones added"
}
