source flow/lib/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set failures 0

# one corner a session, so no clock mixes the corners
foreach lib [concat [corner_libs $corner $vt_list] $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
# the final database has its extracted parasitics; earlier stages get placement estimates
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
  puts "parasitics: $build_dir/$stage.spef"
} elseif {[string match 5_1_* $stage]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route
  estimate_parasitics -global_routing
  puts "parasitics: global route estimates"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimates"
}

proc figure {name value limit} {
  set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  puts [format "FIGURE %-34s %9.1f ps  limit %6.1f  %s" $name $value $limit $verdict]
}

proc pin_arrivals {pins which} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $which]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
      error "no arrival at [get_full_name $pin]"
    }
    lappend values $value
  }
  return $values
}

# the cell pin on a port's net stands for the port, which carries no arrival of its own here
proc port_cell_pin {port direction} {
  set pins [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == $direction"]
  if {[llength $pins] != 1} {
    error "[get_full_name $port]: [llength $pins] cell pins on its net, expected 1"
  }
  return [lindex $pins 0]
}

proc clock_pins {clock} {
  set pins {}
  foreach register [all_registers -clock $clock -edge_triggered -cells] {
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# core_clk tree at the flip-flops and the sram clock pins
# the tx launch flip-flops hang on the early tap on purpose, so the balanced tree's figures leave them out;
# skew is the spread of the late arrivals, and the spread from early to late arrivals (5% OCV) is printed
set core_pins {}
set tap_pins {}
foreach pin [clock_pins core_clk] {
  if {[string match $tx_launch_pattern [get_full_name [get_cells -of_objects $pin]]]} {
    lappend tap_pins $pin
  } else {
    lappend core_pins $pin
  }
}
if {[llength $tap_pins] != 3} {
  error "expected three flip-flops on the early tap, found [llength $tap_pins]"
}
set core_late [pin_arrivals $core_pins arrival_max_rise]
set core_early [pin_arrivals $core_pins arrival_min_rise]
set macro_pins [lmap pin $core_pins {
  if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} continue
  set pin
}]
set macro_count [llength [lsort -unique [lmap pin $macro_pins {get_full_name [get_cells -of_objects $pin]}]]]
if {$macro_count != 19} {
  error "expected the clock pins of 19 srams on core_clk, found $macro_count"
}
puts "core_clk: [llength $core_pins] clock pins on the balanced tree ([llength $macro_pins] of them on $macro_count srams), [llength $tap_pins] on the early tap"
figure core_clk_insertion [tcl::mathfunc::max {*}$core_late] 350
figure core_clk_skew [expr {[tcl::mathfunc::max {*}$core_late] - [tcl::mathfunc::min {*}$core_late]}] 80
puts [format "         late arrivals %.1f to %.1f ps; with early arrivals the spread is %.1f ps" \
  [tcl::mathfunc::min {*}$core_late] [tcl::mathfunc::max {*}$core_late] \
  [expr {[tcl::mathfunc::max {*}$core_late] - [tcl::mathfunc::min {*}$core_early]}]]

# capture flip-flops of each lane, bit i of the capture pair
set lanes {}
foreach index {0 1 2 3 4} port {rx_data[0] rx_data[1] rx_data[2] rx_data[3] rx_ctrl} {
  set cells {}
  foreach cell [get_cells u_lane_rx.u_capture.*] {
    set name [get_full_name $cell]
    if {[string first "rise_bit\[$index\]" $name] >= 0 || [string first "fall_bit\[$index\]" $name] >= 0} {
      lappend cells $cell
    }
  }
  if {[llength $cells] != 2} {
    error "lane $port: found [llength $cells] capture flip-flops, expected 2"
  }
  lappend lanes [list [get_ports $port] $cells]
}

# rx_fclk over the whole domain, its balanced tree without the capture flip-flops, and the capture
# flip-flops on their early tap on their own
set capture_pins {}
foreach lane $lanes {
  foreach cell [lindex $lane 1] {
    lappend capture_pins {*}[get_pins -of_objects $cell -filter "is_clock"]
  }
}
set capture_names [lmap pin $capture_pins {get_full_name $pin}]
set rx_pins [clock_pins rx_fclk]
set rx_tree_pins [lmap pin $rx_pins {
  if {[lsearch -exact $capture_names [get_full_name $pin]] >= 0} continue
  set pin
}]
if {[llength $rx_tree_pins] != [llength $rx_pins] - [llength $capture_pins]} {
  error "rx_fclk: the capture flip-flops are not all in the domain"
}
set rx_domain_late [pin_arrivals $rx_pins arrival_max_rise]
set rx_tree_late [pin_arrivals $rx_tree_pins arrival_max_rise]
puts "rx_fclk: [llength $rx_pins] clock pins in the domain, [llength $capture_pins] of them capture flip-flops"
figure rx_fclk_insertion [tcl::mathfunc::max {*}$rx_domain_late] 350
figure rx_fclk_skew [expr {[tcl::mathfunc::max {*}$rx_tree_late] - [tcl::mathfunc::min {*}$rx_tree_late]}] 80

set rx_late [pin_arrivals $capture_pins arrival_max_rise]
set rx_early [pin_arrivals $capture_pins arrival_min_rise]
figure rx_capture_insertion [tcl::mathfunc::max {*}$rx_late] 350
figure rx_capture_skew [expr {[tcl::mathfunc::max {*}$rx_late] - [tcl::mathfunc::min {*}$rx_late]}] 80
puts [format "         with early arrivals the spread is %.1f ps" \
  [expr {[tcl::mathfunc::max {*}$rx_late] - [tcl::mathfunc::min {*}$rx_early]}]]

# rx lanes: pin to capture D, less the capture clock's insertion
set rx_half_period [expr {[get_property [get_clocks rx_fclk] period] / 2.0}]
foreach lane $lanes {
  set port [lindex $lane 0]
  set port_arrival [get_property [port_cell_pin $port input] arrival_max_rise]
  foreach cell [lindex $lane 1] {
    set endpoint {}
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        set endpoint $pin
      }
    }
    set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
    set data [expr {[get_property $endpoint arrival_max_rise] - $port_arrival}]
    set clock [get_property $clock_pin arrival_max_rise]

    # a falling-edge flip-flop captures half a period after the rising edge
    if {[string match "*FL*" [get_full_name [get_lib_cells -of_objects $cell]]]} {
      set clock [expr {[get_property $clock_pin arrival_max_fall] - $rx_half_period}]
    }
    set skew [expr {$data - $clock}]
    figure "[get_full_name $port] [get_full_name $cell]" [expr {abs($skew)}] 50
    puts [format "         data %7.1f ps  clock %7.1f ps  data - clock %7.1f ps" $data $clock $skew]
  }
}

# tx lanes against tx_fclk at the pins
set tx_clock [get_ports tx_fclk]
set tx_clock_pin [port_cell_pin $tx_clock output]
set clock_arrival [tcl::mathfunc::max [get_property $tx_clock_pin arrival_max_rise] [get_property $tx_clock_pin arrival_max_fall]]
figure tx_fclk_insertion $clock_arrival 420
foreach lane [get_ports tx_data*] {
  set lane_pin [port_cell_pin $lane output]
  set arrival [tcl::mathfunc::max [get_property $lane_pin arrival_max_rise] [get_property $lane_pin arrival_max_fall]]
  figure "[get_full_name $lane] - tx_fclk" [expr {abs($arrival - $clock_arrival)}] 50
  puts [format "         lane %7.1f ps  tx_fclk %7.1f ps" $arrival $clock_arrival]
}

# synchronizer resolution time
# the bound from a first to a second stage takes the place of the period check on that path, so the path is timed
# against the bound and then, with the bound set aside, against its clock period; that slack is the time that a
# metastable first stage has to resolve
if {$corner eq "SS"} {
  set pairs {}
  foreach first [get_cells $synchronizer_first_stage] {
    set output [get_pins -of_objects $first -filter "direction == output"]
    set next {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set load [get_cells -of_objects $pin]
      if {[get_property $pin lib_pin_name] eq "D" && ![string match *$lockup_latch [get_full_name [get_lib_cells -of_objects $load]]]} {
        lappend next $pin
      }
    }
    if {[llength $next] != 1} {
      error "synchronizer stage [get_full_name $first] feeds [llength $next] second stages, expected 1"
    }
    set path [find_timing_paths -from $first -to [lindex $next 0] -path_delay max]
    lappend pairs [list $first [lindex $next 0] [get_property $path slack]]
  }
  if {![info exists ::sync_first] || ![info exists ::sync_second]} {
    error "the constraints name no synchronizer stages (sync_first, sync_second)"
  }
  unset_path_exceptions -setup -from $::sync_first -to $::sync_second
  foreach pair $pairs {
    lassign $pair first next bound_slack
    set path [find_timing_paths -from $first -to $next -path_delay max]
    set clock [get_property $path endpoint_clock]
    puts [format "resolution_time %-48s %7.1f ps of the %s period %.1f ps, %.1f ps slack to the stage bound" \
      [get_full_name $first] [get_property $path slack] [get_full_name $clock] [get_property $clock period] $bound_slack]
  }
}

if {$failures} {
  puts "CLOCK REPORT FAIL $corner $stage: $failures figures over their limits"
  exit 1
}
puts "CLOCK REPORT PASS $corner $stage"
