# Scan: flop swap after the floorplan, chains stitched by location after the
# first global placement, and the scan enable tree

# Flop swap
# DFFHQNxN becomes SDFHxN with D, CLK and QN kept. The two cells differ in
# their pin count, so each flop is made anew under its own name.
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set swapped 0
  set kept 0
  foreach inst [insts_of_masters DFFHQNx*] {
    set name [$inst getName]
    if {[name_matches_any $name $::scan_reset_sync_pattern]} {
      incr kept
      continue
    }
    set old_master [[$inst getMaster] getName]
    if {![regsub {^DFFHQNx([0-9])_} $old_master {SDFHx\1_} new_name]} {
      error "no scan flop for $old_master"
    }
    set master [[ord::get_db] findMaster $new_name]
    if {$master eq "NULL"} {
      error "scan flop $new_name is not in the libraries"
    }
    set nets {}
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "flop $name has no net on $pin"
      }
      dict set nets $pin $net
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    incr swapped
  }
  if {$swapped == 0} {
    error "no flop was swapped to a scan flop"
  }
  puts "scan: $swapped flops swapped, $kept reset synchronizer flops kept"
  return $swapped
}

# Chains
# Each chain stays in one clock: one a lane in its slice (scan_in[i] for
# lane i), two for tx_clk split at the middle, one for reg_clk and the rest
# for core_clk, cut into compact groups of equal size.
proc scan_chain_groups {} {
  set block [ord::get_db_block]
  set scan_flops [dict create]
  foreach inst [insts_of_masters SDFHx*] {
    dict set scan_flops [$inst getName] $inst
  }
  set chain_count [llength [get_ports scan_in*]]
  if {$chain_count != [llength [get_ports scan_out*]]} {
    error "scan_in and scan_out differ in width"
  }

  set by_clock [dict create]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach register [all_registers -clock $clock_name -edge_triggered] {
      set name [get_full_name $register]
      set inst [sta::sta_to_db_inst $register]
      if {![dict exists $scan_flops [$inst getName]]} {
        continue
      }
      if {[dict exists $by_clock [$inst getName]]} {
        error "flop [$inst getName] is clocked by [dict get $by_clock [$inst getName]] and $clock_name"
      }
      dict set by_clock [$inst getName] $clock_name
    }
  }

  set chains [dict create]
  set core_flops {}
  set tx_flops {}
  dict for {name inst} $scan_flops {
    if {![dict exists $by_clock $name]} {
      error "scan flop $name has no clock"
    }
    set clock [dict get $by_clock $name]
    if {[regexp {^rx_clk_([0-9]+)$} $clock -> lane]} {
      dict lappend chains $lane $inst
    } elseif {$clock eq "tx_clk"} {
      lassign [inst_centre $inst] x
      lappend tx_flops [list $x $inst]
    } elseif {$clock eq "reg_clk"} {
      dict lappend chains $::scan_reg_chain $inst
    } elseif {$clock eq "core_clk"} {
      lappend core_flops $inst
    } else {
      error "scan flop $name is on clock $clock, which has no chain"
    }
  }

  # tx_clk flops split west and east at their median, so both chains are equal
  set tx_sorted [lsort -real -index 0 $tx_flops]
  set tx_half [expr {([llength $tx_sorted] + 1) / 2}]
  foreach chain $::scan_tx_chains part [list [lrange $tx_sorted 0 [expr {$tx_half - 1}]] [lrange $tx_sorted $tx_half end]] {
    dict set chains $chain [lmap entry $part {lindex $entry 1}]
  }

  set core_chains [expr {$chain_count - $::scan_core_first_chain}]
  if {$core_chains < 1} {
    error "$chain_count scan ports leave no chain for core_clk"
  }
  set chain $::scan_core_first_chain
  foreach group [bisect_groups $core_flops $core_chains] {
    dict set chains $chain $group
    incr chain
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $chains $chain] || [llength [dict get $chains $chain]] == 0} {
      error "scan chain $chain has no flops"
    }
    if {$chain >= $::scan_core_first_chain && [llength [dict get $chains $chain]] > $::scan_max_chain_length} {
      error "scan chain $chain has [llength [dict get $chains $chain]] flops, over $::scan_max_chain_length"
    }
  }
  return $chains
}

# A chain never ends on a synchronizer's first stage: the last flop that is
# no first stage is moved to the end.
proc scan_order_chain {insts} {
  set ordered [order_serpentine $insts 5.0]
  for {set i [expr {[llength $ordered] - 1}]} {$i >= 0} {incr i -1} {
    if {![name_matches_any [[lindex $ordered $i] getName] $::scan_first_stage_pattern]} {
      break
    }
  }
  if {$i < 0} {
    error "a chain holds only synchronizer first stages"
  }
  set last [lindex $ordered $i]
  return [concat [lreplace $ordered $i $i] [list $last]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The scan outputs come from the netlist tied low; the tie cells are removed
# and each output gets a buffer behind the chain's last flop.
proc scan_output_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    remove_dead_drivers $net
  }
  set net [odb::dbNet_create $block "${name}_chain"]
  $bterm connect $net
  return $net
}

proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

proc scan_stitch_chains {} {
  set block [ord::get_db_block]
  set chains [scan_chain_groups]
  set enable [port_net scan_en]
  set output_buffer [find_master $::scan_output_buffer]
  set report {}
  foreach chain [lsort -integer [dict keys $chains]] {
    set ordered [scan_order_chain [dict get $chains $chain]]
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $ordered {
      [$flop findITerm SE] connect $enable
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set buffer [odb::dbInst_create $block $output_buffer "scan_out_buffer_$chain"]
    [buffer_iterm $buffer INPUT] connect $previous
    [buffer_iterm $buffer OUTPUT] connect [scan_output_net "scan_out\[$chain\]"]
    set last [lindex $ordered end]
    lassign [inst_centre $last] x y
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    lappend report [list $chain [llength $ordered] [[lindex $ordered 0] getName] [$last getName]]
  }
  return $report
}

proc scan_enable_tree {} {
  set master [find_master $::scan_enable_buffer]
  set net [port_net scan_en]
  set buffers [build_buffer_tree $net $master $::scan_enable_fanout scan_en_buffer]
  puts "scan: scan_en tree of $buffers buffers"
  return $buffers
}

proc write_scan_chains {file report} {
  set handle [open $file w]
  puts $handle "chain flops first last"
  foreach row $report {
    puts $handle [join $row " "]
  }
  close $handle
}
