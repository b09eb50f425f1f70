source flow/$::env(DESIGN)/setup.tcl
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
suppress_message STA 1212

proc read_kit {{corners {}}} {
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

proc report_stage {name} {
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
  set report [open $::build_dir/$name.rpt w]
  foreach line [list \
    [format "cells %d" $cells] \
    [format "slvt_share %.3f" [expr {$slvt / double($cells)}]] \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "macro_area_um2 %.1f" $macro_area] \
    [format "l_area_um2 %.1f" $l_area] \
    [format "utilization_l %.3f" [expr {($cell_area + $macro_area) / $l_area}]] \
    [format "setup_wns_ps %.1f" [sta::worst_slack -max]] \
    [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]] \
    [format "hold_wns_ps %.1f" [sta::worst_slack -min]]] {
    puts $report $line
    puts "$name: $line"
  }
  close $report
}
