# mrf_engine detailed route

source [file join [file dirname [info script]] setup.tcl]
foreach script {stage checks} {
  source $root/flow/lib/$script.tcl
}

# Route on 14 threads
# Detailed routing is the longest stage and runs alone, so it takes more of
# the machine than the other stages. On run r14's route, six threads took 41
# minutes and 32 GB for the first pass.
set thread_count 14
stage_begin 5_2_route_detail
set ::clock_tree_built 1
load_stage 5_1_route_global.odb
if {![grt::have_routes]} {
  stage_fail "5_1_route_global.odb holds no global route"
}

# Route in detail on the layers of the global route
set route_layers {M2 M7}
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
# The layers come from set_routing_layers (the router's own layer options are
# deprecated, DRT-0509).
# The router stops after pass 7, its eighth (passes count from 0), or
# earlier with no marker left. In run r15 four passes left 57,029, 20,064,
# 19,105 and 7,778 markers, taking 20, 30, 26 and 20 minutes, nearly all of
# them shorts to the grid's rail stacks on M3. The router writes nothing until
# its last pass, so a cap keeps a run that does not converge from leaving no
# database at all.
set route_last_pass 7
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -output_maze $build_dir/5_2_maze.log \
  -droute_end_iter $route_last_pass -verbose 1
stage_mark routed

# Keep a routed database with markers
# The layout goes on to the final views and the GDS however many markers the
# router left, and the count is written beside the database.
write_route_violations 5_2_route_detail 5_2_route_drc.rpt
write_db $build_dir/5_2_route_detail.odb
