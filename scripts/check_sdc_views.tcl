set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "dss_slice"}]
source flow/$design/setup.tcl
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set views_dir $build_dir/views
set mode $::env(MODE)
set constraints [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$views_dir/${design}_$mode.sdc"}]
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# the view stands alone: it reads no other file
set file [open $constraints]
set text [read $file]
close $file
set sourced [regexp -all -line {^\s*source\s} $text]
result [expr {!$sourced}] "$constraints sources no other file ($sourced found)"

foreach lib [concat [corner_libs SS $vt_list] $macro_libs] {
  read_liberty $lib
}
read_verilog $views_dir/$design.v
link_design $design

# every object query of the constraints must find something; the call is built with eval, because the
# timer's warning reads the calling command as a list, which {*} breaks
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ${command}_unchecked
  proc $command {args} [string map [list COMMAND $command] {
    set found [eval [list COMMAND_unchecked] $args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
set status [catch {read_sdc $constraints} message]
result [expr {!$status}] "read_sdc $constraints[expr {$status ? ": $message" : ""}]"
foreach query $unmatched {
  puts "      matches nothing: $query"
}
result [expr {![llength $unmatched]}] "every object query matches ([llength $unmatched] unmatched)"

# no unconstrained endpoint and no unclocked register, with the clocks propagated as after the chip's tree;
# the port that a generated clock is defined on is the reference of its lanes' budgets, not an endpoint
set_propagated_clock [all_clocks]
set clock_outputs {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      lappend clock_outputs [get_full_name $source]
    }
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set report [string trim [sta::redirect_string_end]]
set kind ""
set listed 0
set expected 0
set problems 0
foreach line [split $report \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
    if {$listed != $expected} {
      incr problems
    }
    set kind $what
    set expected $count
    set listed 0
  } elseif {[regexp {^  (\S+)$} $line -> name] && $kind ne ""} {
    incr listed
    if {[string match "unconstrained endpoint*" $kind] && $name in $clock_outputs} {
      puts "      $name: source of a generated clock, left out"
    } else {
      puts "      $kind: $name"
      incr problems
    }
  } elseif {$line ne ""} {
    puts "      unread line: $line"
    incr problems
  }
}
if {$listed != $expected} {
  incr problems
}
result [expr {$problems == 0}] "check_setup finds no unconstrained endpoint and no unclocked register in $mode mode ($problems)"

if {$failures} {
  puts "SDC CHECK FAIL $mode: $failures items"
  exit 1
}
puts "SDC CHECK PASS $mode"
