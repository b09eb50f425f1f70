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

# rx capture flops off the tree, each lane's pair beside its pin with the lane's input buffer
# the lanes are matched by construction: a short pin-to-flop wire on the data side and one tap off the
# rx_fclk mux on the clock side, where the balanced tree had put the capture clock 100 ps behind the data
set capture_flops {}
foreach inst [$block getInsts] {
  if {[string match $rx_capture_pattern [string map {\\ ""} [$inst getName]]]} {
    lappend capture_flops $inst
  }
}
if {[llength $capture_flops] != 2 * [llength $rx_lane_ports]} {
  error "expected a rising and a falling capture flop for each rx lane, found [llength $capture_flops]"
}
set rx_root [[[lindex $capture_flops 0] findITerm CLK] getNet]
foreach inst $capture_flops {
  if {[[$inst findITerm CLK] getNet] ne $rx_root} {
    error "rx capture flops are not on one clock net"
  }
  [$inst findITerm CLK] disconnect
}
set rx_held {}
foreach port $rx_lane_ports index {0 1 2 3 4} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {[$box xMax] + round($clock_mux_inset * $dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [$bterm getNet]
  set buffers {}
  while {1} {
    set loads [lmap term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set term
    }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lappend buffers $inst
    set net [[$inst findITerm Y] getNet]
  }
  if {![llength $buffers]} {
    error "$port: no input buffer"
  }

  # repair put a second buffer on some lanes; each keeps only its input buffer
  foreach inst [lrange $buffers 1 end] {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach term [$output getITerms] {
      if {[$term getInst] ne $inst} {
        $term disconnect
        $term connect $input
      }
    }
    puts "$port: buffer [$inst getName] removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set buffer [lindex $buffers 0]
  $buffer swapMaster [$db findMaster $rx_lane_buffer]

  # a second buffer brings the data delay up to the capture tap's insertion
  set name rx_lane_delay$index
  set delay [odb::dbInst_create $block [$db findMaster $rx_lane_delay_buffer] $name]
  set delayed [odb::dbNet_create $block ${name}_out]
  set buffered [[$buffer findITerm Y] getNet]
  foreach term [$buffered getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $delayed
    }
  }
  [$delay findITerm A] connect $buffered
  [$delay findITerm Y] connect $delayed
  lappend rx_held $buffer $delay [$bterm getNet] $buffered $delayed
  set cells [list $buffer $delay]
  foreach inst $capture_flops {
    if {[string first "_bit\[$index\]" [string map {\\ ""} [$inst getName]]] >= 0} {
      lappend cells $inst
    }
  }
  if {[llength $cells] != 4} {
    error "$port: expected two lane buffers and two capture flops, found [llength $cells] cells"
  }
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  puts "$port: [join [lmap inst $cells {$inst getName}]] beside the pin"
}
puts "core_clk root net [$core_root getName], driven by [$root_driver getName] ([[$root_driver getMaster] getName])"

# clock muxes
# synthesis maps each test clock mux to an AO21x1, and every core_clk and rx_fclk arrival passes through it;
# placed where the optimizer left it, the port drove some 25 fF of wire into a weak mux, over 180 ps at SS
# before the tree's root, so the mux (and any buffer ahead of it) now stands just inside the core at its pin
proc inside_core {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 0
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 0
    }
  }
  return 1
}

proc site_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    set pitch [$row getSpacing]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $pitch) * $pitch}]
    return [list $x [$box yMin] [$row getOrient]]
  }
  error "no row under ($x, $y)"
}

set ::clock_root_nets {}
foreach port {core_clk rx_fclk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set chain {}
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      error "$port: expected one load on [$net getName], found [llength $loads]"
    }
    set mux [[lindex $loads 0] getInst]
    lappend chain $mux
    if {![string match BUF* [[$mux getMaster] getName]]} break
    set net [[$mux findITerm Y] getNet]
  }
  puts "$port mux [$mux getName] ([[$mux getMaster] getName]) to $clock_mux_cell"
  $mux swapMaster [$db findMaster $clock_mux_cell]

  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set step [expr {round($clock_mux_inset * $dbu)}]
  set placed 0
  foreach {dx dy} {0 -1 0 1 1 0 -1 0} {
    set x [expr {$pin_x + $dx * $step}]
    set y [expr {$pin_y + $dy * $step}]
    if {[inside_core $x $y]} {
      # on a site of the row below the point, and FIRM, since the tree builder otherwise moves a root's
      # driver to the middle of its sinks and the legalizer leaves it there
      lassign [site_at $x $y] x y orient
      foreach inst $chain {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
      }
      # a strong driver beside the mux takes the wire to the tree's root, which the mux drove slowly
      set mux_net [[$mux findITerm Y] getNet]
      set trunk [odb::dbInst_create $block [$db findMaster $clock_trunk_buffer] ${port}_trunk]
      set trunk_net [odb::dbNet_create $block ${port}_trunk_clk]
      $trunk_net setSigType CLOCK
      foreach term [$mux_net getITerms] {
        if {[$term getIoType] eq "INPUT"} {
          $term disconnect
          $term connect $trunk_net
        }
      }
      [$trunk findITerm A] connect $mux_net
      [$trunk findITerm Y] connect $trunk_net
      $trunk setOrient $orient
      $trunk setLocation $x $y
      $trunk setPlacementStatus FIRM
      lappend ::clock_root_nets $trunk_net
      set placed 1
      puts [format "%s: %d cells moved to (%.2f, %.2f) beside the pin" $port [llength $chain] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      break
    }
  }
  if {!$placed} {
    error "$port: no place inside the core beside the pin"
  }
}

# clock gates
# a gate drives its registers itself, without a subtree: the tree builder balances a gate's subtree poorly
# against the free registers (gated registers came up to 150 ps after them), so a gate with more registers
# than one leaf takes is cloned, each clone placed among its own part of the registers
# a group is split at its widest gap along its longer side until it holds few enough registers and spans
# little enough wire for the gate to drive
proc split_sinks {sinks limit span} {
  set xs [lmap item $sinks {lindex $item 1}]
  set ys [lmap item $sinks {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $dx + $dy <= $span} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut [expr {[llength $sorted] / 2}]
  if {[llength $sorted] <= $limit} {
    set widest -1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
  }
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $cut end] $limit $span]]
}

# at the register nearest the group's centroid, so that legalization keeps the gate among its registers
proc place_at_centroid {inst group} {
  set x 0
  set y 0
  foreach item $group {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set best_distance inf
  foreach item $group {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set location [[[lindex $item 0] getInst] getLocation]
    }
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

set gate_master [$db findMaster $clock_gate_tree_cell]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach term [$gated getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    lassign [$term getAvgXY] found x y
    lappend sinks [list $term $x $y]
  }
  set groups [split_sinks $sinks $clock_gate_fanout_max [expr {round($clock_gate_span_max * $dbu)}]]
  place_at_centroid $gate [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    set name "[$gate getName]_clone[incr index]"
    set clone [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach item $group {
      set term [lindex $item 0]
      $term disconnect
      $term connect $net
    }
    place_at_centroid $clone $group
    incr clones
  }
}
global_connect
puts "clock gates: [llength $gates] to $clock_gate_tree_cell, $clones clones, at most $clock_gate_fanout_max registers and $clock_gate_span_max um each"

# core_clk regions
# the tree builder roots a tree at the middle of its sinks, so one tree over the L ran from the pin down to the
# bend and back up into the arm, through nine stages; the trunk now feeds one tree for each part of the L
# (arm, upper leg, lower leg) through a spine of two buffers, each tree rooted in its own part
# the whole cell, two sites clear of macros, blockages, taps and end caps, lies on rows
proc fixed_boxes {} {
  if {[info exists ::clock_fixed_boxes]} {
    return $::clock_fixed_boxes
  }
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set ::clock_fixed_boxes $boxes
  return $boxes
}

proc spot_free {x y orient master} {
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set margin [expr {2 * [[lindex [[ord::get_db_block] getRows] 0] getSpacing]}]
  if {![inside_core $x $y] || ![inside_core [expr {$x1 - 1}] [expr {$y1 - 1}]]} {
    return 0
  }
  foreach box [fixed_boxes] {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 + $margin && $x1 > $bx0 - $margin && $y < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

proc clear_spot {x y master} {
  set step [expr {round(2.0 * $::dbu)}]
  for {set ring 0} {$ring < 40} {incr ring} {
    foreach {dx dy} {0 0 0 -1 0 1 -1 0 1 0} {
      set px [expr {$x + $dx * $ring * $step}]
      set py [expr {$y + $dy * $ring * $step}]
      if {![inside_core $px $py]} continue
      lassign [site_at $px $py] sx sy orient
      if {[spot_free $sx $sy $orient $master]} {
        return [list $sx $sy $orient]
      }
    }
  }
  error "no place for a clock buffer near ($x, $y)"
}

proc place_firm {inst x y} {
  lassign [clear_spot $x $y [$inst getMaster]] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::clock_fixed_boxes [list $x $y [expr {$x + [[$inst getMaster] getWidth]}] \
    [expr {$y + [[$inst getMaster] getHeight]}]]
}

set die [$block getDieArea]
set bend_x [expr {([$die xMin] + [$die xMax]) / 2}]
set bend_y [expr {([$die yMin] + [$die yMax]) / 2}]
set core_trunk [lindex $::clock_root_nets 0]
if {![string match core_clk* [$core_trunk getName]]} {
  error "expected the core_clk trunk first, found [$core_trunk getName]"
}
set regions [dict create arm {} upper_leg {} lower_leg {}]
foreach term [$core_trunk getITerms] {
  if {[$term getIoType] ne "INPUT"} continue
  lassign [$term getAvgXY] found x y
  if {$x < $bend_x} {
    dict lappend regions arm $term
  } elseif {$y >= $bend_y} {
    dict lappend regions upper_leg $term
  } else {
    dict lappend regions lower_leg $term
  }
}

set spine_master [$db findMaster $clock_spine_buffer]
set spine [odb::dbInst_create $block $spine_master core_clk_spine]
set spine_net [odb::dbNet_create $block core_clk_spine_clk]
$spine_net setSigType CLOCK
set spine_y [expr {($bend_y + [[$block getCoreArea] yMax]) / 2}]
place_firm $spine $bend_x $spine_y
lassign [$spine getLocation] spine_x spine_y

set region_nets {}
dict for {region terms} $regions {
  if {![llength $terms]} {
    error "core_clk region $region has no sinks"
  }
  set x 0
  set y 0
  foreach term $terms {
    lassign [$term getAvgXY] found term_x term_y
    incr x $term_x
    incr y $term_y
  }
  set x [expr {$x / [llength $terms]}]
  set y [expr {$y / [llength $terms]}]
  set driver [odb::dbInst_create $block $spine_master core_clk_${region}]
  set net [odb::dbNet_create $block core_clk_${region}_clk]
  $net setSigType CLOCK
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
  [$driver findITerm A] connect $spine_net
  [$driver findITerm Y] connect $net
  place_firm $driver [expr {($spine_x + $x) / 2}] [expr {($spine_y + $y) / 2}]
  lappend region_nets $net
  puts [format "core_clk region %s: %d sinks, centre (%.1f, %.1f), driver at (%.1f, %.1f)" $region [llength $terms] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] {*}[lmap value [$driver getLocation] {expr {$value / double($dbu)}}]]
}
[$spine findITerm A] connect $core_trunk
[$spine findITerm Y] connect $spine_net
set ::clock_root_nets [concat $region_nets [lrange $::clock_root_nets 1 end]]
global_connect

repair_clock_inverters
clock_tree_synthesis -clk_nets [lmap net $::clock_root_nets {$net getName}] -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets -apply_ndr none {*}$clock_tree_options

# back-to-back buffers in the core_clk trees
# the tree builder puts its root buffer beside the first buffer of its tree, and the wire repair puts a buffer
# beside the one that it splits; each such pair is one stage too many on every path below it (run15: the latest
# register at 355 ps at SS, 5 ps over the insertion limit, passed two such pairs). A buffer whose input net is
# driven by a tree buffer within the distance below and loads nothing else is removed, and its loads move to
# that driver; on run15's tree this took the latest register's estimate from 400 to 379 ps
set collapse {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] ne "CLOCK"} continue
  if {![string match *core_clk_* [$input getName]]} continue
  set loads [lmap term [$input getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set term
  }]
  if {[llength $loads] != 1 || [llength [$input getBTerms]]} continue
  set driver [$input getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver [$driver getInst]
  if {![string match BUF* [[$driver getMaster] getName]] || [string match core_clk_* [$driver getName]]} continue
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  if {$distance <= $clock_pair_distance} {
    lappend collapse $inst $distance
  }
}
foreach {inst distance} $collapse {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set driver [[$input getFirstOutput] getInst]
  foreach term [$output getITerms] {
    if {[$term getInst] ne $inst} {
      $term disconnect
      $term connect $input
    }
  }
  puts [format "clock buffer %s removed, %.1f um from its driver %s" [$inst getName] $distance [$driver getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "back-to-back clock buffers removed: [expr {[llength $collapse] / 2}]"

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
  # one level above the leaf, since the pin's own buffer takes the leaf's place; on the leaf itself the
  # sram clock pins came 30 ps after the latest registers
  if {$best ne $net} {
    set leaf_driver [[$best getFirstOutput] getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    if {$parent ne "NULL" && $parent ne $net} {
      set best $parent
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
  set net [odb::dbNet_create $block ${name}_clk]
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
# early tap for the rx capture flops, off the rx_fclk mux like the tx tap
set leaf [odb::dbNet_create $block rx_capture_leaf]
$leaf setSigType CLOCK
set capture_tap [odb::dbInst_create $block $tap_master rx_capture_tap]
set x 0
set y 0
foreach inst $capture_flops {
  lassign [$inst getLocation] flop_x flop_y
  incr x $flop_x
  incr y $flop_y
}
$capture_tap setLocation [expr {$x / [llength $capture_flops]}] [expr {$y / [llength $capture_flops]}]
$capture_tap setPlacementStatus PLACED
[$capture_tap findITerm A] connect $rx_root
[$capture_tap findITerm Y] connect $leaf
foreach inst $capture_flops {
  [$inst findITerm CLK] connect $leaf
}
global_connect

# the rx lane cells are held once their supplies are tied, since global_connect passes over held cells
foreach object $rx_held {
  $object setDoNotTouch 1
}

# slow clock pins
# the tree builder leaves a few registers on upper-level nets or at the far end of a leaf, where their clock
# slew reached 86 to 102 ps at TT against 60; each such group of registers gets a buffer of its own beside it
estimate_parasitics -placement
set split_master [$db findMaster $clock_split_buffer]
set split_count 0
set slow_nets [dict create]
foreach clock {core_clk rx_fclk} {
  foreach register [all_registers -clock $clock -edge_triggered -cells] {
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
      if {![get_property $pin is_clock]} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $clock_slew_split_ps} {
        set term [sta::sta_to_db_pin $pin]
        dict lappend slow_nets [[$term getNet] getName] $term
      }
    }
  }
}
dict for {name terms} $slow_nets {
  set sinks [lmap term $terms {
    lassign [$term getAvgXY] found x y
    list $term $x $y
  }]
  foreach group [split_sinks $sinks $clock_gate_fanout_max [expr {round($clock_gate_span_max * $dbu)}]] {
    set buffer [odb::dbInst_create $block $split_master clock_split_[incr split_count]]
    set net [odb::dbNet_create $block clock_split_${split_count}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $name]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
    place_at_centroid $buffer $group
  }
}
global_connect
puts "slow clock pins: [dict size $slow_nets] nets, $split_count buffers"
