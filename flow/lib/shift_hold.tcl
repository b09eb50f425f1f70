source flow/lib/common.tcl
open_stage 4_cts {slow fast}
set ::clock_tree_built 1

# while the chains shift, scan_clk drives both trees, so paths between the core_clk and rx_fclk trees get
# a hold check that func mode does not have; a session of its own reads the shift constraints alone
read_constraints shift
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so with the shift mode's
# scan enable held its registers would go untimed here (sign-off times them); the enable is released for the
# repair, which then also sees the capture paths under scan_clk, a superset of the shift paths
unset_case_analysis [get_ports $scan_enable]
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $shift_hold_margin_ps -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end > $build_dir/4_2_shift_paths.rpt
save_stage 4_2_shift
