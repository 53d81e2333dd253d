# SPARE CELLS ON THE ROUTED LAYOUT
# Each cluster of the plan gets the same mix of spares and their ties in
# free rows at its centre. Every start cell stays where it is, the spare
# flops join the clock tree and the scan chains, and only new or changed
# nets are routed.
source $::env(SCRIPTS_DIR)/load.tcl

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(SPARE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(SPARE_CLUSTERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::max_fanout $::env(SPARE_MAX_FANOUT)
set max_fanout $::max_fanout

# MIX
# cell, count, inputs tied low, inputs tied high
set spare_mix {
  inv_1         2 {A}        {}
  buf_2         1 {A}        {}
  buf_8         1 {A}        {}
  nand2_1       2 {A B}      {}
  nand3_1       4 {A B C}    {}
  nor2_1        2 {A B}      {}
  nor3_1        2 {A B C}    {}
  a21oi_1       2 {A1 A2 B1} {}
  o21ai_1       1 {A1 A2 B1} {}
  xor2_1        1 {A B}      {}
  xnor2_1       1 {A B}      {}
  mux2_1        1 {A0 A1 S}  {}
  dlygate4sd3_1 2 {A}        {}
  sdfrbpq_1     2 {D}        {RESET_B}
  antennanp     2 {}         {}
}

namespace eval spare {
  variable added {}
  variable touched {}
  variable serial 0
}

proc spare::touch { net } {
  if { $net != "NULL" } {
    dict set spare::touched [$net getName] $net
  }
}

proc spare::instance { name master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    error "spares: no cell $master_name"
  }
  if { [$block findInst $name] != "NULL" } {
    error "spares: instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend spare::added $inst
  return $inst
}

proc spare::net { name } {
  set block [ord::get_db_block]
  if { [$block findNet $name] != "NULL" } {
    error "spares: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc spare::output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "spares: [$inst getName] has no output"
}

proc spare::input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  error "spares: [$inst getName] has no connected input"
}

proc spare::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Antenna diodes are no loads.
proc spare::sinks { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
      incr count
    }
  }
  return $count
}

proc spare::distance { x y inst } {
  lassign [$inst getLocation] ix iy
  return [expr { abs($ix - $x) + abs($iy - $y) }]
}

# A cell placed inside a region joins the region's group, since the
# legalizer keeps every other cell out of it.
proc spare::place { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if { $region == "NULL" } {
      continue
    }
    foreach box [$region getBoundaries] {
      if { [$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax] } {
        $group addInst $inst
        return
      }
    }
  }
}

# Tie nets of at most max_fanout pins, one tie cell each.
proc spare::tie { cluster sense pins x y } {
  set master [expr { $sense eq "lo" ? "sg13g2_tielo" : "sg13g2_tiehi" }]
  set pin [expr { $sense eq "lo" ? "L_LO" : "L_HI" }]
  set index 0
  for { set first 0 } { $first < [llength $pins] } { incr first $::max_fanout } {
    set name spare_${cluster}_tie${sense}_$index
    set tie [spare::instance $name $master]
    set net [spare::net ${name}_net]
    [$tie findITerm $pin] connect $net
    foreach iterm [lrange $pins $first [expr { $first + $::max_fanout - 1 }]] {
      $iterm connect $net
    }
    spare::place $tie $x $y
    spare::touch $net
    incr index
  }
}

# SPARES AND TIES
remove_fillers
set start_names {}
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}
global_route -start_incremental

set spare_flops {}
foreach cluster $spare_clusters {
  lassign $cluster name x_um y_um
  set x [expr { round($x_um * $dbu) }]
  set y [expr { round($y_um * $dbu) }]
  set low {}
  set high {}
  foreach {cell count tie_low tie_high} $spare_mix {
    for { set index 0 } { $index < $count } { incr index } {
      set inst [spare::instance spare_${name}_${cell}_$index sg13g2_$cell]
      spare::place $inst $x $y
      foreach pin $tie_low {
        lappend low [$inst findITerm $pin]
      }
      foreach pin $tie_high {
        lappend high [$inst findITerm $pin]
      }
      if { [string match sdf* $cell] } {
        dict lappend spare_flops $name $inst
      }
    }
  }
  spare::tie $name lo $low $x $y
  spare::tie $name hi $high $x $y
}
puts "spares: [llength $spare::added] cells in [llength $spare_clusters] clusters"

# Only the new cells are legalized.
proc spare::legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [lsearch -exact $spare::added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
spare::legalize

# CLOCK
# A cluster's flops take the clock of its registers, through buffers only:
# a leaf net with room whose nearest pin lies within reach, or else a new
# leaf buffer, a copy of a leaf buffer, on the parent net of leaves that
# passes nearest the cluster. Where no parent has room, a copy of the
# parent's buffer on the net above drives the new leaf, so the spares sit
# as deep in the tree as their neighbours. A net that gains a sink is
# routed again, so new buffers stand beside the buffers they copy.
set start_flops {}
foreach inst [$block getInsts] {
  if { [dict exists $start_names [$inst getName]] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
       && [$inst findITerm SCD] != "NULL" && [[$inst findITerm CLK] getNet] != "NULL" } {
    lappend start_flops $inst
  }
}
set leaf_reach [expr { round($::env(SPARE_LEAF_REACH) * $dbu) }]

proc spare::copy_buffer { template input_net name } {
  set buffer [spare::instance $name [[$template getMaster] getName]]
  set output [spare::net ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm [[[spare::input_of $template] getMTerm] getName]] connect $input_net
  [$buffer findITerm [[[spare::output_of $template] getMTerm] getName]] connect $output
  spare::touch $input_net
  spare::touch $output
  return $buffer
}

# The clock root of a net through buffers and inverters only, or "" where a
# gate or another cell lies on the way.
proc spare::root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [spare::driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_(clk)?(buf|inv)_} [[$inst getMaster] getName]] } {
      return ""
    }
    set net [[spare::input_of $inst] getNet]
  }
  error "spares: clock trace from [$net getName] does not end"
}

# Leaf nets (a buffer driving start flops) and their parent nets
proc spare::net_distance { x y net } {
  set best ""
  foreach iterm [$net getITerms] {
    set distance [spare::distance $x $y [$iterm getInst]]
    if { $best eq "" || $distance < $best } {
      set best $distance
    }
  }
  return $best
}

set leaf_nets {}
set leaf_buffers {}
set parent_nets {}
foreach flop $start_flops {
  set net [[$flop findITerm CLK] getNet]
  set driver [spare::driver $net]
  if { $driver == "NULL" || ![regexp {^sg13g2_(clk)?buf_} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  dict set leaf_nets [$net getName] $net
  dict set leaf_buffers [[$driver getInst] getName] 1
  set parent [[spare::input_of [$driver getInst]] getNet]
  dict set parent_nets [$parent getName] $parent
}

set clock_buffers 0
foreach cluster $spare_clusters {
  lassign $cluster name x_um y_um root
  set flops [dict get $spare_flops $name]
  lassign [[lindex $flops 0] getLocation] x y
  set nearest "NULL"
  foreach entry [lsort -integer -index 0 [lmap flop $start_flops {
    list [spare::distance $x $y $flop] $flop }]] {
    if { [spare::root [[[lindex $entry 1] findITerm CLK] getNet]] eq $root } {
      set nearest [lindex $entry 1]
      break
    }
  }
  if { $nearest == "NULL" } {
    error "spares: no flop on $root without a clock gate for cluster $name"
  }
  set leaf_net [[$nearest findITerm CLK] getNet]

  # Leaves with room whose nearest pin lies within reach, nearest first
  set chosen "NULL"
  set best ""
  foreach net [dict values $leaf_nets] {
    if { [spare::sinks $net] + [llength $flops] > $max_fanout || [spare::root $net] ne $root } {
      continue
    }
    set distance [spare::net_distance $x $y $net]
    if { $distance <= $leaf_reach && ($best eq "" || $distance < $best) } {
      set best $distance
      set chosen $net
    }
  }
  if { $chosen != "NULL" } {
    foreach flop $flops {
      [$flop findITerm CLK] connect $chosen
    }
    spare::touch $chosen
    puts "spares: $name flops on leaf [$chosen getName] ($root)"
    continue
  }

  # Else a new leaf buffer on the parent net of leaves that passes nearest,
  # placed beside the leaf buffer that it copies, so that the parent gains
  # a few microns of wire and its other leaves keep their arrival. The new
  # leaf drives the wire to the cluster.
  set parent "NULL"
  set best ""
  foreach net [dict values $parent_nets] {
    if { [spare::sinks $net] + 1 > $max_fanout || [spare::root $net] ne $root } {
      continue
    }
    set distance [spare::net_distance $x $y $net]
    if { $best eq "" || $distance < $best } {
      set best $distance
      set parent $net
    }
  }
  if { $parent != "NULL" } {
    set template "NULL"
    set nearest ""
    foreach iterm [$parent getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [dict exists $leaf_buffers [$inst getName]] } {
        set distance [spare::distance $x $y $inst]
        if { $nearest eq "" || $distance < $nearest } {
          set nearest $distance
          set template $inst
        }
      }
    }
  } else {
    set template [[spare::driver $leaf_net] getInst]
    set parent [[spare::input_of $template] getNet]
    set parent_buffer [[spare::driver $parent] getInst]
    set above [[spare::input_of $parent_buffer] getNet]
    if { [spare::sinks $above] + 1 > $max_fanout } {
      error "spares: neither a parent of leaves nor [$above getName] has room for a leaf of $name"
    }
    set branch [spare::copy_buffer $parent_buffer $above spare_${name}_clock_branch]
    spare::place $branch {*}[$parent_buffer getLocation]
    set parent [[spare::output_of $branch] getNet]
    incr clock_buffers
    puts "spares: $name clock branch from [$above getName], a copy of [$parent_buffer getName]"
  }
  set leaf [spare::copy_buffer $template $parent spare_${name}_clock_leaf]
  spare::place $leaf {*}[$template getLocation]
  foreach flop $flops {
    [$flop findITerm CLK] connect [[spare::output_of $leaf] getNet]
  }
  incr clock_buffers
  puts "spares: $name flops on a new leaf from [$parent getName], a copy of [$template getName] ($root, [expr { $best eq "" ? "branch" : $best / $dbu }] um)"
}

# SCAN
# A cluster's flops join the chain of the nearest start flop of their clock
# domain, just ahead of it, so the chain keeps its domain and its last flop.
set enable_loads {}
foreach cluster $spare_clusters {
  set name [lindex $cluster 0]
  set flops [dict get $spare_flops $name]
  lassign [[lindex $flops 0] getLocation] x y
  set root [spare::root [[[lindex $flops 0] findITerm CLK] getNet]]
  set successor "NULL"
  set best ""
  foreach flop $start_flops {
    set scan_net [[$flop findITerm SCD] getNet]
    if { $scan_net == "NULL" } {
      continue
    }
    set distance [spare::distance $x $y $flop]
    if { ($best eq "" || $distance < $best) && [spare::root [[$flop findITerm CLK] getNet]] eq $root } {
      set best $distance
      set successor $flop
    }
  }
  if { $successor == "NULL" } {
    error "spares: no scan flop on $root for cluster $name"
  }
  set chain_input [[$successor findITerm SCD] getNet]
  [$successor findITerm SCD] disconnect
  set previous $chain_input
  foreach flop $flops {
    set output [spare::net spare_${name}_scan_[incr spare::serial]]
    [$flop findITerm Q] connect $output
    [$flop findITerm SCD] connect $previous
    spare::touch $previous
    set previous $output
    dict lappend enable_loads spare_$name [$flop findITerm SCE]
  }
  [$successor findITerm SCD] connect $previous
  spare::touch $previous
  puts "spares: $name flops join the chain ahead of [$successor getName]"
}

# Scan enables: each cluster's flops join the nearest enable net that has
# room for them, or a new buffer on the nearest one with room for one more.
set scan_buffers 0
set enable_nets {}
foreach flop $start_flops {
  set net [[$flop findITerm SCE] getNet]
  if { $net != "NULL" } {
    dict set enable_nets [$net getName] $net
  }
}
dict for {name iterms} $enable_loads {
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  set ranked [lsort -integer -index 0 [lmap net [dict values $enable_nets] {
    set driver [spare::driver $net]
    if { $driver == "NULL" } { continue }
    list [spare::distance $x $y [$driver getInst]] $net
  }]]
  set chosen "NULL"
  foreach entry $ranked {
    if { [spare::sinks [lindex $entry 1]] + [llength $iterms] <= $max_fanout } {
      set chosen [lindex $entry 1]
      break
    }
  }
  if { $chosen == "NULL" } {
    foreach entry $ranked {
      if { [spare::sinks [lindex $entry 1]] + 1 <= $max_fanout } {
        set source [lindex $entry 1]
        set buffer [spare::instance ${name}_scan_enable_buffer $::env(SPARE_BUFFER)]
        set chosen [spare::net ${name}_scan_enable]
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $chosen
        spare::place $buffer $x $y
        spare::touch $source
        incr scan_buffers
        break
      }
    }
  }
  if { $chosen == "NULL" } {
    error "spares: no scan enable net with room for $name"
  }
  foreach iterm $iterms {
    $iterm connect $chosen
  }
  spare::touch $chosen
}
spare::legalize
global_connect

# ROUTING
# The new cells' nets and every start net whose pins changed are routed
# again, then antennas are checked and repaired on those nets' routes.
foreach inst $spare::added {
  foreach iterm [$inst getITerms] {
    spare::touch [$iterm getNet]
  }
}
set rerouted 0
dict for {name net} $spare::touched {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "spares: [llength $spare::added] cells added in all, $clock_buffers clock buffers, $scan_buffers scan enable buffers, $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_spares_drc.rpt -droute_end_iter 64 -verbose 1
set violations [check_antennas]
if { $violations > 0 } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_spares_antenna_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# REPORTS
set report [open $::env(SPARE_REPORT_DIR)/spares.txt w]
puts $report "cluster cells"
foreach cluster $spare_clusters {
  set name [lindex $cluster 0]
  set count 0
  foreach inst [$block getInsts] {
    if { [string match spare_${name}_* [$inst getName]] } {
      incr count
    }
  }
  puts $report "$name $count"
}
puts $report "added [llength $spare::added]"
puts $report "clock_buffers $clock_buffers"
puts $report "scan_enable_buffers $scan_buffers"
puts $report "nets_routed_again $rerouted"
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(SPARE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(SPARE_SDC) $::env(RESULTS_DIR)/6_final.sdc
