set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "dss_slice"}]
source flow/$design/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set abstract [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$build_dir/views/$design.lef"}]
set failures 0

# the kit's technology LEF has its OVERLAP layer commented out, so the layer is added before the abstract
# is read, as a chip technology that defines it would
read_db $build_dir/$stage.odb
odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP
read_lef $abstract

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$abstract has no macro $design"
}
puts "abstract: $abstract"
puts "database: $build_dir/$stage.odb"

proc result {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
    [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

# area of the union of boxes, by vertical slabs
proc union_area {boxes} {
  set xs [lsort -integer -unique [concat [lmap box $boxes {lindex $box 0}] [lmap box $boxes {lindex $box 2}]]]
  set area 0.0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set spans [lsort -integer -index 0 [lmap box $boxes {
      if {[lindex $box 0] > $x0 || [lindex $box 2] < $x1} continue
      list [lindex $box 1] [lindex $box 3]
    }]]
    set reach {}
    set length 0
    foreach span $spans {
      lassign $span low high
      if {$reach eq "" || $low > $reach} {
        incr length [expr {$high - $low}]
        set reach $high
      } elseif {$high > $reach} {
        incr length [expr {$high - $reach}]
        set reach $high
      }
    }
    set area [expr {$area + double($x1 - $x0) * $length}]
  }
  return $area
}

proc clip {box region} {
  set clipped [list [expr {max([lindex $box 0], [lindex $region 0])}] [expr {max([lindex $box 1], [lindex $region 1])}] \
    [expr {min([lindex $box 2], [lindex $region 2])}] [expr {min([lindex $box 3], [lindex $region 3])}]]
  if {[lindex $clipped 0] >= [lindex $clipped 2] || [lindex $clipped 1] >= [lindex $clipped 3]} {
    return {}
  }
  return [list $clipped]
}

# outline from the database: die box and the notch keep-out at the origin
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set notch {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == 0 && [$box yMin] == 0} {
    set notch [list 0 0 [$box xMax] [$box yMax]]
  }
}
if {![llength $notch]} {
  error "the database has no notch keep-out at the origin"
}
lassign $notch - - bend_x bend_y
set leg [list $bend_x 0 $width $height]
set arm [list 0 $bend_y $bend_x $height]
set l_area [expr {double($width) * $height - double($bend_x) * $bend_y}]
puts "outline: [microns $width] x [microns $height] um, notch [microns $bend_x] x [microns $bend_y] um"

proc side {box} {
  lassign $box x0 y0 x1 y1
  if {$y1 == $::height} {
    return top
  } elseif {$x0 == $::bend_x && $y1 <= $::bend_y} {
    return notch
  } elseif {$y0 == $::bend_y && $x1 <= $::bend_x} {
    return "notch top"
  } elseif {$x1 == $::width} {
    return right
  } elseif {$y0 == 0} {
    return bottom
  } elseif {$x0 == 0} {
    return left
  }
  return over
}

# size and outline
result [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"
result [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
  "size [microns [$master getWidth]] x [microns [$master getHeight]] um against the die"

set obstructions {}
foreach obstruction [$master getObstructions] {
  dict lappend obstructions [[$obstruction getTechLayer] getName] [box_list $obstruction]
}
set overlap [expr {[dict exists $obstructions OVERLAP] ? [dict get $obstructions OVERLAP] : {}}]
set overlap_area [union_area $overlap]
set inside 1
foreach box $overlap {
  if {[overlaps $box $notch] || [lindex $box 0] < 0 || [lindex $box 1] < 0 || [lindex $box 2] > $width ||
      [lindex $box 3] > $height} {
    set inside 0
  }
}
result [expr {[llength $overlap] && $inside && $overlap_area == $l_area}] \
  [format "OVERLAP outline covers %.1f of the L's %.1f um2, none of the notch" \
    [expr {$overlap_area / $dbu / $dbu}] [expr {$l_area / $dbu / $dbu}]]

# pins: names, directions, layers, shapes and sides
set supply_layer M9
set database_pins {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne $supply_layer} continue
      lappend shapes [list $layer [box_list $box]]
    }
  }
  dict set database_pins [$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
}
set abstract_pins {}
set pin_shapes {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend shapes [list $layer [box_list $box]]
      dict lappend pin_shapes $layer [box_list $box]
    }
  }
  dict set abstract_pins [$mterm getName] [list [$mterm getIoType] [lsort $shapes]]
}

set missing {}
foreach name [dict keys $database_pins] {
  if {![dict exists $abstract_pins $name]} {
    lappend missing $name
  }
}
set extra {}
foreach name [dict keys $abstract_pins] {
  if {![dict exists $database_pins $name]} {
    lappend extra $name
  }
}
result [expr {![llength $missing] && ![llength $extra]}] \
  "[dict size $abstract_pins] pins against [dict size $database_pins] ports (missing: $missing; extra: $extra)"

set wrong {}
dict for {name pin} $abstract_pins {
  if {![dict exists $database_pins $name]} continue
  lassign $pin direction shapes
  lassign [dict get $database_pins $name] expected_direction expected_shapes
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  set expected_layers [lsort -unique [lmap shape $expected_shapes {lindex $shape 0}]]
  set sides [lsort -unique [lmap shape $shapes {side [lindex $shape 1]}]]
  set expected_sides [lsort -unique [lmap shape $expected_shapes {side [lindex $shape 1]}]]
  if {$direction ne $expected_direction} {
    lappend wrong "$name direction $direction, database $expected_direction"
  }
  if {$layers ne $expected_layers} {
    lappend wrong "$name layers $layers, database $expected_layers"
  }
  if {$sides ne $expected_sides} {
    lappend wrong "$name side $sides, database $expected_sides"
  }
  if {$shapes ne $expected_shapes} {
    lappend wrong "$name shapes differ from the database"
  }
}
foreach line $wrong {
  puts "      $line"
}
result [expr {![llength $wrong]}] "directions, layers, shapes and sides of every pin agree with the database"

# lane pins on the notch edge, top to bottom
set lanes {}
dict for {name pin} $abstract_pins {
  set shape [lindex $pin 1 0 1]
  if {[side $shape] eq "notch"} {
    lappend lanes [list $name [lindex $shape 1]]
  }
}
set order [lmap lane [lsort -integer -decreasing -index 1 $lanes] {lindex $lane 0}]
result [expr {[join $order] eq [join $lane_pin_order]}] "lane order on the notch edge: [join $order]"

# obstructions cover the L on every routing layer up to M9, less the pin openings, and never the notch
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set in_notch 0
  set outside 0
  foreach box $boxes {
    if {[overlaps $box $notch]} {
      incr in_notch
    }
    if {[lindex $box 0] < 0 || [lindex $box 1] < 0 || [lindex $box 2] > $width || [lindex $box 3] > $height} {
      incr outside
    }
  }
  set pins [expr {[dict exists $pin_shapes $layer] ? [dict get $pin_shapes $layer] : {}}]
  set blocked 0
  foreach pin $pins {
    foreach box $boxes {
      if {[overlaps $box $pin]} {
        incr blocked
      }
    }
  }

  # the uncovered part of the L may not exceed the pin shapes, each widened by the layer's spacing
  set space [[[ord::get_db_tech] findLayer $layer] getSpacing]
  set openings {}
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    set wide [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
    lappend openings {*}[clip $wide $leg] {*}[clip $wide $arm]
  }
  set uncovered [expr {$l_area - [union_area $boxes]}]
  set allowed [union_area $openings]
  result [expr {[llength $boxes] && !$in_notch && !$outside && !$blocked && $uncovered <= $allowed}] \
    [format "%s: %d obstructions, %d in the notch, %d outside the die, %d over a pin, %.2f um2 of the L open (pin openings %.2f um2)" \
      $layer [llength $boxes] $in_notch $outside $blocked [expr {$uncovered / $dbu / $dbu}] [expr {$allowed / $dbu / $dbu}]]
}

if {$failures} {
  puts "LEF CHECK FAIL: $failures items"
  exit 1
}
puts "LEF CHECK PASS"
