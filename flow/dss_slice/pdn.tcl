add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0

# chip grid, three pairs of straps to each bump column, so that every pad covers two straps of its own rail
set chip_width 1.6
set chip_pitch [expr {$bump_pitch / 6}]
set chip_spacing [expr {floor(($chip_pitch / 2 - $chip_width) * 500) / 500}]
lassign $bump_offset bump_x bump_y
set column_offset [expr {fmod($bump_x + $chip_pitch / 4, $chip_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $chip_width -spacing $chip_spacing -pitch $chip_pitch \
  -offset [expr {$chip_width / 2}]
add_pdn_stripe -grid core -layer M9 -width $chip_width -spacing $chip_spacing -pitch $chip_pitch \
  -offset $column_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the kit's default via arrays above M6 break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro supply pins on M4, reached by the core's M5 straps
define_pdn_grid -name macros -macro -voltage_domains CORE -cells $macro_masters -halo {0 0 0 0} \
  -orient {R0 MY MX R180}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# bump sites alternate between the rails along each row and from row to row; each pad is fed on every M9
# strap of its rail that it covers, at its centre and near its two ends
set block [ord::get_db_block]
set die [$block getDieArea]
set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}
set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
set half [expr {$bump_pad / 2}]
for {set row 0} {$bump_y + $row * $bump_pitch < [$die yMax] / double($dbu)} {incr row} {
  set y [expr {$bump_y + $row * $bump_pitch}]
  for {set column 0} {$bump_x + $column * $bump_pitch / 2 < [$die xMax] / double($dbu)} {incr column} {
    set x [expr {$bump_x + $column * $bump_pitch / 2}]
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set points {}
    foreach strap [dict get $straps $net] {
      lassign $strap left bottom right top
      if {$left < $x - $half || $right > $x + $half} continue
      foreach point_y [list [expr {$y - $half + 1}] $y [expr {$y + $half - 1}]] {
        if {$point_y > $bottom && $point_y < $top} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] $point_y]
        }
      }
    }
    if {[llength $points]} {
      dict incr bumps $net
      dict lappend sources $net {*}$points
    }
  }
}
set file [open $build_dir/power_sources.toml w]
foreach net {VDD VSS} {
  puts "bumps $net: [dict get $bumps $net], feed points [llength [dict get $sources $net]]"
  puts $file "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $file

check_power_grid -net VDD
check_power_grid -net VSS
