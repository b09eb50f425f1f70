source flow/lib/common.tcl
set mode $::env(ECO_MODE)
set source_stage $::env(ECO_SOURCE)
set target_stage $::env(ECO_TARGET)
open_stage $source_stage {slow fast}
set ::clock_tree_built 1
read_constraints $mode
set_dont_use $dont_use_cells

# as in the shift-hold stage, the scan enable is released so that OpenSTA times the registers behind the clock
# gates; shift mode's failing data inputs are the crossings between the two trees, which func mode bounds by
# their maximum delays
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $scan_enable]
}
set block [ord::get_db_block]

# the edits happen inside an incremental global-routing window, so that the nets that they change get new
# route guides, saved with the database, and the next stage routes only those nets in detail; a window opened
# in a later session sees no change and leaves such nets without guides
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# one delay cell gives about 12 ps at FF and 25 ps at SS; the margin covers the few ps between this timer and
# sign-off's and what the flavour swaps after the ECO's routing take from hold, and the reserve keeps the setup slack of the fed pin
set eco_hold_cell HB1xp67_ASAP7_75t_R
set eco_hold_cell_delay_ps 25
set eco_hold_margin_ps 6
set eco_hold_setup_reserve_ps 15
set eco_hold_rounds 6
set eco_hold_groups [dict get {func {core_clk rx_fclk} shift {scan_clk}} $mode]

# the extracted parasitics of the routed database; the wires are those of 5_route, since flavour swaps and
# earlier delay cells keep every routed wire, and the new short nets of the delay cells go without parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_2_eco.spef
}

# endpoints that fail hold by less than the margin, kept as pin objects, since names with brackets would read
# as patterns; each with the pin that takes the delay cell
proc hold_endpoints {margin} {
  set endpoints [dict create]
  foreach group $::eco_hold_groups {
    foreach path [find_timing_paths -path_delay min -path_group $group -group_path_count $::eco_path_count \
      -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} {
        dict set endpoints [get_full_name $pin] [list $pin [port_load_pin $path]]
      } elseif {[get_property $pin direction] eq "input"} {
        dict set endpoints [get_full_name $pin] [list $pin $pin]
      }
    }
  }
  return $endpoints
}

# an output port takes its delay cell ahead of its own buffer, which keeps driving the port's load; a port
# driven by any other cell, or by a buffer with more loads, takes it on the port's net
proc port_load_pin {path} {
  set points [get_property $path points]
  set port [get_property [lindex $points end] pin]
  if {[llength $points] < 3} {
    return $port
  }
  set driver_pin [get_property [lindex $points end-1] pin]
  set input_pin [get_property [lindex $points end-2] pin]
  if {[$driver_pin is_top_level_port] || [$input_pin is_top_level_port]} {
    return $port
  }
  set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
  if {$driver eq "NULL"} {
    error "eco hold: no instance in the block drives [get_full_name $port]"
  }
  set net [[sta::sta_to_db_pin $driver_pin] getNet]
  if {[regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]] && [llength [$net getITerms]] == 1 &&
      [llength [$net getBTerms]] == 1 && [get_cells -of_objects $input_pin] eq [get_cells -of_objects $driver_pin]} {
    return $input_pin
  }
  return $port
}

proc worst {delay} {
  set worst inf
  foreach group $::eco_hold_groups {
    foreach path [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# slew on the test and scan inputs' nets, which the earlier repairs passed over while case analysis held them
# (the inverted test_mode net reaches both clock multiplexers)
if {$mode eq "func"} {
  set held_inputs [get_ports [list test_mode $scan_enable ${scan_in_port}*]]
  unset_case_analysis $held_inputs
  repair_design
  set_case_analysis 0 $held_inputs
}

set held [hold_endpoints $eco_hold_margin_ps]
puts [format "eco hold %s start: %d endpoints under %.1f ps, setup %.1f ps, hold %.1f ps" $mode [dict size $held] \
  $eco_hold_margin_ps [worst max] [worst min]]

# a delay cell ahead of each failing endpoint, another in the next round if hold still fails, while the pin's
# setup slack keeps the reserve
set dbu [$block getDbUnitsPerMicron]
set inserted 0
set skipped 0
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
  set added 0
  dict for {name pins} [hold_endpoints $eco_hold_margin_ps] {
    lassign $pins pin load_pin
    # a delay cell ahead of a synchronizer stage would spend its resolution time, and its net is held
    if {![$load_pin is_top_level_port] && [[[sta::sta_to_db_pin $load_pin] getNet] isDoNotTouch]} {
      puts [format "eco hold %s round %d: %s left, its net joins synchronizer stages" $mode $round $name]
      incr skipped
      continue
    }
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack eq "" || $setup_slack < $eco_hold_setup_reserve_ps + $eco_hold_cell_delay_ps} {
      puts [format "eco hold %s round %d: %s left, setup slack %s ps" $mode $round $name $setup_slack]
      incr skipped
      continue
    }
    if {[$load_pin is_top_level_port]} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco hold: no port $name in the block"
      }
      set net [get_nets [[$bterm getNet] getName]]
      lassign [[[lindex [[$bterm getNet] getITerms] 0] getInst] getLocation] x y
    } else {
      set net [get_nets -of_objects $load_pin]
      lassign [[sta::sta_to_db_pin $load_pin] getAvgXY] found x y
    }
    set buffer "eco_hold_${mode}_[incr ::eco_hold_count]"
    insert_buffer -buffer_cell $eco_hold_cell -net $net -load_pins $load_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    incr added
  }
  incr inserted $added
  puts [format "eco hold %s round %d: %d delay cells, setup %.1f ps, hold %.1f ps" $mode $round $added \
    [worst max] [worst min]]
  if {!$added} break
}
puts "eco hold $mode: $inserted delay cells, $skipped endpoint rounds left for want of setup slack or on held nets"

# only new and resized cells move into legal sites, and their nets are routed again in the next stage
set changed [open $build_dir/${target_stage}_changed.txt w]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts $changed $name
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
close $changed
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the routed wires of every net on a new or resized cell go, and the window closes with guides for them
set nets [dict create]
set changed [open $build_dir/${target_stage}_changed.txt]
while {[gets $changed name] >= 0} {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
close $changed
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/${target_stage}_congestion.rpt -verbose
set guides 0
dict for {name net} $nets {
  incr guides [llength [$net getGuides]]
}
puts "eco hold $mode: [dict size $nets] nets to route again, $guides route guides on them"
if {[dict size $nets] && !$guides} {
  error "eco hold $mode: incremental global routing left the changed nets without route guides"
}
report_checks -path_delay min -group_path_count 5 -format end > $build_dir/${target_stage}_paths.rpt
save_stage $target_stage
