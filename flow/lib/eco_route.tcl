source flow/lib/common.tcl
open_stage 5_3_hold
set block [ord::get_db_block]

set changed 0
foreach file [list $build_dir/5_3_hold_func_changed.txt $build_dir/5_3_hold_changed.txt] {
  set names [open $file]
  while {[gets $names name] >= 0} {
    if {[$block findInst $name] eq "NULL"} {
      error "eco route: no instance $name"
    }
    incr changed
  }
  close $names
}
puts "eco route: $changed new or resized cells"
if {!$changed} {
  save_stage 5_4_eco_route
  return
}

# every wire is routed again: the router's incremental mode stopped on a pin of an untouched net beside the
# new cells (DRT-1231, a pin without access point), and a full route of this block takes about 70 minutes
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set started [clock seconds]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/5_4_eco_route_congestion.rpt -verbose
puts "eco global route: [expr {[clock seconds] - $started}] s"

set started [clock seconds]
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
detailed_route -output_drc $build_dir/5_4_eco_route_drc.rpt -droute_end_iter $iterations -drc_report_iter_step 5 \
  -verbose 1
puts "eco detailed route: [expr {[clock seconds] - $started}] s"
save_stage 5_4_eco_route
