source flow/lib/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set corner $::env(CORNER)
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set views_dir $build_dir/views

# one corner a session: with both loaded, the fast model takes the slow clock-to-output and hides hold
foreach lib [concat [corner_libs $corner $vt_list] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/$stage.odb

set ::clock_tree_built [expr {[scan $stage %d] >= 4}]
source $kit/setRC.tcl
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} elseif {$stage eq "6_final"} {
  error "$build_dir/$stage.spef is missing"
} else {
  estimate_parasitics -placement
  puts "views: placement estimates of the parasitics on $stage"
}

# the view's functional constraints less set_driving_cell, which the model would count into every arc;
# tx_fclk and the port delays against it are left out too, because a clock defined on the output port
# gives that port tx_fclk-to-tx_fclk arcs in place of its core_clk arc, and the chip defines it on the pin
set file [open $views_dir/${design}_func.sdc]
set text [read $file]
close $file
set model_sdc $views_dir/${design}_func_model.sdc
set file [open $model_sdc w]
foreach line [split $text \n] {
  if {[string match set_driving_cell* $line] || [string match create_generated_clock* $line] ||
      [string match "*-clock $tx_clock_port *" $line]} continue
  puts $file $line
}
close $file
read_sdc $model_sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set model $views_dir/${design}_${corner}_model.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# the generator's name ahead of the library
set file [open $model]
set text [read $file]
close $file
file delete $model
set file [open $views_dir/${design}_$corner.lib w]
puts $file "/* boundary timing model of $design in func mode at $corner, written by flow/lib/views_liberty.tcl"
puts $file "   with OpenSTA write_timing_model from $stage.odb */"
puts -nonewline $file $text
close $file
puts "views: $views_dir/${design}_$corner.lib"
