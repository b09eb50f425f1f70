set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "dss_slice"}]
source flow/$design/setup.tcl
set netlist $::env(CHECK_NETLIST)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[string match *.odb $netlist]} {
  read_db $netlist
} else {
  read_verilog $netlist
  link_design $design
}

set block [ord::get_db_block]
set failures 0
set first_stages 0

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# a scan flop's scan input and a lockup latch only carry the chain while it shifts
proc scan_load {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr {([string match SDF* $master] && $pin eq "SI") || ($master eq $::lockup_latch && $pin eq "D")}]
}

# each first stage must drive the D pin of one flip-flop of its own synchronizer straight, with nothing else on
# the net but scan loads
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![string match $synchronizer_first_stage $name]} continue
  incr first_stages
  if {![regexp {^(.*_sync)\.} $name -> synchronizer]} {
    puts "FAIL  $name is in no synchronizer instance"
    incr failures
    continue
  }

  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    puts "FAIL  $name drives [llength $outputs] nets, expected 1"
    incr failures
    continue
  }
  set net [[lindex $outputs 0] getNet]

  set next {}
  set other {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [scan_load $iterm]} continue
    set load [plain [[$iterm getInst] getName]]
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "D" && [regexp {^(DFF|SDF)} [$master getName]] && [string match $synchronizer.* $load]} {
      lappend next [pin_name $iterm]
    } else {
      lappend other "[pin_name $iterm] ([$master getName])"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend other "port [$bterm getName]"
  }
  if {[llength $next] == 1 && ![llength $other]} {
    puts "pass  $name drives [lindex $next 0] with no cell between"
  } else {
    puts "FAIL  $name drives [join [concat $next $other] {, }]"
    incr failures
  }
}

if {!$first_stages} {
  puts "FAIL  no first stage matches $synchronizer_first_stage"
  incr failures
}
if {$failures} {
  puts "SYNCHRONIZER CHECK FAIL $netlist: $failures of $first_stages first stages"
  exit 1
}
puts "SYNCHRONIZER CHECK PASS $netlist: $first_stages first stages"
