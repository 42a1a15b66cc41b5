# Floorplan facts for the floorplan check

source [file join [file dirname [info script]] ../flow/mrf_engine/setup.tcl]
source $root/flow/lib/query.tcl

foreach name {FACTS_DB FACTS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "floorplan_facts: FAILED: $name is not set"
    exit 1
  }
}
set database $::env(FACTS_DB)
if {![file exists $database]} {
  puts "floorplan_facts: FAILED: no database $database"
  exit 1
}

# Read the design with the setup corner's cells
puts "floorplan_facts: reading $database"
read_db $database
foreach lib $libs($setup_corner) {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(FACTS_OUT) w]

proc microns {values} {
  global dbu
  return [lmap value $values {format %.4f [expr {$value / double($dbu)}]}]
}

proc box_microns {box} {
  return [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

proc emit {args} {
  puts $::out [join $args \t]
}

# Flow settings
emit database [file normalize $database]
foreach name {core_utilization aspect_ratio macro_halo signal_layers pin_layers_horizontal
              pin_layers_vertical sram_macros} {
  emit setting $name [set $name]
}

# Outline, rows and blockages
emit die {*}[box_microns [$block getDieArea]]
emit core {*}[box_microns [$block getCoreArea]]
foreach row [$block getRows] {
  emit row [$row getName] {*}[box_microns [$row getBBox]]
}
foreach blockage [$block getBlockages] {
  emit blockage [expr {[$blockage isSoft] ? "soft" : "hard"}] {*}[box_microns [$blockage getBBox]]
}

# Instances
# Physical-only cells are told apart by their LEF class, not by name.
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getName]
    emit macro [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] \
      {*}[box_microns [$inst getBBox]]
  } else {
    emit cell [$inst getName] [$master getName] [$master getType] [$inst getPlacementStatus] \
      {*}[box_microns [$inst getBBox]]
  }
}
puts "floorplan_facts: [llength $macros] macros"

# Ports
foreach bterm [$block getBTerms] {
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      emit port [$bterm getName] [$bterm getSigType] [$bpin getPlacementStatus] [[$box getTechLayer] getName] \
        {*}[box_microns $box]
      incr boxes
    }
  }
  if {$boxes == 0} {
    emit port [$bterm getName] [$bterm getSigType] NONE - - - - -
  }
}

# Supply shapes by layer and kind
set shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr shapes [list [$net getName] [[$box getTechLayer] getName] [$box getWireShapeType]]
      }
    }
  }
}
dict for {key count} $shapes {
  emit supply {*}$key $count
}

# Signal wiring by layer
set decoder [odb::dbWireDecoder]
set wired 0
set layers {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  incr wired
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]} {
      dict incr layers [[$decoder getLayer] getName]
    }
  }
}
emit wired_nets $wired
dict for {layer count} $layers {
  emit wire_layer $layer $count
}

# Trace a net back through repeaters to the flop, port or cell that drives it
proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {none -}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {none -}
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list [expr {[info exists ::is_flop([$inst getName])] ? "flop" : "cell"}] [$inst getName]]
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {loop -}
}

# Flops and the source of each scan input
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    lappend flops $inst
    set is_flop([$inst getName]) 1
  }
}
puts "floorplan_facts: [llength $flops] flops"
foreach inst $flops {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL"} {
    emit flop [$inst getName] [[$inst getMaster] getName] none -
    continue
  }
  set source [scan_source [$scan_in getNet]]
  if {[lindex $source 0] eq "flop" && [lindex $source 1] eq [$inst getName]} {
    set source {self -}
  }
  emit flop [$inst getName] [[$inst getMaster] getName] {*}$source
}
foreach bterm [ports_matching scan_out*] {
  emit scan_out [$bterm getName] {*}[scan_source [$bterm getNet]]
}

emit end
close $out
puts "floorplan_facts: done"
