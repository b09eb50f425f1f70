source flow/lib/common.tcl
open_stage $::env(LANE_STAGE) [list $::env(LANE_CORNER)]
set ::clock_tree_built 1
read_constraints func
if {$::env(LANE_PARASITICS) eq "spef"} {
  read_spef $build_dir/$::env(LANE_STAGE).spef
} else {
  estimate_parasitics -$::env(LANE_PARASITICS)
}
report_checks -path_delay min_max -to [get_ports $forwarded_lane_data] -format full_clock_expanded -fields {slew cap} \
  > $build_dir/$::env(LANE_STAGE)_tx_$::env(LANE_CORNER).rpt
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -to [get_ports $forwarded_lane_data] -group_path_count 100 \
    -endpoint_path_count 1]
  puts "lane_slack $side [lmap end $ends {format %.2f [sta::time_sta_ui [$end slack]]}]"
}
