# mrf_engine flow settings

set design mrf_engine
set root [file normalize [file join [file dirname [info script]] ../..]]
set build_dir $root/build/$design
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count 8

# Clock, ports and constraints
set clock_period_ps 891
set reset_port rst_n
set scan_enable_port scan_en
set func_sdc $root/constraints/$design.func.sdc

# Corners
# SS times setup, FF hold; TT is kept for power and reports.
set corners {SS TT FF}
set setup_corner SS
set hold_corner FF

# Cell libraries
# The first flavor gives the flops, clock buffers, taps and ties.
set vt_flavors {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set lib_dir $build_dir/lib
foreach corner $corners {
  set libs($corner) {}
  foreach flavor $vt_flavors {
    set vt [dict get $vt_names $flavor]
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120
                   SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
      lappend libs($corner) $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib
    }
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# SRAM macros
# Their Liberty is typical only and is read for every corner, from run-time
# copies without internal power (see scripts/sram_views.py).
set sram_macros {fakeregfile_128x64 fakeram7_128x64 fakeram7_64x256}
set sram_libs {}
set sram_lefs {}
foreach macro $sram_macros {
  lappend sram_libs $build_dir/sram/$macro.lib
  lappend sram_lefs $platform_dir/lef/$macro.lef
}

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set site asap7sc7p5t
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set rc_tcl $platform_dir/setRC.tcl

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin. SDF and ICG cells are placed by the flow and the
# clock-gate wrapper only. The xp and x1p sizes crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer {BUFx2_ASAP7_75t_L A Y}
set port_buffer_cell BUFx4_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L

# Synthesis
set n_passes [expr {[info exists ::env(N_PASSES)] ? $::env(N_PASSES) : 2}]
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9

# Floorplan
# The outline was sized from these targets and fixed at RTL freeze.
set core_utilization 0.54
set aspect_ratio 1.5
set die_size {213.84 142.56}
set macro_halo 1.89
set tap_distance 25
set signal_layers {M1 M7}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Placement
set place_density 0.62
set clone_fanout_limit 32
set wire_rc_layer_clock M5

# Repair
set setup_margin_ps 0
set slew_margin 10
set cap_margin 10

# Clock tree
# The tree's buffers and gates are SLVT: in run r28's trials they took the
# flops' mean clock arrival at SS from 310.2 to 267.2 ps against LVT, for
# about 1,300 of the block's cells (runs/r28_clock_trials.rst). The balance's
# delay buffers start on LVT, so that an overshoot can step to SLVT.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_macro_buffer BUFx8_ASAP7_75t_SL
set clock_balance_tolerance_ps 8
set hold_margin_ps 12

# Routing
set clock_layers {M4 M7}
set route_adjustment 0.25

# Fill every flavor's rows with their own cells
# The threshold implant differs, so rows that hold RVT cells take no LVT filler.
set fill_cells {}
foreach flavor $vt_flavors {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
set rcx_rules $platform_dir/rcx_patterns.rules
