source flow/lib/common.tcl
open_stage 5_route {slow fast}
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# slack on extracted parasitics, one file for both corners
define_process_corner -ext_model_index 0 X
proc extracted_slack {name} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/$name.spef
  }
  # with both corners loaded the divided clock gets the slow latency at the fast corner too, so the tx
  # lanes, which are held and judged one corner at a time, are left out here
  set slack {}
  foreach delay {max min} {
    set worst inf
    foreach group {core_clk rx_fclk} {
      foreach path [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
    lappend slack $worst
  }
  puts [format "%s: setup %.1f ps, hold %.1f ps" $name {*}$slack]
  return $slack
}

proc pin_signature {net} {
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}

lassign [extracted_slack 5_2_eco_before] setup hold
set eco_hold_margin_ps [expr {$hold_margin_ps / 2.0}]
if {$setup < 0 || $hold < $eco_hold_margin_ps} {
  set started [clock seconds]
  set signatures [dict create]
  set masters [dict create]
  foreach net [$block getNets] {
    dict set signatures [$net getName] [pin_signature $net]
  }
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # hold repair on the routed database, then legalize only what was added; the resizer cannot build its
  # trees from the routed database's guides (RSZ-0074), so it works on placement estimates, and its setup
  # repair stops on the same error even without buffering, so setup is left to the earlier stages
  global_route -start_incremental
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $eco_buffer_percent
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # nets whose pins changed or moved lose their wires and are routed again
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [pin_signature $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "eco: $rerouted nets to route again"
  # guides for the changed nets only; a full global route gave every net new guides, and the router then
  # met the old wires everywhere
  global_route -end_incremental
  detailed_route -output_drc $build_dir/5_2_eco_drc.rpt -droute_end_iter 20 -verbose 1
  puts "eco: [expr {[clock seconds] - $started}] s"
  extracted_slack 5_2_eco_after
} else {
  puts "eco: nothing to repair"
}
save_stage 5_2_eco
