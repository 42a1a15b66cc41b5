# Timing of a routed database, read in the order that sign-off reads it
#
# The SDC's port budgets count from the register whose clock arrives nearest
# the mean arrival, and that register is chosen once, when the SDC is read.
# The routed stages used to read the SDC before the parasitics, so the choice
# fell on arrivals without any wire: in run r27 the routed repair and the
# final stage timed the input ports from a register whose clock came 3.1 ps
# later at FF than the register sign-off chose, and the final stage read hold
# at +0.3 ps where sign-off read -4.7 ps. On that run's final database, the
# parasitics read first gave -4.88 ps with all three corners loaded (the
# chosen register within 0.06 ps of the mean at each corner) and -4.73 ps,
# sign-off's figure, with FF alone (runs/r32_routed_eco.rst).

# Load a routed database with its timing views but no constraints yet
proc load_routed_db {odb} {
  global build_dir signal_layers
  read_db $build_dir/$odb
  set_routing_layers -signal [join $signal_layers -]
  read_timing_views
}

# Extract the loaded database, then read the SDC
# The wire and via resistances are set before extraction, as the stages did
# before. The SPEF is written to spef and read for every corner. Extraction
# drops the router's patches from the database in memory, so a stage writes
# its database before this or from an untouched copy.
proc read_routed_timing {spef} {
  global corners rc_tcl rcx_rules
  source $rc_tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  setup_timing
  set chosen [array names ::clock_arrival::chosen]
  if {[llength $chosen] != 1} {
    stage_fail "the SDC chose [llength $chosen] reference registers, expected one: $chosen"
  }
  puts "routed timing: port budgets count from [lindex [split [lindex $chosen 0] ,] 1]"
}
