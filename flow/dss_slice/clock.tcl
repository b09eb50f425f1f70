set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# sram clock pins off the tree
# the tree builder would put every sram on a macro tree of its own, clocked well before the flops beside it
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[string match *clk [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      lappend sram_clocks $pin [$pin getNet]
      $pin disconnect
    }
  }
}
puts "sram clock pins held off the tree: [expr {[llength $sram_clocks] / 2}]"

# tx launch flops off the tree
set tx_flops {}
foreach inst [$block getInsts] {
  if {[string match $tx_launch_pattern [string map {\\ ""} [$inst getName]]]} {
    lappend tx_flops $inst
  }
}
if {[llength $tx_flops] != 3} {
  error "expected the divider and two lane launch flops, found [llength $tx_flops]"
}
set core_root [[[lindex $tx_flops 0] findITerm CLK] getNet]
foreach inst $tx_flops {
  if {[[$inst findITerm CLK] getNet] ne $core_root} {
    error "tx launch flops are not on one clock net"
  }
  [$inst findITerm CLK] disconnect
}
set root_driver [[$core_root getFirstOutput] getInst]
puts "core_clk root net [$core_root getName], driven by [$root_driver getName] ([[$root_driver getMaster] getName])"

# clock muxes
# synthesis maps each test clock mux to an AO21x1, and every core_clk and rx_fclk arrival passes through it
foreach port {core_clk rx_fclk} {
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set mux [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$mux getMaster] getName]]} break
    set net [[$mux findITerm Y] getNet]
  }
  puts "$port mux [$mux getName] ([[$mux getMaster] getName]) to $clock_mux_cell"
  $mux swapMaster [$db findMaster $clock_mux_cell]
}

repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets -apply_ndr none

# sram clock pins onto the nearest leaf of their own branch
# each pin gets a buffer of its own, because the sram clock pins load a leaf far more than its flops
proc branch_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set sinks 0
    foreach term [$current getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $current
    }
  }
  return $leaves
}

set sram_leaves {}
foreach {pin net} $sram_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best $net
  set best_distance inf
  foreach candidate [lsearch -all -inline -not -exact [branch_leaves $net] $net] {
    lassign [[[$candidate getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  lappend sram_leaves $pin $best
  puts [format "%s %s on %s, %.1f um from its buffer" [[$pin getInst] getName] [[$pin getMTerm] getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

foreach {pin leaf} $sram_leaves {
  lassign [$pin getAvgXY] found pin_x pin_y
  set name sram_clock_[llength [$block getInsts]]
  set driver [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $driver setLocation [expr {round($pin_x - 2.0 * $dbu)}] [expr {round($pin_y)}]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $leaf
  [$driver findITerm Y] connect $net
  $pin connect $net
}

# early tap for the tx launch flops
# one buffer at the root and one beside the flops, so the divider and both lanes share a leaf net
# and their core_clk arrival stays far below the balanced tree's
set tap_master [$db findMaster $tx_tap_buffer]
set trunk [odb::dbNet_create $block tx_clock_trunk]
set leaf [odb::dbNet_create $block tx_clock_leaf]
$trunk setSigType CLOCK
$leaf setSigType CLOCK

set root_tap [odb::dbInst_create $block $tap_master tx_clock_root_tap]
lassign [$root_driver getLocation] x y
$root_tap setLocation $x [expr {$y - round(0.27 * $dbu)}]
$root_tap setPlacementStatus PLACED
[$root_tap findITerm A] connect $core_root
[$root_tap findITerm Y] connect $trunk

set x 0
set y 0
foreach inst $tx_flops {
  lassign [$inst getLocation] flop_x flop_y
  incr x $flop_x
  incr y $flop_y
}
set leaf_tap [odb::dbInst_create $block $tap_master tx_clock_leaf_tap]
$leaf_tap setLocation [expr {$x / 3}] [expr {$y / 3 + round(0.27 * $dbu)}]
$leaf_tap setPlacementStatus PLACED
[$leaf_tap findITerm A] connect $trunk
[$leaf_tap findITerm Y] connect $leaf
foreach inst $tx_flops {
  [$inst findITerm CLK] connect $leaf
}
global_connect
