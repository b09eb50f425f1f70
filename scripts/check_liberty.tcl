set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "dss_slice"}]
source flow/$design/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set views_dir $build_dir/views
set work_dir $build_dir/views_check
set side [expr {[info exists ::env(LIBERTY_SIDE)] ? $::env(LIBERTY_SIDE) : ""}]
set tolerance_ps 2.0
set tolerance_share 0.02

# figures of every port against the clocks, the same way on the flat netlist and on the model, with zero
# port delays, no uncertainty, no derate and no driving cell, which the model leaves to the chip
proc port_figures {clocks} {
  set figures {}
  set sources {}
  foreach clock [all_clocks] {
    lappend sources {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend inputs $port
    }
  }
  foreach clock $clocks {
    foreach port $inputs {
      set_input_delay 0 -clock $clock $port
    }
    foreach port [all_outputs] {
      set_output_delay 0 -clock $clock $port
    }

    # setup and hold at the capture edges, and paths through to an output
    foreach port $inputs {
      set name [get_full_name $port]
      foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 10000 \
        -endpoint_path_count 8] {
        set points [get_property $end points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        if {[$end is_output_delay]} {
          set key [list $name through [get_full_name [$end pin]] [$end min_max]]
          set value $delay
        } elseif {[$end is_check] || [$end is_path_delay]} {
          set edge [$end target_clk_edge]
          if {$edge eq "NULL" || [get_name [$edge clock]] ne $clock} continue
          set latency [expr {[$end target_clk_delay] * 1e12}]
          set margin [expr {[$end margin] * 1e12}]
          set transition [string map {^ rise v fall} [$edge transition]]
          if {[$end min_max] eq "max"} {
            set key [list $name setup $clock $transition]
            set value [expr {$delay - $latency + $margin}]
          } else {
            set key [list $name hold $clock $transition]
            set value [expr {$latency - $delay + $margin}]
          }
        } else {
          continue
        }
        if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
          dict set figures $key $value
        }
      }
    }

    # clock to output, from the clock's rising edge at its source; the path's points begin after the
    # launching flip-flop, so the arrival is taken whole
    foreach port [all_outputs] {
      set name [get_full_name $port]
      foreach end [find_timing_paths -from [get_clocks $clock] -to $port -path_delay min_max -group_path_count 1] {
        dict set figures [list $name clock_to_output $clock [$end min_max]] [expr {[$end data_arrival_time] * 1e12}]
      }
    }
  }
  return $figures
}

# tx lanes against tx_fclk generated at its pin, as the chip sees them
proc tx_window {lanes} {
  set figures {}
  create_generated_clock -name $::tx_clock_port -source [get_ports core_clk] -divide_by 2 [get_ports $::tx_clock_port]
  set_propagated_clock [get_clocks $::tx_clock_port]
  foreach lane $lanes {
    set port [get_ports $lane]
    set_output_delay 0 -clock $::tx_clock_port $port
    set_output_delay 0 -clock $::tx_clock_port -clock_fall -add_delay $port
  }
  set_multicycle_path 0 -setup -start -to [get_ports $lanes]
  set_multicycle_path -1 -hold -start -to [get_ports $lanes]
  foreach lane $lanes {
    foreach end [find_timing_paths -to [get_ports $lane] -path_delay min_max -group_path_count 1] {
      set slack [expr {[get_property $end slack]}]
      dict set figures [list $lane lane_minus_clock $::tx_clock_port [$end min_max]] \
        [expr {[$end min_max] eq "max" ? -$slack : $slack}]
    }
  }
  return $figures
}

proc save_figures {figures file} {
  set out [open $file w]
  dict for {key value} $figures {
    puts $out [list $key [format %.2f $value]]
  }
  close $out
}

proc read_figures {file} {
  set figures {}
  set in [open $file]
  foreach line [split [string trim [read $in]] \n] {
    if {[llength $line] != 2} {
      error "$file: unreadable line: $line"
    }
    dict set figures {*}$line
  }
  close $in
  return $figures
}

# clocks, case analysis, loads and exceptions of the view's functional constraints, which the model was
# written with, less the port delays, uncertainty, derates and drivers that it leaves out
proc check_constraints {source target} {
  set in [open $source]
  set out [open $target w]
  set kept {set_units create_clock set_case_analysis set_load set_false_path set_multicycle_path set_max_delay
    set_min_delay set_clock_groups set_disable_timing}
  foreach line [split [read $in] \n] {
    if {[lindex [split $line] 0] in $kept} {
      puts $out $line
    }
  }
  close $in
  close $out
}

if {$side eq "flat"} {
  set corner $::env(CORNER)
  foreach lib [concat [corner_libs $corner $vt_list] $macro_libs] {
    read_liberty $lib
  }
  read_db $build_dir/$stage.odb
  set tree_built [expr {[scan $stage %d] >= 4}]
  source $kit/setRC.tcl
  if {[file exists $build_dir/$stage.spef]} {
    read_spef $build_dir/$stage.spef
    puts "parasitics: $build_dir/$stage.spef"
  } elseif {$stage eq "6_final"} {
    error "$build_dir/$stage.spef is missing"
  } else {
    estimate_parasitics -placement
    puts "parasitics: placement estimates"
  }
  read_sdc $work_dir/check_func.sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }

  # the model's test bench: one instance of the slice with every signal port brought out
  set buses {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set direction [string tolower [string map {INPUT input OUTPUT output INOUT inout} [$bterm getIoType]]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
      dict lappend buses $bus [list $direction $index]
    } else {
      dict lappend buses $name [list $direction ""]
    }
  }
  set out [open $work_dir/model_top.v w]
  puts $out "module ${design}_model_top ([join [dict keys $buses] {, }]);"
  dict for {name bits} $buses {
    set direction [lindex $bits 0 0]
    if {[lindex $bits 0 1] eq ""} {
      puts $out "  $direction $name;"
    } else {
      set indices [lmap bit $bits {lindex $bit 1}]
      puts $out "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
    }
  }
  puts $out "  $design u_slice ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
  puts $out "endmodule"
  close $out

  set clocks [lmap clock [all_clocks] {get_name $clock}]
  set figures [port_figures $clocks]
  set figures [dict merge $figures [tx_window [lsort [lmap port [get_ports tx_data*] {get_full_name $port}]]]]
  save_figures $figures $work_dir/liberty_flat_$corner.txt
  exit
}

if {$side eq "model"} {
  set corner $::env(CORNER)
  read_liberty -max $views_dir/${design}_${corner}_late.lib
  read_liberty -min $views_dir/${design}_${corner}_early.lib
  read_verilog $work_dir/model_top.v
  link_design ${design}_model_top
  read_sdc $work_dir/check_func.sdc

  # the model's arcs count the slice's own clock insertion, and hold for clocks propagated to its pins;
  # on ideal clocks the timer takes its clock tree paths off them again
  set_propagated_clock [all_clocks]

  # every arc of both models, to be matched by a figure; the clock insertion arcs have no from pin
  set arcs {}
  set into_internal {}
  set from_internal {}
  set models [get_lib_cells */$design]
  if {[llength $models] != 2} {
    error "expected the late and the early model of $design, found [llength $models]"
  }
  foreach model $models {
    foreach arc_set [$model timing_arc_sets] {
      if {[$arc_set from] eq "NULL"} continue
      foreach arc [$arc_set timing_arcs] {
        set row [list [[$arc_set from] name] [[$arc_set to] name] [$arc role] [$arc from_edge_name]]
        if {[get_property [$arc_set to] direction] eq "internal"} {
          lappend into_internal $row
        } elseif {[get_property [$arc_set from] direction] eq "internal"} {
          lappend from_internal $row
        } else {
          lappend arcs $row
        }
      }
    }
  }

  # an internal clock pin has no figure of its own, so its arcs are listed as the port arcs through it
  foreach row $into_internal {
    lassign $row from pin
    set outward [lsearch -all -inline -exact -index 0 $from_internal $pin]
    if {![llength $outward]} {
      lappend arcs $row
    }
    foreach out $outward {
      lappend arcs [list $from [lindex $out 1] [lindex $out 2] [lindex $out 3] $pin]
    }
  }
  foreach row $from_internal {
    if {[lsearch -exact -index 1 $into_internal [lindex $row 0]] < 0} {
      lappend arcs $row
    }
  }
  set out [open $work_dir/liberty_arcs_$corner.txt w]
  foreach arc [lsort -unique $arcs] {
    puts $out $arc
  }
  close $out

  set clocks [lmap clock [all_clocks] {get_name $clock}]
  set figures [port_figures $clocks]
  set figures [dict merge $figures [tx_window [lsort [lmap port [get_ports tx_data*] {get_full_name $port}]]]]
  save_figures $figures $work_dir/liberty_model_$corner.txt
  exit
}

# each corner: a flat session and a model session, then the comparison
file mkdir $work_dir
check_constraints $views_dir/${design}_func.sdc $work_dir/check_func.sdc
set failures 0
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]
foreach corner $corners {
  set ::env(CORNER) $corner
  set ::env(LIBERTY_SIDE) flat
  exec openroad -no_splash -exit -threads $threads [info script] >& $work_dir/liberty_flat_$corner.log
  set ::env(LIBERTY_SIDE) model
  exec sta -no_splash -exit [info script] >& $work_dir/liberty_model_$corner.log

  set flat [read_figures $work_dir/liberty_flat_$corner.txt]
  set model [read_figures $work_dir/liberty_model_$corner.txt]
  set keys [lsort -unique [concat [dict keys $flat] [dict keys $model]]]
  set table [open $work_dir/liberty_$corner.txt w]
  puts [format "%-26s %-16s %-8s %-4s %9s %9s %7s  %s" port figure clock edge flat model diff $corner]
  foreach key $keys {
    lassign $key port figure clock edge
    set flat_value [expr {[dict exists $flat $key] ? [dict get $flat $key] : ""}]
    set model_value [expr {[dict exists $model $key] ? [dict get $model $key] : ""}]
    if {$flat_value eq "" || $model_value eq ""} {
      set verdict "FAIL (missing)"
      set difference ""
      incr failures
    } else {
      set difference [format %.2f [expr {$model_value - $flat_value}]]
      set limit [expr {max($tolerance_ps, $tolerance_share * abs($flat_value))}]
      set verdict [expr {abs($difference) <= $limit ? "pass" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        incr failures
      }
    }
    set line [format "%-26s %-16s %-8s %-4s %9s %9s %7s  %s" $port $figure $clock $edge $flat_value $model_value \
      $difference $verdict]
    puts $line
    puts $table $line
  }
  close $table

  # every arc of the model has its figure
  set in [open $work_dir/liberty_arcs_$corner.txt]
  set arcs [split [string trim [read $in]] \n]
  close $in
  foreach arc $arcs {
    lassign $arc from to role edge through
    switch -- $role {
      setup - hold {
        set covered [dict exists $model [list $to $role $from $edge]]
      }
      "Reg Clk to Q" {
        set covered [dict exists $model [list $to clock_to_output $from max]]
      }
      default {
        set covered [dict exists $model [list $from through $to max]]
      }
    }

    # a tx arc through an internal clock pin also needs the tx window
    if {$covered && $through ne "" && $to in $tx_lane_ports} {
      if {$to eq $tx_clock_port} {
        set covered [llength [dict keys $model "* lane_minus_clock $to max"]]
      } else {
        set covered [dict exists $model [list $to lane_minus_clock $tx_clock_port max]]
      }
    }
    if {!$covered} {
      puts "FAIL  $corner: model arc $from -> $to[expr {$through eq "" ? "" : " through $through"}] ($role) has no figure"
      incr failures
    }
  }
  puts "$corner: [llength $keys] figures, [llength $arcs] arcs of the model"
}

if {$failures} {
  puts "LIBERTY CHECK FAIL: $failures items over a tolerance of $tolerance_ps ps or [expr {100 * $tolerance_share}]%"
  exit 1
}
puts "LIBERTY CHECK PASS: every figure within $tolerance_ps ps or [expr {100 * $tolerance_share}]%"
