source flow/lib/common.tcl
source flow/lib/scan.tcl
open_stage 2_floorplan
read_constraints func
hold_back_forwarded_lanes
set_dont_use $dont_use_cells

# global placement
set started [clock seconds]
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
puts "global placement: [expr {[clock seconds] - $started}] s"

stitch_scan_chains

# synchronizer stages
# a buffer or delay cell between the first and second stage would spend the time that a metastable first stage
# has to resolve, so no repair may touch the net that joins them; the chains are stitched first, since a held net
# takes no new pin
set first_stages [get_cells $synchronizer_first_stage]
if {![llength $first_stages]} {
  error "no synchronizer stage matches $synchronizer_first_stage"
}
foreach stage $first_stages {
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $stage -filter "direction == output"]]
}
puts "synchronizer stages: [llength $first_stages] nets from a first to a second stage held"
save_stage 3_1_global_place
estimate_parasitics -placement

# repair
# buffer_ports passes over inputs under case analysis, and func mode holds the scan inputs
unset_case_analysis [get_ports $scan_in_port*]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports $scan_in_port*]
if {[file exists flow/$design/scan_inputs.tcl]} {
  source flow/$design/scan_inputs.tcl
}
if {[file exists flow/$design/tx_lanes.tcl]} {
  source flow/$design/tx_lanes.tcl
}
# both modes hold the scan enable by case analysis, and repair leaves a constant net alone, so it is released
# here and its 15,000 loads get a buffer tree like any other high-fanout net
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
source flow/$design/place.tcl
puts "repair: [expr {[clock seconds] - $started}] s"

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 3_place
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/3_place_paths.rpt
save_stage 3_place
