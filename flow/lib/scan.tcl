# Scan flop swap

# Swap every DFFHQN for the SDFH of the same drive and flavor
# SE joins the scan enable port and SI loops back from the flop's own QN, so
# a flop holds its function and timing until the chains are stitched.
proc swap_scan_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
      error "swap_scan_flops: no SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]"
    }

    # Keep the nets of the shared pins
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {[dict get $nets QN] ne "NULL"} {
      [$scan_inst findITerm SI] connect [dict get $nets QN]
    } else {
      [$scan_inst findITerm SI] connect $enable_net
    }
    incr swapped
  }
  puts "swap_scan_flops: $swapped flops swapped"
  return $swapped
}

# Instance that drives a net, or an empty string
proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Port that drives a net through buffers, or an empty string
proc scan_source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Walk a set of flops in lanes, with the lane count that gives the shortest wire
proc scan_walk_lanes {flops} {
  set length [llength $flops]
  set flops [lsort -real -index 1 $flops]
  set best ""
  for {set lanes 1} {$lanes <= min(16, $length)} {incr lanes} {
    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set members [lrange $flops [expr {$lane * $length / $lanes}] [expr {($lane + 1) * $length / $lanes - 1}]]
      set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
      lappend order {*}[lsort -real -index 2 $direction $members]
    }
    set wire 0.0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
      set wire [expr {$wire + abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}]
    }
    if {$best eq "" || $wire < [lindex $best 0]} {
      set best [list $wire $lanes $order]
    }
  }
  return $best
}

# Stitch every SDFH into 16 chains by placement
# The flops sorted by x are cut into 16 strips of equal count, chain 0 in the
# west. Each strip is walked in lanes of equal count, north in even lanes and
# south in odd ones, with the lane count that gives the shortest wire.
# SDFH has only QN, so every flop inverts the shifted bit.
# Given the clock arrival of each flop (a dict of instance name to ps), a
# strip is walked from its latest clocks to its earliest instead, in steps of
# arrival_step_ps, with the lanes inside each step. A shift bit then never
# passes to a flop clocked later by more than one step, so the short QN to SI
# hops hold without delay buffers.
# With an output buffer (a list of cell, input pin and output pin), each
# scan_out port is driven through a buffer of its own placed at the port.
# Given clock clusters as well (a dict of instance name to the clock net that
# feeds it), the flops are taken cluster by cluster: the strips are cut from
# the clusters sorted by centre, and a strip walks its clusters from the
# latest mean arrival to the earliest, so that most hops stay on one leaf net.
proc stitch_scan_chains {scan_enable_port chain_list {arrival {}} {arrival_step_ps 10.0} {out_buffer {}} {clusters {}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set chain_count 16

  # Check the scan ports
  if {[$block findBTerm $scan_enable_port] eq "NULL"} {
    error "stitch_scan_chains: no port $scan_enable_port"
  }
  foreach prefix {scan_in scan_out} {
    set ports [lsearch -all -inline -regexp [lmap bterm [$block getBTerms] {$bterm getName}] "^$prefix\\\[\\d+\\\]$"]
    if {[llength $ports] != $chain_count} {
      error "stitch_scan_chains: [llength $ports] $prefix ports, the chain count is $chain_count"
    }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      if {[$block findBTerm "$prefix\[$chain\]"] eq "NULL"} {
        error "stitch_scan_chains: no port $prefix\[$chain\]"
      }
    }
  }

  # Collect the flops and check their outputs, enables and clocks
  # In shift every clock gate is held open by scan_en on its SE pin, so a
  # flop shifts when its clock passes only buffers and such gates.
  set flops {}
  set enable_ok [dict create]
  set clock_ok [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
      error "stitch_scan_chains: [$inst getName] is a $master, which no chain can hold"
    }
    if {![string match SDFH* $master]} {
      continue
    }
    set name [$inst getName]
    if {[[$inst findITerm QN] getNet] eq "NULL"} {
      error "stitch_scan_chains: $name has no net on QN"
    }
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $enable_ok $net]} {
      if {[scan_source_port $net] ne $scan_enable_port} {
        error "stitch_scan_chains: the SE pin of $name is not driven by $scan_enable_port"
      }
      dict set enable_ok $net 1
    }
    set net [[$inst findITerm CLK] getNet]
    set path {}
    while {![dict exists $clock_ok $net]} {
      if {$net eq "NULL"} {
        error "stitch_scan_chains: the clock of $name is not connected"
      }
      lappend path $net
      if {[scan_source_port $net] ne ""} {
        break
      }
      set driver [scan_net_driver $net]
      set kind [expr {$driver eq "" ? "no driver" : "[[$driver getMaster] getName] [$driver getName]"}]
      if {[string match BUF* $kind]} {
        set net [[$driver findITerm A] getNet]
      } elseif {[string match ICG* $kind] && [scan_source_port [[$driver findITerm SE] getNet]] eq $scan_enable_port} {
        set net [[$driver findITerm CLK] getNet]
      } else {
        error "stitch_scan_chains: the clock of $name comes from $kind on net [$net getName], which shift cannot open"
      }
    }
    foreach net $path {
      dict set clock_ok $net 1
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set count [llength $flops]
  if {$count < $chain_count} {
    error "stitch_scan_chains: $count scan flops for $chain_count chains"
  }

  # Cut the strips and order each one
  set flops [lsort -real -index 1 $flops]
  if {[dict size $clusters]} {
    set members [dict create]
    foreach flop $flops {
      set name [[lindex $flop 0] getName]
      if {![dict exists $clusters $name]} {
        error "stitch_scan_chains: no clock cluster for $name"
      }
      dict lappend members [dict get $clusters $name] $flop
    }
    set centres {}
    dict for {key group} $members {
      set x [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 1}]] / [llength $group]}]
      lappend centres [list $key $x]
    }
    set flops {}
    foreach centre [lsort -real -index 1 $centres] {
      lappend flops {*}[dict get $members [lindex $centre 0]]
    }
  }
  set handle [open $chain_list w]
  puts $handle "# chain position instance"
  set first 0
  set total 0.0
  if {[dict size $arrival]} {
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / double([dict size $arrival])}]
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$count / $chain_count + ($chain < $count % $chain_count)}]
    set strip [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length
    if {[dict size $clusters]} {
      set members [dict create]
      foreach flop $strip {
        dict lappend members [dict get $clusters [[lindex $flop 0] getName]] $flop
      }
      set steps [dict create]
      dict for {key group} $members {
        set names [lmap flop $group {[lindex $flop 0] getName}]
        set mean_arrival [expr {[tcl::mathop::+ {*}[lmap name $names {dict get $arrival $name}]] / [llength $names]}]
        set y [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 2}]] / [llength $group]}]
        dict lappend steps [expr {int(floor($mean_arrival / $arrival_step_ps))}] [list $y $group]
      }
      set groups {}
      set upward 1
      foreach step [lsort -integer -decreasing [dict keys $steps]] {
        set ordered [lsort -real -index 0 [dict get $steps $step]]
        if {!$upward} {
          set ordered [lreverse $ordered]
        }
        set upward [expr {!$upward}]
        foreach entry $ordered {
          lappend groups [lindex $entry 1]
        }
      }
    } elseif {[dict size $arrival]} {
      set steps [dict create]
      foreach flop $strip {
        set name [[lindex $flop 0] getName]
        if {![dict exists $arrival $name]} {
          error "stitch_scan_chains: no clock arrival for $name"
        }
        dict lappend steps [expr {int(floor([dict get $arrival $name] / $arrival_step_ps))}] $flop
      }
      set groups [lmap step [lsort -integer -decreasing [dict keys $steps]] {dict get $steps $step}]
    } else {
      set groups [list $strip]
    }
    set order {}
    set wire 0.0
    set lanes 0
    foreach group $groups {
      lassign [scan_walk_lanes $group] group_wire group_lanes group_order

      # Enter each step at its end nearer the last flop
      if {[llength $order]} {
        set from [lindex $order end]
        set head [lindex $group_order 0]
        set tail [lindex $group_order end]
        set to_head [expr {abs([lindex $from 1] - [lindex $head 1]) + abs([lindex $from 2] - [lindex $head 2])}]
        set to_tail [expr {abs([lindex $from 1] - [lindex $tail 1]) + abs([lindex $from 2] - [lindex $tail 2])}]
        if {$to_tail < $to_head} {
          set group_order [lreverse $group_order]
        }
        set wire [expr {$wire + min($to_head, $to_tail)}]
      }
      lappend order {*}$group_order
      set wire [expr {$wire + $group_wire}]
      incr lanes $group_lanes
    }

    # End the chain on a flop clocked near the mean
    # Ordered from the latest clocks to the earliest, a chain would end on
    # its earliest flop, and scan_out makes that flop a port register: in run
    # r15 the chain ends lay up to 58 ps ahead of the mean at SS, where
    # sign-off allows 5% of the period. Of the flops within one step of the
    # mean, the one nearest the last flop moves to the end.
    if {[dict size $arrival]} {
      set last [lindex $order end]
      set best -1
      set index 0
      foreach flop $order {
        set offset [expr {abs([dict get $arrival [[lindex $flop 0] getName]] - $mean)}]
        if {$offset <= $arrival_step_ps} {
          set distance [expr {abs([lindex $flop 1] - [lindex $last 1]) + abs([lindex $flop 2] - [lindex $last 2])}]
          if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        incr index
      }
      if {$best < 0} {
        error "stitch_scan_chains: chain $chain has no flop within $arrival_step_ps ps of the mean arrival"
      }
      set end_flop [lindex $order $best]
      set order [concat [lreplace $order $best $best] [list $end_flop]]
      set wire [expr {$wire + $best_distance}]
    }

    # Connect scan_in, each QN to the next SI, and the last QN to scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    set position 0
    foreach flop $order {
      set inst [lindex $flop 0]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $handle "$chain $position [$inst getName]"
      incr position
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {[llength [$previous getBTerms]] > 0} {
      error "stitch_scan_chains: the last flop of chain $chain already drives port [[lindex [$previous getBTerms] 0] getName]"
    }
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      set tie [scan_net_driver $old]
      if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
        error "stitch_scan_chains: scan_out\[$chain\] was not tied off"
      }

      # Remove the tie, or rename its net when other loads keep it
      if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      } elseif {[$old getName] eq "scan_out\[$chain\]"} {
        $old rename "[$tie getName]_tie"
      }
    }
    if {$out_buffer eq ""} {
      $scan_out connect $previous
    } else {
      lassign $out_buffer buffer_cell buffer_input buffer_output
      set master [[ord::get_db] findMaster $buffer_cell]
      if {$master eq "NULL"} {
        error "stitch_scan_chains: no cell $buffer_cell"
      }
      set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
      set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
      if {$port_net eq "NULL"} {
        error "stitch_scan_chains: a net named scan_out\[$chain\] is left over"
      }
      [$buffer findITerm $buffer_input] connect $previous
      [$buffer findITerm $buffer_output] connect $port_net
      $scan_out connect $port_net

      # Place it inside the core beside the port
      set core [$block getCoreArea]
      set box [$scan_out getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }

    # Add the wires to the ports
    set first_flop [lindex $order 0]
    set last_flop [lindex $order end]
    foreach {bterm flop} [list $scan_in $first_flop $scan_out $last_flop] {
      set box [$bterm getBBox]
      set wire [expr {$wire + abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - [lindex $flop 1]) \
        + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - [lindex $flop 2])}]
    }
    set total [expr {$total + $wire}]
    puts [format "stitch_scan_chains: chain %2d  %4d flops  %2d lanes  x %.1f to %.1f um  %.0f um of wire" \
      $chain $length $lanes [lindex $strip 0 1] [lindex $strip end 1] $wire]
  }
  close $handle
  puts [format "stitch_scan_chains: %d flops in %d chains, %.0f um of scan wire, chain list %s" \
    $count $chain_count $total $chain_list]
  return $count
}
