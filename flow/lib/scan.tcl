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
