# tx lanes
# each tx_data lane and tx_fclk leaves its launch flip-flop through an inverter and a port buffer, and the
# lanes are judged against tx_fclk at the pins, so the three paths get the same cells and the optimizer may
# not touch them afterwards (with both corners loaded it sees the divided clock's slow latency at the fast
# corner, and it had resized and padded single lanes)
set block [ord::get_db_block]
set db [ord::get_db]
set stages [list $tx_lane_buffer $tx_lane_inverter]
foreach port $tx_lane_ports {
  set net [[$block findBTerm $port] getNet]
  set path {}
  foreach master $stages {
    set driver [[$net getFirstOutput] getInst]
    set inputs [lmap term [$driver getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      set term
    }]
    if {[llength $inputs] != 1} {
      error "$port: [$driver getName] is not a single-input stage"
    }
    set kind [string range [[$driver getMaster] getName] 0 2]
    if {$kind ne [string range $master 0 2]} {
      error "$port: expected a [string range $master 0 2] stage, found [[$driver getMaster] getName]"
    }
    $driver swapMaster [$db findMaster $master]
    $driver setDoNotTouch 1
    $net setDoNotTouch 1
    lappend path [$driver getName]
    set net [[lindex $inputs 0] getNet]
  }
  set flop [[$net getFirstOutput] getInst]
  if {![string match SDF* [[$flop getMaster] getName]]} {
    error "$port: the path does not start at a flip-flop ([$flop getName])"
  }
  $net setDoNotTouch 1
  puts "tx lane $port: [$flop getName] [lreverse $path], held"
}
