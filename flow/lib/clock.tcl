# Clock tree balancing

# Latest rising arrival at a clock pin, in ps
proc clock_arrival_ps {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set worst ""
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
    }
  }
  $paths finish
  if {$worst eq ""} {
    error "clock_arrival_ps: no clock reaches $pin_name"
  }
  return [expr {$worst * 1e12}]
}

# Clock pins of the flops and macros below a net, through repeaters
proc clock_sinks_below {net} {
  set sinks {}
  foreach net [nets_through_repeaters $net] {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]])} {
        lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Branches of the tree that can be delayed as a whole
# Each clock gate heads a branch, entered at its CLK pin. Each leaf net of the
# register tree, the flops and macros that the root reaches through
# repeaters alone, heads one more, entered at the input of its buffer: in run
# r26's trials the register tree's own leaves spread over 38 to 43 ps at SS,
# which one branch for the whole register tree could not take out.
proc clock_branches {root_net} {
  set branches {}
  foreach inst [instances_of_master ICG*] {
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [clock_sinks_below $gated]
    if {[llength $sinks]} {
      dict set branches [$inst getName]/CLK $sinks
    }
  }
  set register_net [[ord::get_db_block] findNet [$root_net getName]_regs]
  if {$register_net eq "NULL"} {
    error "clock_branches: the tree has no register net [$root_net getName]_regs"
  }
  set register_sinks [clock_sinks_below $register_net]
  set covered 0
  foreach net [nets_through_repeaters $register_net] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      continue
    }
    set leaf 1
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match macro_clock_* [[$iterm getInst] getName]]} {
        continue
      } elseif {[is_repeater [$iterm getInst]]} {
        set leaf 0
      } elseif {[$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]} {
        lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    # An SRAM clock pin's own buffer is no branch: the SRAMs are clocked
    # ahead of the flops on purpose
    if {[string match macro_clock_* [[$driver getInst] getName]]} {
      incr covered [llength $sinks]
      continue
    }
    if {!$leaf || [llength $sinks] == 0} {
      continue
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        dict set branches "[$inst getName]/[[$iterm getMTerm] getName]" $sinks
      }
    }
    incr covered [llength $sinks]
  }
  if {$covered != [llength $register_sinks]} {
    error "clock_branches: leaf nets of the register tree hold $covered of its [llength $register_sinks] sinks"
  }
  return $branches
}

# Mean arrival of each branch of a clock_branches dictionary, in ps
proc branch_means {branches} {
  set means [dict create]
  dict for {entry sinks} $branches {
    dict set means $entry [mean_arrival_ps $sinks]
  }
  return $means
}

# The value at a share (0 to 1) of a list sorted upward
proc quantile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int(floor($share * [llength $sorted])))}]]
}

# The master of the next faster threshold flavour (R, L, SL), or NULL
proc faster_flavour {master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name all base flavour]} {
    return NULL
  }
  set next [dict get {R L L SL SL {}} $flavour]
  if {$next eq ""} {
    return NULL
  }
  return [[ord::get_db] findMaster $base$next]
}

# Take a buffer out of a clock net
# Its loads go back on its input net, and the buffer and its output net are
# destroyed in the database.
proc bypass_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Mean arrival over a list of clock pins, in ps
proc mean_arrival_ps {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival_ps $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Delay the early branches to the latest one
# Each round puts buffers ahead of a branch's entry pin, as many as its
# shortfall needs at the delay a buffer gave in the round before. The target
# stays at the first round's latest mean, since the added buffers load the
# tree and move every branch a little later. Given a share below one, the
# target is that quantile of the branch means instead, and later branches
# are left as they are. A branch that a round's buffers pushed more than
# twice tolerance_ps past the target has its last buffer made one threshold
# flavour faster in the next round (R to L to SL); once that buffer is SLVT,
# it gives the buffer back and gets no more. In run r26's trials a register
# leaf ended with four buffers, 56 ps late; taking the buffer out at once left
# branches up to 19 ps early in run r28's trials.
proc balance_clock_branches {root_net buffer_cell tolerance_ps rounds {target_share 1.0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set branches [clock_branches $root_net]
  set step [dict create]
  set delays [dict create]
  set settled [dict create]
  set added 0
  set taken 0
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::worst_slack_cmd max
    set means [branch_means $branches]
    if {$round == 1} {
      set target [quantile [dict values $means] $target_share]
    }
    set moved 0
    # Take back the last buffer of each branch pushed past the target
    # The buffers are made and taken out in the database itself, as the port
    # registers' taps are: a buffer that insert_buffer made and odb removed
    # stopped the next repair_design with a segmentation fault (run r27).
    # They go before any is added, with the parasitics estimated again in
    # between.
    dict for {entry mean} $means {
      if {$mean - $target <= 2 * $tolerance_ps || ![dict exists $delays $entry] || \
          [llength [dict get $delays $entry]] == 0} {
        continue
      }
      # A last buffer of a slower threshold flavour first becomes the next
      # faster one, a step finer than taking it out
      set last [$block findInst [lindex [dict get $delays $entry] end]]
      set faster [faster_flavour [$last getMaster]]
      if {$faster ne "NULL"} {
        $last swapMaster $faster
        dict unset step $entry
        incr swapped
        incr moved
        continue
      }
      bypass_buffer $last
      dict set delays $entry [lrange [dict get $delays $entry] 0 end-1]
      dict unset step $entry
      dict set settled $entry 1
      incr taken
      incr moved
    }
    if {$moved > 0} {
      estimate_parasitics -placement
    }
    dict for {entry mean} $means {
      set shortfall [expr {$target - $mean}]
      if {$shortfall <= $tolerance_ps || [dict exists $settled $entry]} {
        continue
      }
      if {[dict exists $step $entry]} {
        lassign [dict get $step $entry] last_mean count
        set per_buffer [expr {max(5.0, ($mean - $last_mean) / $count)}]
      } else {
        set per_buffer 20.0
      }
      set count [expr {max(1, int(round($shortfall / $per_buffer)))}]
      set iterm [$block findITerm $entry]
      lassign [$iterm getAvgXY] found x y
      for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $master clock_delay_$added]
        set out [odb::dbNet_create $block clock_delay_net_$added]
        $out setSigType CLOCK
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm Y] connect $out
        $iterm disconnect
        $iterm connect $out
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict lappend delays $entry clock_delay_$added
        incr added
      }
      dict set step $entry [list $mean $count]
      incr moved
    }
    puts [format "balance_clock_branches: round %d, target %.1f ps, %d branches moved, %d buffers added, %d made faster and %d taken back so far" \
      $round $target $moved $added $swapped $taken]
    if {$moved == 0} {
      break
    }
    estimate_parasitics -placement
  }
  return [expr {$added - $taken}]
}

# Clock a macro pin from the register tree through a buffer of its own
# The tap is the tree net near the pin whose arrival, with the buffer and
# its wire, comes closest to the target.
proc hang_macro_clock {pin root_net target_ps buffer_cell reach_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach net [lrange [nets_through_repeaters $root_net] 1 end] {
    if {[string match macro_clock_* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
    if {$distance > $reach_um} {
      continue
    }
    set sink ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match macro_clock_* [[$iterm getInst] getName]]} {
        set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        break
      }
    }
    if {$sink eq ""} {
      continue
    }
    set estimate [expr {[clock_arrival_ps $sink] + 35.0 + 0.5 * $distance}]
    if {$best eq "" || abs($estimate - $target_ps) < abs($best_estimate - $target_ps)} {
      set best $net
      set best_estimate $estimate
    }
  }
  if {$best eq ""} {
    error "hang_macro_clock: no register tree net within $reach_um um of [[$pin getInst] getName]"
  }
  set index [llength [instances_named macro_clock_*]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] macro_clock_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  return [list $best $best_estimate]
}

# Move the clock tree buffers that stand off their loads to the loads' centre
# Where a buffer's farthest load lies more than reach_um away, and the centre
# of its loads' bounding box would bring it more than gain_um closer, the
# buffer moves to that centre. The buffers are taken from the leaves up, so
# that each moves to the centre of its loads' final places, and a centre on
# an SRAM macro goes to the macro's nearest edge. The clock port's buffer
# stays at the port. The tree builder places its upper levels at the points
# of an H-tree: in run r28's trials two level-4 buffers stood together at the
# south-west, 82 um from the farthest of their 13 and 20 loads, with 46 ps of
# wire delay on one net. Legalization follows in the stage.
proc center_tree_buffers {reach_um gain_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffers [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_port_buffer* [$inst getName]]} {
      continue
    }
    set children {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend children [[$iterm getInst] getName]
      }
    }
    dict set buffers [$inst getName] [list $inst $net $driver $children]
  }
  # Height above the sinks: 0 for a buffer that drives no buffer
  set height [dict create]
  set pending [dict keys $buffers]
  while {[llength $pending]} {
    set next {}
    foreach name $pending {
      set level 0
      set ready 1
      foreach child [lindex [dict get $buffers $name] 3] {
        if {![dict exists $buffers $child]} {
          continue
        }
        if {![dict exists $height $child]} {
          set ready 0
          break
        }
        set level [expr {max($level, [dict get $height $child] + 1)}]
      }
      if {$ready} {
        dict set height $name $level
      } else {
        lappend next $name
      }
    }
    if {[llength $next] == [llength $pending]} {
      error "center_tree_buffers: the clock buffers form a loop"
    }
    set pending $next
  }
  set macro_boxes {}
  set halo [expr {2 * $dbu}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved 0
  foreach name [lsort -command [list apply {{height a b} {expr {[dict get $height $a] - [dict get $height $b]}}} $height] [dict keys $buffers]] {
    lassign [dict get $buffers $name] inst net driver children
    set points {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend points [list $x $y]
    }
    if {[llength $points] == 0} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set from_driver 0
    set from_centre 0
    foreach point $points {
      lassign $point x y
      set from_driver [expr {max($from_driver, abs($x - $dx) + abs($y - $dy))}]
      set from_centre [expr {max($from_centre, abs($x - $cx) + abs($y - $cy))}]
    }
    if {$from_driver <= $reach_um * $dbu || $from_driver - $from_centre <= $gain_um * $dbu} {
      continue
    }
    # A centre on a macro goes to the macro's nearest edge, so that the
    # buffers above see the place that legalization will give
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
        set best [lindex [lsort -real -index 0 [list \
          [list [expr {$cx - $x0}] $x0 $cy] [list [expr {$x1 - $cx}] $x1 $cy] \
          [list [expr {$cy - $y0}] $cx $y0] [list [expr {$y1 - $cy}] $cx $y1]]] 0]
        lassign $best gap cx cy
      }
    }
    lassign [$inst getLocation] ix iy
    $inst setLocation [expr {int($ix + $cx - $dx)}] [expr {int($iy + $cy - $dy)}]
    puts [format "center_tree_buffers: %s (height %d, %d loads) moved %.1f um, farthest load %.1f -> %.1f um" \
      $name [dict get $height $name] [llength $points] \
      [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}] \
      [expr {$from_driver / double($dbu)}] [expr {$from_centre / double($dbu)}]]
    incr moved
  }
  return $moved
}
