source flow/lib/common.tcl
# the swaps follow routing and again follow the hold ECO's routing, whose wires differ
set source_stage [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route"}]
set target_stage [expr {[info exists ::env(ECO_TARGET)] ? $::env(ECO_TARGET) : "5_2_eco"}]
open_stage $source_stage {slow fast}
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set db [ord::get_db]
set ::route_masters [dict create]
foreach inst [$block getInsts] {
  dict set ::route_masters [$inst getName] [[$inst getMaster] getName]
}

# extracted parasitics, one file for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build_dir/$target_stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$target_stage.spef
}

# with both corners loaded the divided clock gets the slow latency at the fast corner too, so the tx lanes,
# which are held and judged one corner at a time, are left out
# a later path search frees the paths of an earlier one, so each group's cells are read at once
proc failing_cells {delay {slack 0}} {
  set cells {}
  foreach group {core_clk rx_fclk} {
    foreach path [find_timing_paths -path_delay $delay -path_group $group -group_path_count $::eco_path_count \
      -slack_max $slack] {
      lappend cells {*}[path_cells $path]
    }
  }
  return $cells
}

# the data-path cells of each failing hold path, one path a list, read in full before any swap
proc hold_paths {slack} {
  set paths {}
  foreach group {core_clk rx_fclk} {
    foreach path [find_timing_paths -path_delay min -path_group $group -group_path_count $::eco_path_count \
      -slack_max $slack] {
      lappend paths [path_cells $path]
    }
  }
  return $paths
}

proc worst {delay} {
  set worst inf
  foreach group {core_clk rx_fclk} {
    foreach path [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# flavours share each cell's footprint and pins, so a swap keeps every wire, and the routed database stays
# routed; the router could not repair this database incrementally (its guides no longer reach the pins)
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

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL"} {
      error "eco: no instance in the block drives [get_full_name $pin]"
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [string match *DFF* [$master getName]] ||
        [regexp {^(SDF|ICG|DLL)} [$master getName]]} continue
    # the launch clock's buffers are on the path too, and a slower one moves every register behind it
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
    lappend cells [list $inst $pin]
  }
  return $cells
}

puts [format "eco start: setup %.1f ps, hold %.1f ps" [worst max] [worst min]]
set swaps 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set changed 0

  # setup: cells on failing paths, read in full before any swap
  set faster {}
  foreach cell [failing_cells max] {
    dict set faster [[lindex $cell 0] getName] 1
  }

  # one flavour faster; hold is left to the margins of the earlier stages
  foreach name [dict keys $faster] {
    set inst [find_inst $name]
    set twin [flavour_twin [[$inst getMaster] getName] 1]
    if {$twin eq ""} continue
    $inst swapMaster [$db findMaster $twin]
    incr changed
  }
  incr swaps $changed
  puts [format "eco round %d: %d cells swapped, setup %.1f ps, hold %.1f ps" $round $changed [worst max] [worst min]]
  if {!$changed} break
}

# hold: on each failing path, the cell with the most setup slack one flavour slower; a round that makes
# setup fail, or fail by more than before, or leaves the worst hold slack lower, is taken back whole
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set chosen [dict create]
  foreach cells [hold_paths $eco_hold_margin_ps] {
    set best ""
    set best_slack -inf
    foreach cell $cells {
      lassign $cell inst pin
      if {[flavour_twin [[$inst getMaster] getName] -1] eq ""} continue
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack > $best_slack && $pin_slack > $eco_hold_setup_reserve_ps} {
        set best $inst
        set best_slack $pin_slack
      }
    }
    if {$best ne ""} {
      dict set chosen [$best getName] [[$best getMaster] getName]
    }
  }
  if {![dict size $chosen]} break
  set setup_before [worst max]
  set hold_before [worst min]
  foreach name [dict keys $chosen] {
    set inst [find_inst $name]
    $inst swapMaster [$db findMaster [flavour_twin [dict get $chosen $name] -1]]
  }
  set setup [worst max]
  set hold [worst min]
  if {$setup < min(0.0, $setup_before) || $hold < $hold_before} {
    foreach name [dict keys $chosen] {
      [find_inst $name] swapMaster [$db findMaster [dict get $chosen $name]]
    }
    puts [format "eco hold round %d: %d swaps taken back, setup would be %.1f ps and hold %.1f ps" $round \
      [dict size $chosen] $setup $hold]
    break
  }
  incr swaps [dict size $chosen]
  puts [format "eco hold round %d: %d cells swapped, setup %.1f ps, hold %.1f ps" $round [dict size $chosen] $setup $hold]
}
puts "eco: $swaps flavour swaps"

report_checks -path_delay max -group_path_count 5 -format end > $build_dir/${target_stage}_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build_dir/${target_stage}_paths.rpt

# extraction drops the router's patch wires from this session's database, so the swaps are written out and
# applied to the routed database in a session of their own (flow/lib/eco_apply.tcl)
set swap_file [open $build_dir/${target_stage}_swaps.txt w]
foreach inst [$block getInsts] {
  if {[dict get $::route_masters [$inst getName]] ne [[$inst getMaster] getName]} {
    puts $swap_file "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $swap_file
