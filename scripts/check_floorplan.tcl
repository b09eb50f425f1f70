set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "dss_slice"}]
source flow/$design/setup.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "$build_dir/3_place.odb"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc result {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc macros_of {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [[lindex [$bterm getBPins] 0] getBBox]
}

# outline and notch
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set notch {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict set notch [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set expected_notch [list 0 0 [expr {[$die dx] / 2}] [expr {[$die dy] / 2}]]
result [expr {abs($width / $height - $aspect_ratio) < 0.01}] \
  [format "outline %.3f x %.3f um, aspect %.3f" $width $height [expr {$width / $height}]]
set blocked {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $notch $layer] || [dict get $notch $layer] ne $expected_notch} {
    lappend blocked $layer
  }
}
result [expr {![llength $blocked]}] "notch obstructed on every layer (missing or misplaced: $blocked)"
set bend_x [microns [lindex $expected_notch 2]]
set bend_y [microns [lindex $expected_notch 3]]

# keep-outs
set in_notch 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILL|DECAP)} [[$inst getMaster] getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$box xMin] < [lindex $expected_notch 2] && [$box yMin] < [lindex $expected_notch 3]} {
    incr in_notch
    puts "      [plain [$inst getName]] at ([microns [$box xMin]], [microns [$box yMin]])"
  }
}
result [expr {$in_notch == 0}] "no instance in the notch ($in_notch found)"

set notch_hard 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $expected_notch && [$blockage getMaxDensity] == 0} {
    set notch_hard 1
  }
}
result $notch_hard "hard placement blockage over the notch"

set l_area [expr {0.75 * $width * $height}]
set utilization [expr {($cell_area + $macro_area) / $l_area}]
result [expr {$utilization >= $core_utilization && $utilization <= $utilization_max}] \
  [format "utilization over the L %.3f (from %.2f to %.2f)" $utilization $core_utilization $utilization_max]

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILL|DECAP)} $master]} continue
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
result [expr {$slvt <= $slvt_share_max * $cells}] \
  [format "slvt share %.3f of %d cells (at most %.2f)" [expr {$slvt / double($cells)}] $cells $slvt_share_max]

# macros block m1 to m4 only
foreach master $macro_masters {
  set layers {}
  foreach obstruction [[[ord::get_db] findMaster $master] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $macro_block_layers} {
      lappend layers [$layer getName]
    }
  }
  result [expr {![llength $layers]}] "$master blocks only $macro_block_layers (also: [lsort -unique $layers])"
}

# buffer row
set buffers [macros_of fakeram7_2048x39 *u_sym_buffer*]
result [expr {[llength $buffers] == 8}] "[llength $buffers] symbol buffers"
for {set i 0} {$i + 1 < [llength $buffers]} {incr i 2} {
  set low [lindex $buffers $i]
  set high [lindex $buffers [expr {$i + 1}]]
  set channel [microns [expr {[[$high getBBox] xMin] - [[$low getBBox] xMax]}]]
  result [expr {$channel >= $channel_min && $channel <= $channel_max}] \
    [format "buffer pair %d channel %.3f um (from %.1f to %.1f)" [expr {$i / 2}] $channel $channel_min $channel_max]
  result [expr {[$low getOrient] eq "MY" && [$high getOrient] eq "R0"}] \
    "buffer pair [expr {$i / 2}] orientations [$low getOrient] [$high getOrient], pins facing the channel"
  result [expr {[[$low getBBox] xMin] >= [lindex $expected_notch 2] && [microns [[$low getBBox] yMax]] > $bend_y}] \
    "buffer pair [expr {$i / 2}] in the leg's buffer row"
}
set last [[lindex $buffers end] getBBox]
set gap [microns [expr {[$die xMax] - [$last xMax]}]]
result [expr {$gap < 0.5}] [format "last buffer's back %.3f um from the leg's edge" $gap]

# every macro in an allowed orientation
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MY MX R180}} {
    result 0 "[plain [$inst getName]] orientation [$inst getOrient]"
  }
}

# lane pins on the notch's inner edge, in order from the top
set previous_y Inf
set order_ok 1
set side_ok 1
foreach pin $lane_pin_order {
  set box [pin_box $pin]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] != [lindex $expected_notch 2] || $y > [lindex $expected_notch 3]} {
    set side_ok 0
    puts "      $pin at ([microns [$box xMin]], [microns $y])"
  }
  if {$y >= $previous_y} {
    set order_ok 0
    puts "      $pin out of order"
  }
  set previous_y $y
}
result $side_ok "lane pins on the notch's inner edge"
result $order_ok "lane pins in order [join $lane_pin_order {, }]"

# every other pin on the top edge, clock and reset above the bend
set top_ok 1
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  if {$name in $lane_pin_order || [$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] != [$die yMax]} {
    set top_ok 0
    puts "      $name not on the top edge"
  }
}
result $top_ok "timebase, status, clock and scan pins on the top edge"
foreach name {core_clk core_rst_n} {
  set box [pin_box $name]
  set distance [expr {abs([microns [$box xMin]] - $bend_x)}]
  result [expr {$distance < 10}] [format "%s %.1f um from the bend" $name $distance]
}

# pins and settings below the chip grid
set layer_ok 1
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        set layer_ok 0
        puts "      [plain [$bterm getName]] on $layer"
      }
    }
  }
}
result $layer_ok "no signal pin above M7"
set highest [lindex [split $signal_layers -] end]
result [expr {$highest eq "M7" && $top_signal_layer eq "M7" && [lindex [split $clock_layers -] end] eq "M7"}] \
  "routing settings end at M7 (signal $signal_layers, clock $clock_layers)"

# scan chains, traced from each scan input to its output through repair buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[string match DLL* $master] && [string match */lockup [$inst getName]]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port_net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq $port_net} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

set chains 0
set chained {}
for {set i 0} {$i < $scan_chain_count} {incr i} {
  set net [[$block findBTerm "$scan_in_port\[$i\]"] getNet]
  set cells {}
  while 1 {
    set next [scan_loads $net]
    if {[llength $next] != 1} break
    set next [lindex $next 0]
    if {[dict exists $chained [$next getName]]} break
    dict set chained [$next getName] $i
    lappend cells $next
    set out [expr {[string match DLL* [[$next getMaster] getName]] ? "Q" : "QN"}]
    set net [[$next findITerm $out] getNet]
  }
  set reaches [reaches_port $net [[$block findBTerm "$scan_out_port\[$i\]"] getNet]]
  if {[llength $cells] && $reaches} {
    incr chains
  }
  set last [plain [[lindex $cells end] getName]]
  result [expr {$reaches && ![string match $synchronizer_first_stage $last]}] \
    "chain $i: [llength $cells] cells to $scan_out_port\[$i\], ending on $last"
}
result [expr {$chains == $scan_chain_count}] "$chains scan chains of $scan_chain_count"

set loose 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
result [expr {$loose == 0}] "every scan flop on a chain ($loose left out)"

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
