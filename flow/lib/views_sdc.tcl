source flow/lib/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set mode $::env(MODE)
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set views_dir $build_dir/views
file mkdir $views_dir

# one mode a session, since the mean clock arrival is measured on the session's only mode
open_stage $stage {slow fast}
set ::clock_tree_built [expr {[scan $stage %d] >= 4}]
source $kit/setRC.tcl
if {[file exists $build_dir/$stage.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$stage.spef
  }
} elseif {$stage eq "6_final"} {
  error "$build_dir/$stage.spef is missing"
} else {
  estimate_parasitics -placement
  puts "views: placement estimates of the parasitics on $stage"
}

# the mode's constraints are read one statement at a time and written back with every variable and every
# measured clock reference spelled out, so that the view needs neither Tcl variables nor the sign-off helpers
proc write_sdc_view {source target stage} {
  set file [open $source]
  set text [read $file]
  close $file

  set out [open $target w]
  puts $out "# $::design constraints for the chip, written by flow/lib/views_sdc.tcl from $source on $stage.odb"
  puts $out "set sdc_version 2.1"
  set values {}
  set statement ""
  set pending {}
  set released 0
  set scan_budget {}
  foreach line [split [string trimright $text] \n] {
    if {$statement eq "" && [regexp {^\s*(#.*)?$} $line]} {
      lappend pending $line
      continue
    }
    append statement $line \n
    if {![info complete $statement]} continue
    set statement [string trim $statement]

    # the helpers that measure the mean clock arrival are read, never written
    if {[regexp {^source\s+(\S+)$} $statement -> helper]} {
      if {$helper ne "/opt/signoff/sdc.tcl"} {
        error "$source: sources $helper, which the view cannot carry"
      }
      uplevel #0 $statement
      set statement ""
      continue
    }

    foreach {match name} [regexp -all -inline {\$(\w+)} $statement] {
      if {![dict exists $values $name]} {
        error "$source: \$$name is not set by an earlier statement"
      }
    }
    foreach name [lsort -decreasing [dict keys $values]] {
      lassign [dict get $values $name] kind literal
      set statement [string map [list "\{*\}\$$name" $literal "\$$name" $literal] $statement]
    }

    if {[regexp {^set\s+(\w+)\s+(.+)$} $statement -> name value]} {
      uplevel #0 $statement
      if {[regexp {at_mean_arrival} $value]} {
        dict set values $name [list words [clock_reference [set ::$name]]]
      } else {
        dict set values $name [list text $value]
      }
      set statement ""
      continue
    }

    # shift mode leaves the scan enable free, with its comment replaced
    if {$::mode eq "shift" && [regexp "^set_case_analysis\\s+1\\s+\\\[get_ports\\s+\\{?$::scan_enable\\}?\\\]\$" $statement]} {
      while {[llength $pending] && [string match #* [lindex $pending end]]} {
        set pending [lrange $pending 0 end-1]
      }
      foreach line [concat $pending $::scan_enable_note] {
        puts $out $line
      }
      set pending {}
      set released 1
      set statement ""
      continue
    }
    if {[regexp {^set_input_delay\s.*\[get_ports\s+\{?scan_in\*\}?\]$} $statement]} {
      lappend scan_budget [regsub {\[get_ports\s+\{?scan_in\*\}?\]$} $statement "\[get_ports $::scan_enable\]"]
    }

    uplevel #0 $statement
    foreach line $pending {
      puts $out $line
    }
    set pending {}
    puts $out $statement
    set statement ""
  }
  if {$statement ne ""} {
    error "$source: incomplete statement at the end: $statement"
  }
  foreach line $pending {
    puts $out $line
  }

  if {$::mode eq "shift"} {
    if {!$released || ![llength $scan_budget]} {
      error "$source: no case analysis of $::scan_enable or no scan input budget to release it with"
    }
    puts $out ""
    puts $out "# scan enable, with the scan inputs' budget"
    foreach budget $scan_budget {
      uplevel #0 $budget
      puts $out $budget
    }
  }
  close $out
}

# the reason for the free scan enable, written into the shift view
set scan_enable_note [list \
  "# $scan_enable is left free, because OpenSTA passes no clock edge through a clock gate whose test enable is" \
  "# held at 1, which leaves the registers behind the gates untimed. Shift and capture paths are then timed" \
  "# together under scan_clk, a superset of the shift paths. test_mode stays held."]

# -clock and -reference_pin from at_mean_arrival, with the pin by name
proc clock_reference {words} {
  set literal {}
  foreach {option value} $words {
    switch -- $option {
      -clock {
        lappend literal -clock $value
      }
      -reference_pin {
        set name [get_full_name $value]
        set found [get_pins -quiet $name]
        if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $name} {
          error "reference pin $name does not name itself"
        }
        lappend literal -reference_pin "\[get_pins \{$name\}\]"
      }
      default {
        error "unexpected $option in a clock reference"
      }
    }
  }
  return [join $literal]
}

write_sdc_view constraints/$mode.sdc $views_dir/${design}_$mode.sdc $stage
puts "views: $views_dir/${design}_$mode.sdc"
