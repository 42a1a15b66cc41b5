# Clock tree swaps on the routed database

# Cells of the clock tree below the clock port, parents before children
# Returns a list of the tree's buffers, inverters and gates, each as a list
# of its name, its parent's name ("" below the port), and the flops and
# macros that its output net clocks.
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set queue [list [list "" "" [[$block findBTerm clk] getNet]]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] name parent net
    set flops {}
    set macros {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend macros [$inst getName]
      } elseif {[is_repeater $inst] || [regexp {^(ICG|CKINV)} [$master getName]]} {
        set out [output_iterm $inst]
        if {$out ne "" && [$out getNet] ne "NULL"} {
          lappend queue [list [$inst getName] $name [$out getNet]]
        }
      } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        lappend flops [$inst getName]
      }
    }
    if {$name ne ""} {
      lappend cells [list $name $parent $flops $macros]
    }
  }
  return $cells
}

# Slow the early parts of a routed clock tree by threshold swaps
# A tree cell whose flops all arrive early moves to its next slower threshold
# flavour (SL to L to R), which keeps its footprint and pins, so no wire
# moves. The gain is taken as a share of the cell's own delay for each step
# (shares). A cell is taken when its flops stay at least guard_ps under the
# latest flop with the gain added, and their setup and hold slacks keep
# setup_keep_ps and hold_keep_ps beyond the gain. Cells with a macro below
# them stay as they are, since the SRAMs are clocked early on purpose. The
# cells nearest the port are taken first, and each round times the tree
# again. Returns the number of swaps.
proc slow_early_clock_cells {skew_goal_ps guard_ps setup_keep_ps hold_keep_ps shares rounds {refresh {}}} {
  set block [ord::get_db_block]
  set cells [clock_tree_cells]
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::worst_slack_cmd max

    # Arrivals and slacks of the flops
    set arrival [dict create]
    set facts [dict create]
    foreach cell $cells {
      lassign $cell name parent flops macros
      set low 1e9
      set high -1e9
      set setup 1e9
      set hold 1e9
      foreach flop $flops {
        set time [clock_arrival_ps $flop/CLK]
        dict set arrival $flop $time
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
        foreach iterm [[$block findInst $flop] getITerms] {
          set pin_name [[$iterm getMTerm] getName]
          if {[$iterm isOutputSignal]} {
            set setup [expr {min($setup, [get_property [sta::find_pin $flop/$pin_name] slack_max])}]
          } elseif {[$iterm isInputSignal] && $pin_name ne "CLK"} {
            set hold [expr {min($hold, [get_property [sta::find_pin $flop/$pin_name] slack_min])}]
          }
        }
      }
      # A gate's enable is checked at its clock pin, which its parent's swap delays
      if {[string match ICG* [[[$block findInst $name] getMaster] getName]]} {
        foreach pin_name {ENA SE} {
          set pin [sta::find_pin $name/$pin_name]
          if {$pin ne "NULL" && $pin ne ""} {
            set hold [expr {min($hold, [get_property $pin slack_min])}]
          }
        }
      }
      dict set facts $name [list $low $high $setup $hold [expr {[llength $macros] > 0}]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrival]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrival]]

    # Fold each cell's facts into its parent's
    foreach cell [lreverse $cells] {
      lassign $cell name parent
      if {$parent eq ""} {
        continue
      }
      lassign [dict get $facts $name] low high setup hold macro
      lassign [dict get $facts $parent] parent_low parent_high parent_setup parent_hold parent_macro
      dict set facts $parent [list [expr {min($low, $parent_low)}] [expr {max($high, $parent_high)}] \
        [expr {min($setup, $parent_setup)}] [expr {min($hold, $parent_hold)}] [expr {$macro || $parent_macro}]]
    }
    puts [format "slow_early_clock_cells: round %d, flops from %.1f to %.1f ps, skew %.1f ps" \
      $round $earliest $latest [expr {$latest - $earliest}]]
    if {$latest - $earliest <= $skew_goal_ps} {
      break
    }

    # Choose the cells nearest the port whose flops are all early
    set target [expr {$latest - $skew_goal_ps}]
    set taken [dict create]
    set chosen {}
    foreach cell $cells {
      lassign $cell name parent
      if {[dict exists $taken $parent]} {
        dict set taken $name 1
        continue
      }
      lassign [dict get $facts $name] low high setup hold macro
      if {$low >= $target || $macro} {
        continue
      }
      set db_inst [$block findInst $name]
      set master [$db_inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> base flavour]} {
        continue
      }
      set slower [[ord::get_db] findMaster $base[dict get {SL L L R} $flavour]]
      if {$slower eq "NULL"} {
        continue
      }
      set input [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]
      set output [[output_iterm $db_inst] getMTerm]
      set delay [expr {[clock_arrival_ps $name/[$output getName]] - [clock_arrival_ps $name/$input]}]
      set gain [expr {$delay * [dict get $shares $flavour]}]
      if {$high + $gain > $latest - $guard_ps || $setup < $gain + $setup_keep_ps || $hold < $gain + $hold_keep_ps} {
        continue
      }
      dict set taken $name 1
      lappend chosen [list [[sta::find_pin $name/$input] instance] [$slower getName]]
    }
    foreach choice $chosen {
      lassign $choice inst master
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    }
    eval $refresh
    incr swaps [llength $chosen]
    puts "slow_early_clock_cells: round $round moved [llength $chosen] tree cells to a slower flavour"
    if {[llength $chosen] == 0} {
      break
    }
  }
  return $swaps
}
