source flow/lib/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set views_dir $build_dir/views
file mkdir $views_dir
open_stage $stage

# clock ports take USE CLOCK in the abstract
read_constraints func
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# netlist without the physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views_dir/$design.v

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc rect {box} {
  return [join [lmap value $box {microns $value}]]
}

# outline and notch, the notch taken from the keep-out that the floorplan drew on every layer
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set notch {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == 0 && [$box yMin] == 0} {
    lappend notch [list [$box xMax] [$box yMax]]
  }
}
set notch [lsort -unique $notch]
if {[llength $notch] != 1} {
  error "expected one notch keep-out at the origin, found: $notch"
}
lassign [lindex $notch 0] bend_x bend_y

# routing layers up to the top of the chip grid
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
  if {[$layer getName] eq "M9"} break
}

# pin shapes by port and by layer
# the grid generator also marks the ends of the lower grid layers at the die edge as supply pins; the chip
# joins the slice's supply only on the M9 straps, so the abstract carries those alone
set supply_layer M9
set ports {}
set shapes {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set boxes {}
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne $supply_layer} continue
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend boxes [list $layer $shape]
      dict lappend shapes $layer $shape
    }
  }
  if {![llength $boxes]} {
    error "port [$bterm getName] has no shape"
  }
  lappend ports [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $boxes]
}

# the L less the pin shapes, each widened by the layer's spacing, as vertical slabs of rectangles
proc cover {layer holes} {
  global width height bend_x bend_y
  set space [[[ord::get_db_tech] findLayer $layer] getSpacing]
  set outer [list [list $bend_x 0 $width $height] [list 0 $bend_y $bend_x $height]]
  set cuts {}
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    lappend cuts [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
  }
  set xs {}
  foreach box [concat $outer $cuts] {
    foreach x [list [lindex $box 0] [lindex $box 2]] {
      lappend xs [expr {max(0, min($width, $x))}]
    }
  }
  set xs [lsort -integer -unique $xs]
  set slabs {}
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set spans {}
    foreach box $outer {
      if {[lindex $box 0] <= $x0 && [lindex $box 2] >= $x1} {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    foreach box $cuts {
      if {[lindex $box 0] >= $x1 || [lindex $box 2] <= $x0} continue
      set kept {}
      foreach span $spans {
        lassign $span low high
        set below [expr {min($high, [lindex $box 1])}]
        set above [expr {max($low, [lindex $box 3])}]
        if {$below > $low} {
          lappend kept [list $low $below]
        }
        if {$above < $high} {
          lappend kept [list $above $high]
        }
      }
      set spans $kept
    }
    set spans [lsort -integer -index 0 $spans]
    if {[llength $slabs] && [lindex $slabs end 2] eq $spans && [lindex $slabs end 1] == $x0} {
      lset slabs end 1 $x1
    } else {
      lappend slabs [list $x0 $x1 $spans]
    }
  }
  set rects {}
  foreach slab $slabs {
    lassign $slab x0 x1 spans
    foreach span $spans {
      lappend rects [list $x0 [lindex $span 0] $x1 [lindex $span 1]]
    }
  }
  return $rects
}

# lef abstract
set lef [open $views_dir/$design.lef w]
puts $lef "# abstract of $design, written by flow/lib/views.tcl from $stage.odb"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [microns $width] BY [microns $height] ;"
puts $lef "  SYMMETRY X Y ;"
foreach port $ports {
  lassign $port name direction type boxes
  if {$type eq "SIGNAL" && $name in $clock_ports} {
    set type CLOCK
  }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $type ;"
  foreach box $boxes {
    lassign $box layer shape
    puts $lef "    PORT"
    puts $lef "      LAYER $layer ;"
    puts $lef "        RECT [rect $shape] ;"
    puts $lef "    END"
  }
  puts $lef "  END $name"
}
puts $lef "  OBS"
puts $lef "    LAYER OVERLAP ;"
puts $lef "      POLYGON [rect [list $bend_x 0 $width 0 $width $height 0 $height 0 $bend_y $bend_x $bend_y]] ;"
foreach layer $layers {
  puts $lef "    LAYER $layer ;"
  set holes [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}]
  foreach box [cover $layer $holes] {
    puts $lef "      RECT [rect $box] ;"
  }
}
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "views: $views_dir/$design.lef, [llength $ports] pins, obstructions on $layers"
