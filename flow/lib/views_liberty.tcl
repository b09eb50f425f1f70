source flow/lib/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set corner $::env(CORNER)
set edge $::env(EDGE)
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set views_dir $build_dir/views

# one corner a session: with both loaded, the fast model takes the slow clock-to-output and hides hold
set libs [concat [corner_libs $corner $vt_list] $macro_libs]

# write_timing_model writes every delay arc from the late arrival and sets the derates aside while it
# writes, so the early model is written from copies of the cell libraries whose pin capacitance ranges are
# cut to their lower bound; the late analysis then takes the loads and slews of the early one
if {$edge eq "early"} {
  set copies $build_dir/views_libraries_$corner
  file mkdir $copies
  set originals $libs
  set libs {}
  set ranges 0
  foreach lib $originals {
    set file [open $lib rb]
    if {[string match *.gz $lib]} {
      zlib push gunzip $file
    }
    set text [read $file]
    close $file
    incr ranges [regsub -all {(rise|fall)_capacitance_range\s*\(\s*([^,\s]+)\s*,\s*[^)\s]+\s*\)} $text \
      {\1_capacitance_range (\2, \2)} text]
    set copy $copies/[file rootname [file tail [string map {.gz {}} $lib]]].lib
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    lappend libs $copy
  }
  if {!$ranges} {
    error "no capacitance range found to cut, so the early model would equal the late one"
  }
  puts "views: $ranges capacitance ranges cut to their lower bound"
} elseif {$edge ne "late"} {
  error "EDGE must be late or early, not $edge"
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build_dir/$stage.odb

set ::clock_tree_built [expr {[scan $stage %d] >= 4}]
source $kit/setRC.tcl
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} elseif {$stage eq "6_final"} {
  error "$build_dir/$stage.spef is missing"
} else {
  estimate_parasitics -placement
  puts "views: placement estimates of the parasitics on $stage"
}

# the view's functional constraints less set_driving_cell, which the model would count into every arc;
# tx_fclk and the port delays against it are left out too, because a clock defined on the output port
# gives that port tx_fclk-to-tx_fclk arcs in place of its core_clk arc, and the chip defines it on the pin
set file [open $views_dir/${design}_func.sdc]
set text [read $file]
close $file
set model_sdc $views_dir/${design}_func_model_${corner}_$edge.sdc
set file [open $model_sdc w]
foreach line [split $text \n] {
  if {[string match set_driving_cell* $line] || [string match create_generated_clock* $line] ||
      [string match "*-clock $tx_clock_port *" $line]} continue
  puts $file $line
}
close $file
read_sdc $model_sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set model $views_dir/${design}_${corner}_${edge}_model.lib
write_timing_model -library_name ${design}_${corner}_$edge -cell_name $design $model

set file [open $model]
set text [read $file]
close $file
file delete $model

# pin groups of a written model by name, as first and last line
proc pin_groups {lines} {
  set groups {}
  set count [llength $lines]
  for {set index 0} {$index < $count} {incr index} {
    if {![regexp {^(\s*)pin\("([^"]+)"\) \{$} [lindex $lines $index] -> indent name]} continue
    set last [lsearch -exact -start $index $lines "$indent\}"]
    if {$last < 0} {
      error "pin $name has no end"
    }
    dict set groups $name [list $index $last]
  }
  return $groups
}

# the early model keeps its own output pins and takes the input pins' setup and hold arcs and the clock
# tree paths from the late model, because the hold check of the early analysis is made against the late
# clock, which the shortened capacitances would make early too
if {$edge eq "early"} {
  set file [open $views_dir/${design}_${corner}_late.lib]
  set late_lines [split [read $file] \n]
  close $file
  set late_groups [pin_groups $late_lines]
  set early_lines [split $text \n]
  set early_groups [pin_groups $early_lines]
  set merged {}
  set taken 0
  for {set index 0} {$index < [llength $early_lines]} {incr index} {
    set line [lindex $early_lines $index]
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> name] && [dict exists $early_groups $name]} {
      lassign [dict get $early_groups $name] first last
      set group [lrange $early_lines $first $last]
      if {[lsearch -regexp $group {^\s*direction : input;$}] >= 0 && [dict exists $late_groups $name]} {
        lassign [dict get $late_groups $name] late_first late_last
        set capacitance [lsearch -inline -regexp $group {^\s*capacitance : }]
        foreach late_line [lrange $late_lines $late_first $late_last] {
          if {$capacitance ne "" && [regexp {^\s*capacitance : } $late_line]} {
            set late_line $capacitance
          }
          lappend merged $late_line
        }
        incr taken
        set index $last
        continue
      }
    }
    lappend merged $line
  }
  set text [join $merged \n]
  puts "views: input pins of the late model taken into the early model: $taken"
}

# the flat netlist takes the clock reconvergence pessimism off the tx window at the last clock pin shared by
# the lane flip-flops and the tx_fclk flip-flop, which separate arcs from the clock port cannot; that pin
# becomes an internal clock pin of the cell, and the tx arcs start from it less its arrival
set branches [lmap port $tx_lane_ports {
  lreverse [[[find_timing_paths -to [get_ports $port] -unconstrained -path_delay max] path] pins]
}]
set shared 0
while {[llength [lsort -unique [lmap branch $branches {get_full_name [lindex $branch $shared]}]]] == 1} {
  incr shared
}
if {$shared < 2} {
  error "the tx lanes share no clock pin inside the block"
}
set clock_port [get_full_name [lindex $branches 0 0]]
set clock_point [lindex $branches 0 [expr {$shared - 1}]]

# arrivals as write_timing_model takes them, without derates
unset_timing_derate
set analysis [dict get {late max early min} $edge]
foreach transition {rise fall} {
  dict set insertion $transition [expr {[get_property $clock_point arrival_${analysis}_$transition] -
    [get_property [lindex $branches 0 0] arrival_${analysis}_$transition]}]
  dict set point_slew $transition [get_property $clock_point slew_${analysis}_$transition]
}

# the timer credits no pessimism below a clock pin that is a register clock itself, so the other arcs of the
# clock port move to an internal pin of zero delay
set tx_clock_pin tx_launch_clock
set register_clock_pin core_register_clock
set lines [split $text \n]
set groups [pin_groups $lines]
set repointed 0
dict for {port range} $groups {
  lassign $range first last
  set tx [expr {$port in $tx_lane_ports}]
  set table ""
  for {set index $first} {$index <= $last} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^(\s*)related_pin : "([^"]+)";$} $line -> indent related]} {
      if {$tx && $related ne $clock_port} {
        error "$port has an arc from $related, not from $clock_port"
      }
      if {$related eq $clock_port} {
        lset lines $index "${indent}related_pin : \"[expr {$tx ? $tx_clock_pin : $register_clock_pin}]\";"
        incr repointed $tx
      }
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      continue
    } elseif {$tx && $table in {cell_rise cell_fall} && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent values]} {
      # both transitions of a rising_edge arc leave on the rising clock
      set values [lmap value [split $values ,] {format %.5f [expr {$value - [dict get $insertion rise]}]}]
      lset lines $index "${indent}values(\"[join $values ,]\");"
    }
  }
}
if {$repointed != [llength $tx_lane_ports]} {
  error "$repointed tx arcs found for [llength $tx_lane_ports] tx ports"
}

set pin_template {    pin("%s") {
      direction : internal;
      clock : true;
      timing() {
        related_pin : "%s";
        timing_type : combinational;
        timing_sense : positive_unate;
        cell_rise(scalar) {
          values("%.5f");
        }
        cell_fall(scalar) {
          values("%.5f");
        }
        rise_transition(scalar) {
          values("%.5f");
        }
        fall_transition(scalar) {
          values("%.5f");
        }
      }
    }}
set pin_text [format $pin_template $tx_clock_pin $clock_port [dict get $insertion rise] [dict get $insertion fall] \
  [dict get $point_slew rise] [dict get $point_slew fall]]
append pin_text \n [format $pin_template $register_clock_pin $clock_port 0 0 0 0]
set lines [linsert $lines [expr {[lindex [dict get $groups $clock_port] 1] + 1}] {*}[split $pin_text \n]]
set text [join $lines \n]
puts "views: tx arcs from $tx_clock_pin at [get_full_name $clock_point], [format %.2f [dict get $insertion rise]] ps $edge"

# the generator's name ahead of the library
set file [open $views_dir/${design}_${corner}_$edge.lib w]
puts $file "/* $edge boundary timing model of $design in func mode at $corner, written by flow/lib/views_liberty.tcl"
puts $file "   with OpenSTA write_timing_model from $stage.odb; read it with read_liberty -[dict get {late max early min} $edge] */"
puts -nonewline $file $text
close $file
puts "views: $views_dir/${design}_${corner}_$edge.lib"
