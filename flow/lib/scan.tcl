proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# scan_replace crashes on asap7, so each flop is rebuilt under its own name
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet $::scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    connect_pin $inst SE $enable
    incr swapped
  }

  # clock gates pass the clock while shifting
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      connect_pin $inst SE $enable
      incr gates
    }
  }
  global_connect
  puts "scan: $swapped flip-flops swapped, $gates clock gates enabled by $::scan_enable"
}

proc scan_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# boustrophedon order in horizontal bands, so that neighbours in a chain are neighbours on the die
proc placement_order {cells band} {
  set keyed {}
  foreach inst $cells {
    lassign [cell_center $inst] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {-$row}] $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  return [lmap item [lsort -integer -index 0 $ordered] {lindex $item 2}]
}

proc falling_edge {inst} {
  return [string match SDFL* [[$inst getMaster] getName]]
}

proc is_first_stage {inst} {
  return [string match $::synchronizer_first_stage [$inst getName]]
}

proc instance_names {insts} {
  return [lmap inst $insts {$inst getName}]
}

proc insert_lockup {from} {
  set block [ord::get_db_block]
  set name [$from getName]/lockup
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_latch] $name]
  lassign [cell_center $from] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  connect_pin $latch CLK [[$from findITerm CLK] getNet]
  # the output net is named apart from the latch, since Verilog gives both one name space
  set net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $net
  return [list $latch $net]
}

proc port_net {port index} {
  set bterm [[ord::get_db_block] findBTerm "$port\[$index\]"]
  if {$bterm eq "NULL"} {
    error "no port $port\[$index\]"
  }
  return [$bterm getNet]
}

proc link_chain {index cells} {
  set block [ord::get_db_block]
  set previous [port_net $::scan_in_port $index]
  set previous_cell ""
  set latches 0
  foreach inst $cells {
    if {$previous_cell ne "" && [needs_lockup [clock_group $previous_cell] [clock_group $inst]]} {
      lassign [insert_lockup $previous_cell] latch net
      connect_pin $latch D $previous
      set previous $net
      incr latches
    }
    connect_pin $inst SI $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]/scan_q]
      [$inst findITerm QN] connect $previous
    }
    set previous_cell $inst
  }

  # the output buffer that synthesis left on the tied-off port takes the chain's last cell
  set driver [[port_net $::scan_out_port $index] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "$::scan_out_port\[$index\] has no output buffer to take the chain"
  }
  connect_pin [$driver getInst] A $previous
  return $latches
}

# a lockup latch holds a bit for half a cycle where the next cell's clock may come later than this one's;
# from the balanced core tree into the early tap the next clock comes earlier, and a latch there would only
# delay the data past the early edge, so that step takes none
proc needs_lockup {from to} {
  if {$from eq $to} {
    return 0
  }
  return [expr {!($from eq "core" && $to eq "early")}]
}

proc clock_group {inst} {
  return [dict get $::scan_clock_group [$inst getName]]
}

# chain 0 takes the rx_fclk domain, the core domain is split evenly over the rest
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set band [expr {10 * [$block getDbUnitsPerMicron]}]
  set rx_cells [lmap cell [all_registers -clock rx_fclk] {[sta::sta_to_db_inst $cell] getName}]
  set early_cells [lmap cell [get_fanin -to [get_ports {tx_data* tx_fclk}] -flat -startpoints_only -only_cells] \
    {[sta::sta_to_db_inst $cell] getName}]

  set ::scan_clock_group {}
  set rx {}
  set core {}
  set early {}
  foreach inst [scan_cells] {
    set name [$inst getName]
    if {$name in $rx_cells} {
      dict set ::scan_clock_group $name rx
      lappend rx $inst
    } elseif {$name in $early_cells} {
      dict set ::scan_clock_group $name early
      lappend early $inst
    } else {
      dict set ::scan_clock_group $name core
      lappend core $inst
    }
  }

  # falling-edge cells lead their chain, so every cell holds its own bit
  set rx_falling {}
  set rx_rising {}
  foreach inst $rx {
    if {[falling_edge $inst]} {
      lappend rx_falling $inst
    } else {
      lappend rx_rising $inst
    }
  }
  set rx_order [concat [placement_order $rx_falling $band] [placement_order $rx_rising $band]]

  # the rx_fclk chain ends on a named register, so that the crossing into scan_out does not follow placement;
  # synthesis appends the cell type to a register's name after a dollar sign
  set rx_end [lsearch -glob [instance_names $rx_order] "$::scan_rx_chain_end\$*"]
  if {$rx_end < 0} {
    error "the rx_fclk chain has no register $::scan_rx_chain_end to end on"
  }
  set chains [list [concat [lreplace $rx_order $rx_end $rx_end] [list [lindex $rx_order $rx_end]]]]

  set core [placement_order $core $band]
  set core_chains [expr {$::scan_chain_count - 1}]
  set length [expr {int(ceil([llength $core] / double($core_chains)))}]
  for {set i 0} {$i < $core_chains} {incr i} {
    lappend chains [lrange $core [expr {$i * $length}] [expr {($i + 1) * $length - 1}]]
  }

  # the early trunk tap's registers end the last chain
  set last [expr {[llength $chains] - 1}]
  lset chains $last [concat [lindex $chains $last] [placement_order $early $band]]

  set latches 0
  set report [open $::build_dir/scan_chains.txt w]
  for {set i 0} {$i < [llength $chains]} {incr i} {
    set cells [lindex $chains $i]

    # a chain never ends on a synchronizer's first stage
    set end [llength $cells]
    while {[is_first_stage [lindex $cells [incr end -1]]]} {}
    set cells [concat [lreplace $cells $end $end] [list [lindex $cells $end]]]
    incr latches [link_chain $i $cells]
    puts $report "chain $i [llength $cells] [join [instance_names $cells]]"
  }
  close $report
  puts "scan: [llength $chains] chains of [lmap chain $chains {llength $chain}] cells, $latches lockup latches"
}
