source flow/$::env(DESIGN)/setup.tcl
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
suppress_message STA 1212

proc read_kit {{corners {}}} {
  set ::stage_corners $corners
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  if {![llength $corners]} {
    foreach lib [concat $::slow_libs $::macro_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [set ::${corner}_libs] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_stage {name {corners {}}} {
  read_kit $corners
  read_db $::build_dir/$name.odb
}

# a name that the block does not hold stops the stage with that name
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the block"
  }
  return $inst
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}

proc read_constraints {mode} {
  read_sdc constraints/$mode.sdc
  source $::kit/setRC.tcl
  if {[info exists ::clock_wire_layer]} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
}

# the tx lanes are left out of sessions that time them wrongly and are timed a corner at a time instead. While
# clocks are ideal, tx_fclk misses its divider's delay, and with both corners loaded the timer takes tx_fclk's
# source latency from the other corner (the fast edge against slow data at setup, the slow edge at hold).
proc hold_back_forwarded_lanes {} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built && [llength $::stage_corners] < 2} return
  set_false_path -to [get_ports $::forwarded_lane_data]
}

# tx lane slack, a session for each corner
proc forwarded_lane_slacks {name parasitics} {
  set setup {}
  set hold {}
  set tns 0.0
  foreach corner {slow fast} {
    set ::env(LANE_STAGE) $name
    set ::env(LANE_CORNER) $corner
    set ::env(LANE_PARASITICS) $parasitics
    set log [exec openroad -exit -no_splash -threads $::env(NUM_CORES) flow/lib/lane_slack.tcl 2>@1]
    foreach line [split $log \n] {
      if {[regexp {^lane_slack max (.*)$} $line -> slacks]} {
        lappend setup {*}$slacks
        foreach slack $slacks {
          set tns [expr {$tns + min($slack, 0.0)}]
        }
      }
      if {[regexp {^lane_slack min (.*)$} $line -> slacks]} {
        lappend hold {*}$slacks
      }
    }
  }
  if {![llength $setup] || ![llength $hold]} {
    error "no tx lane slack from $name"
  }
  return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold] $tns]
}

proc report_stage {name {lanes {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^(FILL|DECAP)} [$master getName]]} continue
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set die [$block getDieArea]
  set l_area [expr {[$die dx] * double([$die dy])}]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1"} {
      set l_area [expr {$l_area - [$box getDX] * double([$box getDY])}]
    }
  }
  set l_area [expr {$l_area / $dbu / $dbu}]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  lassign [expr {[llength $lanes] ? $lanes : [list $setup $hold 0.0]}] lane_setup lane_hold lane_tns
  set report [open $::build_dir/$name.rpt w]
  foreach line [list \
    [format "cells %d" $cells] \
    [format "slvt_share %.3f" [expr {$slvt / double($cells)}]] \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "macro_area_um2 %.1f" $macro_area] \
    [format "l_area_um2 %.1f" $l_area] \
    [format "utilization_l %.3f" [expr {($cell_area + $macro_area) / $l_area}]] \
    [format "setup_wns_ps %.1f" [expr {min($setup, $lane_setup)}]] \
    [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack -max] + $lane_tns}]] \
    [format "hold_wns_ps %.1f" [expr {min($hold, $lane_hold)}]]] {
    puts $report $line
    puts "$name: $line"
  }
  if {[llength $lanes]} {
    foreach line [list [format "tx_setup_wns_ps %.1f" $lane_setup] [format "tx_hold_wns_ps %.1f" $lane_hold]] {
      puts $report $line
      puts "$name: $line"
    }
  }
  close $report
}
