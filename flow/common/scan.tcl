# SCAN CELLS
namespace eval scan {
  variable bin_height 15.12 ;# serpentine row height of a chain, in um
  variable twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
  }
  variable scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
  variable async_ports {core_rst_n link_rst_n}
}

# SCAN FLOP SWAP
# Runs right after the floorplan and ahead of the power grid, because scan
# replacement on this kit was seen to crash once the grid is built.

proc scan::port_net { block port_name } {
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" } {
    error "scan port $port_name is missing from the netlist"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# The cell is rebuilt under its own name with the scan master. Every pin keeps
# its net, the scan enable goes to the enable port and the scan input stays
# open until the chains are stitched.
proc scan::swap_flops { enable_port } {
  variable twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan::port_net $block $enable_port]

  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![dict exists $twins $master_name] } {
      if { [regexp {^sg13g2_(df|dl)} $master_name] } {
        lappend kept "[$inst getName] ($master_name)"
      }
      continue
    }
    set twin [$db findMaster [dict get $twins $master_name]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    incr swapped
  }

  puts "Scan: $swapped flip-flops swapped for scan flip-flops"
  foreach entry $kept {
    puts "Scan: left off the chains: $entry"
  }
  global_connect
  return $swapped
}

# SCAN CHAIN STITCHING
# Runs after a first global placement. Chains are cut per clock domain and
# ordered by location, and each runs from its scan_in bit to its scan_out bit.

proc scan::driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc scan::single_input { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] == 1 } {
    return [lindex $inputs 0]
  }
  return "NULL"
}

# Clock domain of a flop: the clock port reached backwards through buffers,
# inverters and clock gates.
proc scan::clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set driver [scan::driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin != "NULL" && [[$inst getMaster] getName] ni $scan::scan_masters } {
      set net [$clock_pin getNet]
    } else {
      set input [scan::single_input $inst]
      if { $input == "NULL" } {
        return ""
      }
      set net [$input getNet]
    }
  }
  return ""
}

# A synchronizer's first stage samples a constant (reset release), a flop of
# another domain or an asynchronous reset pin. No chain may end on one.
proc scan::first_stage { inst domains } {
  variable async_ports
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 16 } { incr depth } {
    set driver [scan::driver_of $net]
    if { $driver == "NULL" } {
      set bterms [$net getBTerms]
      if { [llength $bterms] == 0 } {
        return 1
      }
      foreach bterm $bterms {
        if { [lsearch -exact $async_ports [$bterm getName]] >= 0 } {
          return 1
        }
      }
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [string match sg13g2_tie* $master] } {
      return 1
    }
    if { [dict exists $domains [$source getName]] } {
      return [expr { [dict get $domains [$source getName]] ne [dict get $domains [$inst getName]] }]
    }
    set input [scan::single_input $source]
    if { $input == "NULL" } {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# West half northwards and east half southwards, each in serpentine rows, so
# that a chain starts and ends near the south edge.
proc scan::order_stripe { flops } {
  variable bin_height
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bin [expr { int($bin_height * $dbu) }]
  set by_x [lsort -integer -index 1 $flops]
  set half [expr { ([llength $by_x] + 1) / 2 }]
  set ordered {}
  foreach part [list [lrange $by_x 0 [expr { $half - 1 }]] [lrange $by_x $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr { $direction * ($y / $bin) }]
      set along [expr { ($row % 2 == 0) ? $x : -$x }]
      lappend keyed [list $row $along $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

proc scan::remove_dead_logic { net } {
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        return
      }
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^sg13g2_(buf|inv|tie)} $master] } {
      return
    }
    set input [scan::single_input $inst]
    set next [expr { $input == "NULL" ? "NULL" : [$input getNet] }]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc scan::connect_chain { block chain index } {
  set previous [scan::port_net $block "scan_in\[$index\]"]
  set position 0
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain${index}_$position"]
      $q connect $previous
    }
    incr position
  }

  set out [$block findBTerm "scan_out\[$index\]"]
  if { $out == "NULL" } {
    error "scan port scan_out\[$index\] is missing from the netlist"
  }
  set old [$out getNet]
  $out disconnect
  $out connect $previous
  if { $old != "NULL" } {
    scan::remove_dead_logic $old
  }
}

# chains: a dict from clock port to the scan port indexes of its chains
proc scan::stitch_chains { chains max_length } {
  variable scan_masters
  set block [ord::get_db_block]

  set domains {}
  set flops {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $scan_masters } {
      continue
    }
    set root [scan::clock_root [$inst findITerm CLK]]
    if { ![dict exists $chains $root] } {
      error "scan flop [$inst getName] is clocked from '$root', which has no chain"
    }
    dict set domains [$inst getName] $root
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $inst $x $y]
  }

  dict for {root indexes} $chains {
    set members [expr { [dict exists $flops $root] ? [dict get $flops $root] : {} }]
    set count [llength $members]
    set chain_count [llength $indexes]
    if { $count > $chain_count * $max_length } {
      error "$count flops on $root need more than $chain_count chains of $max_length"
    }
    set by_x [lsort -integer -index 1 $members]
    set start 0
    for { set i 0 } { $i < $chain_count } { incr i } {
      set length [expr { ($count - $start) / ($chain_count - $i) }]
      set stripe [lrange $by_x $start [expr { $start + $length - 1 }]]
      incr start $length
      set chain [scan::order_stripe $stripe]

      # keep the chain from ending on a synchronizer's first stage
      set last [expr { [llength $chain] - 1 }]
      for { set k $last } { $k >= 0 } { incr k -1 } {
        if { ![scan::first_stage [lindex $chain $k] $domains] } {
          break
        }
      }
      if { $k < 0 } {
        error "scan chain on $root holds only synchronizer first stages"
      }
      if { $k != $last } {
        set chain [linsert [lreplace $chain $k $k] end [lindex $chain $k]]
      }

      set index [lindex $indexes $i]
      scan::connect_chain $block $chain $index
      puts "Scan: chain $index on $root with [llength $chain] flops"
    }
  }
}
