# tx lanes
# each tx_data lane and tx_fclk leaves its launch flip-flop through a few single-input stages, and the lanes
# are judged against tx_fclk at the pins, so the three paths must have the same stages; they get the same
# cells, and the optimizer may not touch them afterwards (with both corners loaded it sees the divided
# clock's slow latency at the fast corner, and it had resized and padded single lanes)
proc lane_path {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nets [list $net]
  set stages {}
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match SDF* [[$driver getMaster] getName]]} {
      return [list $driver $stages $nets]
    }
    set inputs [lmap term [$driver getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      set term
    }]
    if {[llength $inputs] != 1} {
      error "$port: [$driver getName] is not a single-input stage"
    }
    lappend stages $driver
    set net [[lindex $inputs 0] getNet]
    lappend nets $net
  }
}

# timing-driven placement buffers the data lanes and not tx_fclk, so only the port buffers stay
foreach port $tx_lane_ports {
  lassign [lane_path $port] flop stages
  foreach stage [lrange $stages 1 end] {
    if {![string match BUF* [[$stage getMaster] getName]]} continue
    set input [[$stage findITerm A] getNet]
    set output [[$stage findITerm Y] getNet]
    foreach term [$output getITerms] {
      if {[$term getInst] ne $stage} {
        $term disconnect
        $term connect $input
      }
    }
    puts "tx lane $port: buffer [$stage getName] removed"
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
  }
}

set kinds {}
foreach port $tx_lane_ports {
  lassign [lane_path $port] flop stages
  lappend kinds [lmap stage $stages {string range [[$stage getMaster] getName] 0 2}]
}
if {[llength [lsort -unique $kinds]] != 1} {
  error "tx lanes differ in their stages: $kinds"
}

# every other load of a launch flip-flop (the next scan input or scan_out, the divider's feedback) moves
# behind a small buffer, so that each flip-flop drives exactly one inverter and one buffer input
set db [ord::get_db]
set block [ord::get_db_block]
set held {}
set side_buffers [dict create]
foreach port $tx_lane_ports {
  lassign [lane_path $port] flop stages nets
  set output [lindex $nets end]
  set others [lmap term [$output getITerms] {
    if {![$term isInputSignal] || [$term getInst] eq [lindex $stages end]} continue
    set term
  }]
  if {![llength $others]} {
    error "$port: [$flop getName] drives nothing but its lane"
  }
  set name tx_lane_side[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] tx_lane_side*]]
  set buffer [odb::dbInst_create $block [$db findMaster $tx_lane_side_buffer] $name]
  set net [odb::dbNet_create $block ${name}_out]
  foreach term $others {
    $term disconnect
    $term connect $net
  }
  [$buffer findITerm A] connect $output
  [$buffer findITerm Y] connect $net
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend held $buffer
  dict set side_buffers $port $buffer
  puts "tx lane $port: [llength $others] other loads behind $name"
}

# tx_fclk's inverter and port buffer are one flavour slower than the lanes', which puts tx_fclk about 10 ps
# after the data at SS and centres the lanes in their window (specification, TX window)
foreach port $tx_lane_ports {
  lassign [lane_path $port] flop stages nets
  set slower [expr {$port eq $tx_clock_port}]
  foreach stage $stages {
    if {[string match INV* [[$stage getMaster] getName]]} {
      set master [expr {$slower ? $tx_clock_inverter : $tx_lane_inverter}]
    } else {
      set master [expr {$slower ? $tx_clock_buffer : $tx_lane_buffer}]
    }
    $stage swapMaster [$db findMaster $master]
    lappend held $stage
  }
  foreach net $nets {
    lappend held $net
  }
  puts "tx lane $port: [$flop getName] [lreverse [lmap stage $stages {$stage getName}]], held"
}
# each lane is laid out alike on the row of its pin, from the notch edge inwards: port buffer, inverter,
# launch flip-flop, side buffer, so that the three paths see the same wires; the timing-driven placer had
# put the tx_fclk flip-flop's loads farther apart than the lanes', and tx_fclk came 27 ps after the data
foreach port $tx_lane_ports {
  lassign [lane_path $port] flop stages
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set lane_row ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$pin_y >= [$row_box yMin] && $pin_y < [$row_box yMax] && [$row_box xMin] <= [$box xMax]} {
      set lane_row $row
    }
  }
  if {$lane_row eq ""} {
    error "$port: no row at its pin beside the notch"
  }
  # clear of the row's end cap, with the placement padding of two sites between the cells
  set row_box [$lane_row getBBox]
  set site [$lane_row getSpacing]
  set x [expr {[$row_box xMin] + [[$db findMaster $tap_cell] getWidth] + 2 * $site}]
  foreach inst [concat $stages [list $flop [dict get $side_buffers $port]]] {
    $inst setOrient [$lane_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + 2 * $site}]
  }
  puts [format "tx lane %s: laid out on the row at %.3f um" $port [expr {[$row_box yMin] / double([$block getDbUnitsPerMicron])}]]
}

# supplies first, since global_connect passes over cells that are held
global_connect
foreach object $held {
  $object setDoNotTouch 1
}
