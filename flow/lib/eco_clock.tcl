source flow/lib/common.tcl
source flow/$::env(DESIGN)/skew.tcl
# core_clk insertion ECO on the parasitics extracted after the hold ECO's routing: the skew ECO balances the
# tree on the parasitics of 5_2_eco, and the hold ECO's cells and routing move the latest register afterwards.
# Where the latest arrival at SS is over the insertion limit less the margin, buffers on the latest
# register's clock path take another size of the tree's buffer list, in their own flavour and no wider than
# the cell they replace, so that no other cell moves. One corner and one mode a session, since with two corners
# loaded a pin's arrival is the later of both:
#   ECO_PASS=slow   SS, func: greedy, one change a round, the one that lowers the SS latest arrival most,
#                   with the sinks' clock slew under its limit and setup and hold over their floors
#   ECO_PASS=fast   FF, func, from the slow pass's changes: while the spread of the arrivals is over the skew
#                   target, the change on the latest register's clock path (another size, or the faster
#                   flavour of the same size) that narrows the spread most, with the slew and hold as above;
#                   the skew ECO's passes, which slow the early branches, follow
#   ECO_PASS=check  ECO_CORNER and ECO_MODE: applies the changes one at a time, in their order, and refuses one
#                   that takes setup or hold under its floor there or, in func mode, widens the spread of the
#                   arrivals beyond both its value before the change and the skew target, or (at SS) takes the
#                   latest arrival beyond both its value before the change and the insertion target
#   ECO_PASS=report SS and FF in turn, func: the sinks' arrivals with the changes that remain
#   ECO_PASS=apply  resizes the cells on the routed database inside an incremental global-routing window, so
#                   that their nets lose their wires and get new route guides for flow/lib/eco_route.tcl
#   ECO_SOURCE  routed database with its extracted parasitics (ECO_SOURCE.spef)
#   ECO_SIZES   change list (name master pass), written by the slow pass, extended by flow/lib/eco_skew.tcl and
#               rewritten by each check pass
#   ECO_TARGET  the stage that the apply pass writes
set source_stage $::env(ECO_SOURCE)
set sizes_path $::env(ECO_SIZES)
set pass $::env(ECO_PASS)

proc read_sizes {} {
  set changes {}
  if {[file exists $::sizes_path]} {
    set file [open $::sizes_path]
    while {[gets $file line] >= 0} {
      if {[llength $line] == 3} {
        lappend changes $line
      } elseif {[string trim $line] ne ""} {
        error "eco clock: unreadable line in $::sizes_path: $line"
      }
    }
    close $file
  } elseif {$::pass ne "slow"} {
    error "eco clock: $::sizes_path is missing"
  }
  return $changes
}
proc write_sizes {changes} {
  set file [open $::sizes_path w]
  foreach change $changes {
    puts $file $change
  }
  close $file
}
proc resize {name master} {
  set inst [find_inst $name]
  set target [$::db findMaster $master]
  if {$target eq "NULL"} {
    error "eco clock: no master $master"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $target
  $inst setDoNotTouch $held
}

if {$pass eq "apply"} {
  set target_stage $::env(ECO_TARGET)
  open_stage $source_stage
  set block [ord::get_db_block]
  set db [ord::get_db]
  set changes [read_sizes]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -start_incremental
  set changed [open $build_dir/${target_stage}_changed.txt w]
  set names {}
  # a flavour twin keeps the footprint and the pins, so only a change of size needs its nets routed again
  foreach change $changes {
    lassign $change name master
    set before [[[find_inst $name] getMaster] getName]
    resize $name $master
    regsub {_ASAP7_75t_(R|L|SL)$} $before {} before_size
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} after_size
    if {$before_size ne $after_size} {
      puts $changed $name
      lappend names $name
    }
  }
  close $changed
  # a cell no wider than before stays on its site; the placer confirms that nothing overlaps
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $names [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set nets [dict create]
  foreach name $names {
    foreach iterm [[find_inst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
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
  puts "eco clock apply: [llength $changes] changes, [llength $names] of them resizes, [dict size $nets] nets to route again, $guides route guides on them"
  if {[dict size $nets] && !$guides} {
    error "eco clock apply: incremental global routing left the changed nets without route guides"
  }
  save_stage $target_stage
  exit
}

set corner [dict get {slow slow fast fast check {} report {}} $pass]
if {$corner eq ""} {
  set corner $::env(ECO_CORNER)
}
set mode [expr {$pass eq "check" ? $::env(ECO_MODE) : "func"}]
if {$corner ni {slow fast} || $mode ni {func shift}} {
  error "eco clock: corner $corner, mode $mode"
}
open_stage $source_stage [list $corner]
set ::clock_tree_built 1
read_constraints $mode
# as in the hold ECO, shift mode releases the scan enable so that the registers behind the clock gates are timed
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $scan_enable]
}
set_propagated_clock [all_clocks]
read_spef -corner $corner $build_dir/$source_stage.spef
set block [ord::get_db_block]
set db [ord::get_db]
set groups [dict get {func {core_clk rx_fclk} shift {scan_clk}} $mode]

# the balanced tree's sinks, as scripts/clock_report.tcl counts them: core_clk's register and memory clock
# pins less the tx launch flip-flops on the early tap (in shift mode too, since the tree below the mux is
# the same)
set sinks {}
if {$mode eq "func"} {
  foreach register [all_registers -clock core_clk -edge_triggered -cells] {
    if {[string match $tx_launch_pattern [get_full_name $register]]} continue
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend sinks $pin
      }
    }
  }
  if {![llength $sinks]} {
    error "eco clock: no core_clk sink found"
  }
}
proc arrivals {} {
  return [lmap pin $::sinks {get_property $pin arrival_max_rise}]
}
proc slews {} {
  return [lmap pin $::sinks {get_property $pin slew_max_rise}]
}
proc worst {delay} {
  set worst inf
  foreach group $::groups {
    foreach path [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  if {$worst eq "inf"} {
    error "eco clock: no $delay path in $::groups"
  }
  return $worst
}
proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
proc driver_of {pin} {
  set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}
# the clock cells from a sink up to the root, nearest first
proc chain_of {sink} {
  set chain {}
  set driver [driver_of $sink]
  while {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    lappend chain [get_full_name $cell]
    set next ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $input is_clock] || [regexp {/(A|CLK)$} [get_full_name $input]]} {
        set next $input
      }
    }
    set driver [expr {$next eq "" ? "" : [driver_of $next]}]
  }
  return $chain
}
# the other sizes of the tree's buffer list in the cell's own flavour, no wider than the cell
proc sizes_for {name} {
  set master [[find_inst $name] getMaster]
  if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> size flavour]} {
    return {}
  }
  set result {}
  foreach buffer $::clock_buffers {
    regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_} $buffer -> other
    set candidate ${other}_ASAP7_75t_$flavour
    if {$candidate eq [$master getName]} continue
    set other_master [$::db findMaster $candidate]
    if {$other_master eq "NULL" || [$other_master getWidth] > [$master getWidth]} continue
    lappend result $candidate
  }
  return $result
}

# the faster flavour of the same size
proc faster_twin {name} {
  set master [[[find_inst $name] getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour]} {
    return {}
  }
  return [list $base[dict get {R L L SL} $flavour]]
}

set insertion_target [expr {$clock_insertion_limit_ps - $eco_clock_margin_ps}]
set skew_target [expr {$clock_skew_limit_ps - $eco_skew_margin_ps}]

if {$pass eq "slow"} {
  set changes {}
  set late [arrivals]
  set latest [tcl::mathfunc::max {*}$late]
  set setup_floor [expr {min([worst max], $eco_clock_setup_floor_ps)}]
  set hold_floor [expr {min([worst min], $eco_clock_hold_floor_ps)}]
  puts [format "eco clock slow start: %d sinks, latest %.1f ps against the target %.1f ps, spread %.1f ps, setup %.1f ps, hold %.1f ps" \
    [llength $sinks] $latest $insertion_target [spread $late] [worst max] [worst min]]
  for {set round 1} {$round <= $eco_clock_rounds && $latest > $insertion_target} {incr round} {
    set sink [lindex $sinks [lsearch -exact -real $late $latest]]
    set trials {}
    foreach name [chain_of $sink] {
      set before [[[find_inst $name] getMaster] getName]
      foreach candidate [sizes_for $name] {
        resize $name $candidate
        set trial [arrivals]
        set trial_latest [tcl::mathfunc::max {*}$trial]
        if {$trial_latest < $latest - $eco_clock_step_ps && [tcl::mathfunc::max {*}[slews]] <= $clock_slew_split_ps} {
          lappend trials [list $name $candidate $trial_latest $before]
        }
        resize $name $before
      }
    }
    set taken 0
    foreach trial [lsort -real -increasing -index 2 $trials] {
      lassign $trial name candidate trial_latest before
      resize $name $candidate
      set setup [worst max]
      set hold [worst min]
      if {$setup >= $setup_floor && $hold >= $hold_floor} {
        lappend changes [list $name $candidate insertion]
        set late [arrivals]
        set latest [tcl::mathfunc::max {*}$late]
        puts [format "eco clock slow round %d: %s %s -> %s, latest %.1f ps, spread %.1f ps, setup %.1f ps, hold %.1f ps" \
          $round $name $before $candidate $latest [spread $late] $setup $hold]
        set taken 1
        break
      }
      resize $name $before
      puts [format "eco clock slow round %d: %s %s refused, setup %.1f ps, hold %.1f ps" $round $name $candidate $setup $hold]
    }
    if {!$taken} break
  }
  puts [format "eco clock slow end: %d changes, latest %.1f ps, spread %.1f ps, setup %.1f ps, hold %.1f ps" \
    [llength $changes] $latest [spread $late] [worst max] [worst min]]
  write_sizes $changes
  exit
}

set changes [read_sizes]
if {$pass eq "fast"} {
  foreach change $changes {
    resize {*}[lrange $change 0 1]
  }
  set late [arrivals]
  set current [spread $late]
  set hold_floor [expr {min([worst min], $eco_clock_hold_floor_ps)}]
  puts [format "eco clock fast start: %d changes applied, spread %.1f ps against the target %.1f ps, latest %.1f ps, hold %.1f ps" \
    [llength $changes] $current $skew_target [tcl::mathfunc::max {*}$late] [worst min]]
  set made 0
  for {set round 1} {$round <= $eco_clock_rounds && $current > $skew_target} {incr round} {
    set sink [lindex $sinks [lsearch -exact -real $late [tcl::mathfunc::max {*}$late]]]
    set trials {}
    foreach name [chain_of $sink] {
      set before [[[find_inst $name] getMaster] getName]
      foreach candidate [concat [sizes_for $name] [faster_twin $name]] {
        resize $name $candidate
        set trial_spread [spread [arrivals]]
        if {$trial_spread < $current - $eco_clock_step_ps && [tcl::mathfunc::max {*}[slews]] <= $clock_slew_split_ps} {
          lappend trials [list $name $candidate $trial_spread $before]
        }
        resize $name $before
      }
    }
    set taken 0
    foreach trial [lsort -real -increasing -index 2 $trials] {
      lassign $trial name candidate trial_spread before
      resize $name $candidate
      set hold [worst min]
      if {$hold >= $hold_floor} {
        lappend changes [list $name $candidate fast_latest]
        set late [arrivals]
        set current [spread $late]
        incr made
        puts [format "eco clock fast round %d: %s %s -> %s, spread %.1f ps, latest %.1f ps, hold %.1f ps" \
          $round $name $before $candidate $current [tcl::mathfunc::max {*}$late] $hold]
        set taken 1
        break
      }
      resize $name $before
      puts [format "eco clock fast round %d: %s %s refused, hold %.1f ps" $round $name $candidate $hold]
    }
    if {!$taken} break
  }
  puts [format "eco clock fast end: %d changes, spread %.1f ps, latest %.1f ps, hold %.1f ps" $made $current \
    [tcl::mathfunc::max {*}$late] [worst min]]
  write_sizes $changes
  exit
}
if {$pass eq "report"} {
  foreach change $changes {
    resize {*}[lrange $change 0 1]
  }
  set late [arrivals]
  puts [format "eco clock report %s: %d changes, latest %.1f ps, earliest %.1f ps, spread %.1f ps, setup %.1f ps, hold %.1f ps" \
    $corner [llength $changes] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$late] [spread $late] [worst max] [worst min]]
  exit
}

# check pass
set setup_floor [expr {min([worst max], $eco_clock_setup_floor_ps)}]
set hold_floor [expr {min([worst min], $eco_clock_hold_floor_ps)}]
set watch_spread [expr {$mode eq "func"}]
set watch_latest [expr {$corner eq "slow" && $mode eq "func"}]
if {$mode eq "func"} {
  set current [spread [arrivals]]
  set current_latest [tcl::mathfunc::max {*}[arrivals]]
} else {
  set current 0.0
  set current_latest 0.0
}
puts [format "eco clock check %s %s start: %d changes, setup %.1f ps, hold %.1f ps, spread %.1f ps" $corner $mode \
  [llength $changes] [worst max] [worst min] $current]
set kept {}
foreach change $changes {
  lassign $change name master
  set before [[[find_inst $name] getMaster] getName]
  resize $name $master
  set setup [worst max]
  set hold [worst min]
  if {$mode eq "func"} {
    set trial [arrivals]
    set trial_spread [spread $trial]
    set trial_latest [tcl::mathfunc::max {*}$trial]
  } else {
    set trial_spread 0.0
    set trial_latest 0.0
  }
  set keep [expr {$setup >= $setup_floor && $hold >= $hold_floor}]
  if {$watch_spread && $trial_spread > max($current, $skew_target) + 0.05} {
    set keep 0
  }
  if {$watch_latest && $trial_latest > max($current_latest, $insertion_target) + 0.05} {
    set keep 0
  }
  if {$keep} {
    lappend kept $change
    set current $trial_spread
    set current_latest $trial_latest
    puts [format "eco clock check %s %s: %s %s kept, setup %.1f ps, hold %.1f ps, spread %.1f ps" $corner $mode \
      $name $master $setup $hold $trial_spread]
  } else {
    resize $name $before
    puts [format "eco clock check %s %s: %s %s refused, setup %.1f ps, hold %.1f ps, spread %.1f ps" $corner $mode \
      $name $master $setup $hold $trial_spread]
  }
}
write_sizes $kept
puts [format "eco clock check %s %s end: %d of %d changes kept" $corner $mode [llength $kept] [llength $changes]]
