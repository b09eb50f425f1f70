source flow/lib/common.tcl
open_stage 4_2_shift {slow fast}
set ::clock_tree_built 1
read_constraints func
hold_back_forwarded_lanes
set_dont_use $dont_use_cells

# global route
set started [clock seconds]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/5_1_grt_congestion.rpt -verbose
puts "global route: [expr {[clock seconds] - $started}] s"
estimate_parasitics -global_routing

# repair on global-route parasitics, with the new cells routed incrementally
set started [clock seconds]
global_route -start_incremental
unset_case_analysis [get_ports [list $scan_enable $scan_in_port*]]
repair_design
set_case_analysis 0 [get_ports [list $scan_enable $scan_in_port*]]
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 20 -max_passes 50
repair_timing -hold -hold_margin $grt_hold_margin_ps -max_buffer_percent $grt_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_grt_congestion_repair.rpt
estimate_parasitics -global_routing
puts "global route repair: [expr {[clock seconds] - $started}] s"
save_stage 5_1_grt
report_stage 5_1_grt [forwarded_lane_slacks 5_1_grt global_routing]
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/5_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build_dir/5_1_grt_paths.rpt
