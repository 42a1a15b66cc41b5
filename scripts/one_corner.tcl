# Load a database at one corner

source [file join [file dirname [info script]] ../flow/mrf_engine/setup.tcl]
foreach script {stage checks query clock} {
  source $root/flow/lib/$script.tcl
}

proc give_up {message} {
  puts "$::stage_name: FAILED: $message"
  exit 1
}

# Read the environment's database, corner and parasitics
# With several corners in one session the clock arrivals mix, so every corner
# gets a session of its own. The names of the variables start with prefix.
proc load_one_corner {prefix} {
  global corners libs sram_libs signal_layers scan_enable_port
  foreach name [list ${prefix}_DB ${prefix}_CORNER] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      give_up "$name is not set"
    }
  }
  set database $::env(${prefix}_DB)
  set corner $::env(${prefix}_CORNER)
  set spef [expr {[info exists ::env(${prefix}_SPEF)] ? $::env(${prefix}_SPEF) : ""}]
  if {$corner ni $corners} {
    give_up "corner $corner is not one of $corners"
  }
  if {![file exists $database]} {
    give_up "no database $database"
  }
  if {$spef ne "" && ![file exists $spef]} {
    give_up "no parasitics file $spef"
  }

  puts "$::stage_name: $corner reading $database"
  read_db $database
  set_routing_layers -signal [join $signal_layers -]
  suppress_message STA 1111
  suppress_message STA 1212
  define_corners $corner
  foreach lib [concat $libs($corner) $sram_libs] {
    if {![file exists $lib]} {
      give_up "no Liberty file $lib"
    }
    read_liberty $lib
  }
  set ::clock_tree_built 1
  setup_timing
  set_case_analysis 0 [get_ports $scan_enable_port]
  set_propagated_clock [all_clocks]

  if {$spef ne ""} {
    puts "$::stage_name: $corner reading $spef"
    read_spef $spef
    return "spef [file normalize $spef]"
  }
  estimate_parasitics -placement
  return "placement estimate"
}
