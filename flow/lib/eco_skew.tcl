source flow/lib/common.tcl
source flow/$::env(DESIGN)/skew.tcl
# core_clk skew ECO on the routed database: clock buffers and gates over the earliest registers take a slower
# flavour of the same footprint, so every routed wire stays and the extracted parasitics of the source stage
# stay valid. One corner a session, since with two loaded a pin's arrival is the later of both. Three passes:
#   ECO_PASS=slow    at SS, swaps until the sinks lie within the target of the latest arrival
#   ECO_PASS=fast    at FF, the same, starting from the slow pass's swaps; a swap is tried only where the SS
#                    arrivals below the cell, raised by the FF change times eco_skew_fast_to_slow, stay under
#                    the SS latest arrival
#   ECO_PASS=verify  at SS, keeps those of the fast pass's swaps, one at a time in their order, that leave the
#                    SS latest arrival where the slow pass left it and setup over its floor, and names the
#                    refused cells for the next fast pass; fast and verify passes alternate
# A swap is kept only if it leaves fewer sinks below the window or less time in all below it, the latest
# arrival no later, the sinks' clock slew under its limit and setup no worse than the floor; a gate far below
# the window thus takes more than one step, over the rounds.
#   ECO_SOURCE  routed database   ECO_SWAPS  swap list (name master pass), read first and then rewritten
set source_stage $::env(ECO_SOURCE)
set swap_path $::env(ECO_SWAPS)
set pass $::env(ECO_PASS)
set corner [dict get {slow slow fast fast verify slow} $pass]
open_stage $source_stage [list $corner]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
read_spef -corner $corner $build_dir/$source_stage.spef
set block [ord::get_db_block]
set db [ord::get_db]
# what the slow pass leaves for the others: the SS latest arrival, the setup floor and each cell's latest sink
set slow_path $swap_path.slow

proc flavour_twin {master step} {
  set flavours {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  return $base[lindex $flavours $index]
}

proc swap {name master} {
  set inst [find_inst $name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [$::db findMaster $master]
  $inst setDoNotTouch $held
}

# the swaps of earlier passes, in their order, with each cell's master before them; a slow pass starts from
# the list too where one exists (the insertion ECO's resizes, flow/lib/eco_clock.tcl)
set swaps {}
set original [dict create]
if {$pass ne "slow" || [file exists $swap_path]} {
  set file [open $swap_path]
  while {[gets $file line] >= 0} {
    lassign $line name master by
    if {![dict exists $original $name]} {
      dict set original $name [[[find_inst $name] getMaster] getName]
    }
    swap $name $master
    lappend swaps [list $name $master $by]
  }
  close $file
}
puts "eco skew $pass: [llength $swaps] swaps of earlier passes applied"

# the balanced tree's sinks, as scripts/clock_report.tcl counts them: core_clk's register and memory clock
# pins less the tx launch flip-flops on the early tap
set sinks {}
foreach register [all_registers -clock core_clk -edge_triggered -cells] {
  if {[string match $tx_launch_pattern [get_full_name $register]]} continue
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend sinks $pin
    }
  }
}

# each sink's clock cells up to the root, nearest first, by instance name
proc driver_of {pin} {
  set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}
set parent [dict create]
set chains {}
foreach sink $sinks {
  set chain {}
  set driver [driver_of $sink]
  while {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    lappend chain $name
    if {[dict exists $parent $name]} {
      set next [dict get $parent $name]
    } else {
      set next ""
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $input is_clock] || [regexp {/(A|CLK)$} [get_full_name $input]]} {
          set next $input
        }
      }
      if {$next ne ""} {
        set next [driver_of $next]
      }
      dict set parent $name $next
    }
    set driver $next
  }
  lappend chains $chain
}

proc arrivals {} {
  return [lmap pin $::sinks {get_property $pin arrival_max_rise}]
}
proc slews {} {
  return [lmap pin $::sinks {get_property $pin slew_max_rise}]
}
proc worst_setup {} {
  set worst inf
  foreach group {core_clk rx_fclk} {
    foreach path [find_timing_paths -path_delay max -path_group $group -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
# the latest arrival below each clock cell
proc cell_latest {values} {
  set latest [dict create]
  foreach chain $::chains value $values {
    foreach name $chain {
      if {![dict exists $latest $name] || [dict get $latest $name] < $value} {
        dict set latest $name $value
      }
    }
  }
  return $latest
}
proc write_swaps {} {
  set file [open $::swap_path w]
  foreach swap $::swaps {
    puts $file $swap
  }
  close $file
}

set late [arrivals]
set latest [tcl::mathfunc::max {*}$late]
set earliest [tcl::mathfunc::min {*}$late]
puts [format "eco skew %s start: %d sinks, arrivals %.1f to %.1f ps, skew %.1f ps, setup %.1f ps" $pass \
  [llength $sinks] $earliest $latest [expr {$latest - $earliest}] [worst_setup]]

if {$pass eq "verify"} {
  # the fast pass's swaps come off, and go back one at a time, in their order, where SS allows them; a
  # refused cell is named for the next fast pass, which leaves it alone
  set file [open $slow_path]
  set slow [read $file]
  close $file
  set cap [dict get $slow latest]
  set setup_floor [dict get $slow setup_floor]
  set kept {}
  set offered {}
  foreach entry $swaps {
    lassign $entry name master by
    if {$by eq "fast"} {
      lappend offered $entry
    } else {
      lappend kept $entry
    }
  }
  dict for {name master} $original {
    swap $name $master
  }
  foreach entry $kept {
    swap [lindex $entry 0] [lindex $entry 1]
  }
  set refused {}
  if {[file exists $swap_path.refused]} {
    set file [open $swap_path.refused]
    set refused [read -nonewline $file]
    close $file
  }
  foreach entry $offered {
    lassign $entry name master
    set before [[[find_inst $name] getMaster] getName]
    swap $name $master
    set trial_latest [tcl::mathfunc::max {*}[arrivals]]
    set trial_setup [worst_setup]
    if {$trial_latest <= $cap + 0.05 && $trial_setup >= $setup_floor} {
      lappend kept $entry
      puts [format "eco skew verify: %s %s kept, SS latest %.1f ps, setup %.1f ps" $name $master $trial_latest $trial_setup]
    } else {
      swap $name $before
      lappend refused $name
      puts [format "eco skew verify: %s %s refused, SS latest %.1f ps, setup %.1f ps" $name $master $trial_latest $trial_setup]
    }
  }
  set swaps $kept
  set file [open $swap_path.refused w]
  puts $file [lsort -unique $refused]
  close $file
  set late [arrivals]
  puts [format "eco skew verify end: %d of %d fast swaps kept, arrivals %.1f to %.1f ps, skew %.1f ps, setup %.1f ps, %d swaps" \
    [llength [lsearch -index 2 -exact -all $kept fast]] \
    [llength $offered] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] [worst_setup] [llength $swaps]]
  write_swaps
  exit
}

# the window: the latest arrival stays where it is and the others come within the target of it
set skew_target_ps [expr {$clock_skew_limit_ps - $eco_skew_margin_ps}]
set floor_ps [expr {$latest - $skew_target_ps}]
set slew_limit_ps $clock_slew_split_ps
# after the hold ECO's routing (the clock ECO stage, ECO_AFTER_HOLD=1) only the resized cells' nets are routed
# again and flavour swaps keep every wire, so setup is timed on the final wires and the floor is lower
set floor_setting [expr {[info exists ::env(ECO_AFTER_HOLD)] && $::env(ECO_AFTER_HOLD) ?
  $eco_clock_setup_floor_ps : $eco_skew_setup_floor_ps}]
set setup_floor [expr {min([worst_setup], $floor_setting)}]
if {$pass eq "fast"} {
  set file [open $slow_path]
  set slow [read $file]
  close $file
  set slow_latest [dict get $slow latest]
  set slow_cells [dict get $slow cells]
  set refused {}
  if {[file exists $swap_path.refused]} {
    set file [open $swap_path.refused]
    set refused [read -nonewline $file]
    close $file
  }
}
proc early_count {values} {
  set count 0
  foreach value $values {
    if {$value < $::floor_ps} {
      incr count
    }
  }
  return $count
}
# the time that the sinks below the window lack, summed
proc shortfall {values} {
  set sum 0.0
  foreach value $values {
    if {$value < $::floor_ps} {
      set sum [expr {$sum + $::floor_ps - $value}]
    }
  }
  return $sum
}
set early [early_count $late]
puts [format "eco skew %s window: %d sinks below %.1f ps" $pass $early $floor_ps]

# candidates: the clock cells over early sinks with a slower flavour, most early sinks first, then the
# cell nearest the root; each is tried once a round
for {set round 1} {$round <= $eco_skew_rounds && $early} {incr round} {
  set cover [dict create]
  set depth [dict create]
  foreach chain $chains value $late {
    if {$value >= $floor_ps} continue
    set level [llength $chain]
    foreach name $chain {
      dict incr cover $name
      dict set depth $name [incr level -1]
    }
  }
  set candidates {}
  dict for {name count} $cover {
    set master [[[find_inst $name] getMaster] getName]
    if {[flavour_twin $master -1] eq ""} continue
    if {$pass eq "fast" && [lsearch -exact $refused $name] >= 0} continue
    lappend candidates [list $name $count [dict get $depth $name]]
  }
  set candidates [lsort -integer -increasing -index 2 $candidates]
  set candidates [lsort -integer -decreasing -index 1 $candidates]
  set taken 0
  foreach candidate $candidates {
    set name [lindex $candidate 0]
    set master [[[find_inst $name] getMaster] getName]
    set slower [flavour_twin $master -1]
    set before [cell_latest $late]
    swap $name $slower
    set trial [arrivals]
    set keep [expr {([early_count $trial] < $early || [shortfall $trial] < [shortfall $late] - $eco_skew_step_ps) &&
      [tcl::mathfunc::max {*}$trial] <= $latest && [tcl::mathfunc::max {*}[slews]] <= $slew_limit_ps}]
    if {$keep && $pass eq "fast"} {
      # the change at FF below this cell, scaled to SS, on the latest SS arrival below it
      set change [expr {[dict get [cell_latest $trial] $name] - [dict get $before $name]}]
      set keep [expr {[dict get $slow_cells $name] + $eco_skew_fast_to_slow * $change <= $slow_latest}]
    }
    if {$keep} {
      set trial_setup [worst_setup]
      set keep [expr {$trial_setup >= $setup_floor}]
    }
    if {$keep} {
      lappend swaps [list $name $slower $pass]
      set late $trial
      set early [early_count $late]
      incr taken
      puts [format "eco skew %s round %d: %s %s -> %s, %d below lacking %.1f ps, setup %.1f ps" $pass $round \
        $name $master $slower $early [shortfall $late] $trial_setup]
    } else {
      swap $name $master
    }
    if {!$early} break
  }
  set late [arrivals]
  if {!$taken} break
}

set earliest [tcl::mathfunc::min {*}$late]
set latest_end [tcl::mathfunc::max {*}$late]
puts [format "eco skew %s end: arrivals %.1f to %.1f ps, skew %.1f ps, %d below %.1f ps, setup %.1f ps, %d swaps" \
  $pass $earliest $latest_end [expr {$latest_end - $earliest}] $early $floor_ps [worst_setup] [llength $swaps]]
write_swaps
if {$pass eq "slow"} {
  set file [open $slow_path w]
  puts $file [list latest $latest_end setup_floor $setup_floor cells [cell_latest $late]]
  close $file
}
