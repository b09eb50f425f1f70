source flow/lib/common.tcl
set source_stage [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route"}]
set target_stage [expr {[info exists ::env(ECO_TARGET)] ? $::env(ECO_TARGET) : "5_2_eco"}]
open_stage $source_stage
set block [ord::get_db_block]
set db [ord::get_db]

# the ECO's flavour swaps, on the routed database as the router left it
set swaps 0
set swap_file [open $build_dir/${target_stage}_swaps.txt]
while {[gets $swap_file line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [$db findMaster $master]
  $inst setDoNotTouch $held
  incr swaps
}
close $swap_file
global_connect
puts "eco applied: $swaps swaps"
save_stage $target_stage
