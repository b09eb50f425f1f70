source flow/lib/common.tcl
open_stage 3_place {slow fast}
read_constraints func
hold_back_forwarded_lanes
set_dont_use $dont_use_cells

# clock tree
set started [clock seconds]
source flow/$design/clock.tcl
detailed_placement
puts "clock tree: [expr {[clock seconds] - $started}] s"
save_stage 4_1_tree

# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_constraints func
hold_back_forwarded_lanes
estimate_parasitics -placement
report_clock_latency -clocks [get_clocks {core_clk rx_fclk}] > $build_dir/4_1_tree_latency.rpt
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/4_1_tree_paths.rpt

# repair
# the gate clones and the moved lane cells come after placement's repair, and a clone's enable net can span
# the die, so slew and capacitance are repaired again first; both modes hold the scan enable and func mode
# the scan inputs by case analysis, which repair passes over, so they are released for it
unset_case_analysis [get_ports [list $scan_enable $scan_in_port*]]
repair_design
set_case_analysis 0 [get_ports [list $scan_enable $scan_in_port*]]
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 20 -max_passes 100
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent

puts "repair: [expr {[clock seconds] - $started}] s"

# legal placement
detailed_placement

# optimize_mirroring takes nets of equal wire length in the order of their addresses, which in this session
# differ from run to run even with address randomization off, so it runs in a session of its own straight after
# reading the database, where they repeat, and the orientations that it chose are set here
save_stage 4_1_repair
set ::env(MIRROR_STAGE) 4_1_repair
puts [exec openroad -exit -no_splash -threads $::env(NUM_CORES) flow/lib/mirror.tcl 2>@1]
set mirrored [open $build_dir/4_1_repair_mirrored.txt]
while {[gets $mirrored line] >= 0} {
  lassign $line name orient
  [find_inst $name] setLocationOrient $orient
}
close $mirrored
check_placement -verbose
estimate_parasitics -placement
# double spacing on the trunk and the upper levels, whose nets drive only clock buffers and gates; the width
# stays the default, since the kit's width tables allow no width between one and five times the minimum on M4
# to M7 (a double-width rule left 282 rect-only violations on these nets on M4 and M5 after 60 routing iterations)
create_ndr -name clock_trunk -width {M4:M7 *1} -spacing {M4:M7 *2}
set trunk_nets 0
foreach db_net [[ord::get_db_block] getNets] {
  if {[$db_net getSigType] ne "CLOCK"} continue
  set loads [lmap term [$db_net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set term
  }]
  if {![llength $loads]} continue
  set upper 1
  foreach term $loads {
    set master [[$term getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} {
      set upper 0
      break
    }
  }
  if {$upper} {
    $db_net setNonDefaultRule [[ord::get_db_block] findNonDefaultRule clock_trunk]
    incr trunk_nets
  }
}
puts "clock nets with the trunk rule: $trunk_nets"
save_stage 4_cts
report_stage 4_cts [forwarded_lane_slacks 4_cts placement]
report_clock_latency -clocks [get_clocks {core_clk rx_fclk}] > $build_dir/4_cts_latency.rpt
report_clock_skew -setup >> $build_dir/4_cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build_dir/4_cts_paths.rpt
