# scan input delay
# the scan inputs count from the mean scan_clk arrival with no hold budget of their own, and the first
# flip-flop of a chain can be clocked later than the mean, so each scan input gets a fixed pair of delay
# cells behind its port buffer (about 140 ps at SS), which the optimizer may not remove
set db [ord::get_db]
set block [ord::get_db_block]
set held {}
foreach port [get_ports $scan_in_port*] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set loads [lmap term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set term
  }]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "[get_full_name $port]: no single port buffer"
  }
  set driven [[$buffer findITerm Y] getNet]
  lassign [$buffer getLocation] x y
  foreach master $scan_in_delay_cells {
    set name "scan_in_delay[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] scan_in_delay*]]"
    set delay [odb::dbInst_create $block [$db findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_out]
    foreach term [$driven getITerms] {
      if {[$term isInputSignal]} {
        $term disconnect
        $term connect $output
      }
    }
    [$delay findITerm A] connect $driven
    [$delay findITerm Y] connect $output
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    lappend held $delay
    set driven $output
  }
  puts "[get_full_name $port]: [llength $scan_in_delay_cells] delay cells behind [$buffer getName]"
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
