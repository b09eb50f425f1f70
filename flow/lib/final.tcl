source flow/lib/common.tcl
open_stage 5_6_clock {slow fast}
set ::clock_tree_built 1
read_constraints func
hold_back_forwarded_lanes

# fill every row
filler_placement $fill_cells
global_connect
check_placement -verbose

# the platform gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# extraction drops the router's patches, so the database and the DEF are written first
save_stage 6_final
write_def $build_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

set views [open $build_dir/6_final.views w]
puts $views "technology [file normalize $layer_map]"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $views "lef [file normalize $lef]"
}
foreach gds $cell_gds {
  puts $views "gds [file normalize $gds]"
}
close $views

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_stage 6_final [forwarded_lane_slacks 6_final spef]
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build_dir/6_final_paths.rpt
report_clock_latency -clocks [get_clocks {core_clk rx_fclk}] > $build_dir/6_final_latency.rpt
report_clock_skew -setup >> $build_dir/6_final_latency.rpt
