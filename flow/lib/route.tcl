source flow/lib/common.tcl
open_stage 5_1_grt
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
set started [clock seconds]
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
detailed_route -output_drc $build_dir/5_route_drc.rpt -droute_end_iter $iterations -drc_report_iter_step 5 \
  -verbose 1
puts "detailed route: [expr {[clock seconds] - $started}] s"
save_stage 5_route
