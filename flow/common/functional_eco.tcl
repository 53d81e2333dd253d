# FUNCTIONAL ECO ON THE ROUTED LAYOUT
# The edits come from scripts/eco_cones.py: new cone gates and flops, and
# the D pins of changed registers moved to their new cones. Every start cell
# stays where it is, dead gates are removed, and only the nets whose pins
# changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set max_fanout $::env(ECO_MAX_FANOUT)
set prefix $::env(ECO_PREFIX)

namespace eval eco {
  variable added {}
  variable touched {}
  variable serial 0
}

proc eco::touch { net } {
  if { $net != "NULL" } {
    dict set eco::touched [$net getName] $net
  }
}

proc eco::net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc eco::instance { name master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    error "ECO: no cell $master_name"
  }
  if { [$block findInst $name] != "NULL" } {
    error "ECO: instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend eco::added $inst
  return $inst
}

# new:NET is a net of the patch, pin:INST/PIN and like:INST/PIN the net on a
# start cell's pin, net:NET a start net and port:NAME a port's net.
proc eco::resolve { reference } {
  set block [ord::get_db_block]
  regexp {^([a-z]+):(.*)$} $reference -> kind name
  switch $kind {
    new { return [eco::net $name] }
    net {
      set net [$block findNet $name]
    }
    port {
      set bterm [$block findBTerm $name]
      set net [expr { $bterm == "NULL" ? "NULL" : [$bterm getNet] }]
    }
    pin - like {
      set split [string last / $name]
      set inst [$block findInst [string range $name 0 [expr { $split - 1 }]]]
      if { $inst == "NULL" } {
        error "ECO: no start instance for $reference"
      }
      set net [[$inst findITerm [string range $name [expr { $split + 1 }] end]] getNet]
    }
    default { error "ECO: cannot read $reference" }
  }
  if { $net == "NULL" } {
    error "ECO: no net for $reference"
  }
  return $net
}

# Loads on start nets are collected and connected at the end, through a
# buffer where the net would pass the fanout limit.
proc eco::connect { iterm reference } {
  if { [string match new:* $reference] } {
    $iterm connect [eco::resolve $reference]
  } else {
    dict lappend eco::loads $reference $iterm
  }
}

proc eco::cell { name master pins } {
  set inst [eco::instance $name $master]
  foreach {pin reference} $pins {
    eco::connect [$inst findITerm $pin] $reference
  }
}

proc eco::register { name master pins } {
  set inst [eco::instance $name $master]
  foreach {pin reference} $pins {
    eco::connect [$inst findITerm $pin] $reference
  }
  lappend eco::registers $inst
}

proc eco::rewire { name pin reference } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "ECO: no register $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  lappend eco::orphans $old
  eco::touch $old
  eco::connect $iterm $reference
  lappend eco::rewired $inst
}

# Antenna diodes are no loads.
proc eco::sinks { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
      incr count
    }
  }
  return $count
}

proc eco::input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  error "ECO: [$inst getName] has no connected input"
}

proc eco::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# EDITS
set eco::loads {}
set eco::orphans {}
set eco::registers {}
set eco::rewired {}
set start_count [llength [$block getInsts]]
remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)

# Start nets that take new loads: those that would pass the fanout limit feed
# the new loads through buffers of their own.
set buffers 0
dict for {reference iterms} $eco::loads {
  set net [eco::resolve $reference]
  if { [eco::sinks $net] + [llength $iterms] <= $max_fanout || [string match like:*CLK $reference] } {
    foreach iterm $iterms {
      $iterm connect $net
    }
    eco::touch $net
    continue
  }
  for { set first 0 } { $first < [llength $iterms] } { incr first $max_fanout } {
    set group [lrange $iterms $first [expr { $first + $max_fanout - 1 }]]
    set buffer [eco::instance ${prefix}buffer_[incr eco::serial] $::env(ECO_BUFFER)]
    set output [eco::net ${prefix}buffered_$eco::serial]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $group {
      $iterm connect $output
    }
    incr buffers
  }
  eco::touch $net
}
puts "ECO: [llength $eco::added] cells added by the patch, $buffers buffers on start nets"

# DEAD GATES
set removed {}
set queue [lmap net $eco::orphans { $net getName }]
while { [llength $queue] } {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if { $net == "NULL" || [eco::sinks $net] > 0 } {
    continue
  }
  set driver [eco::driver $net]
  if { $driver == "NULL" } {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_* $master] || [regexp {^sg13g2_(s?df|dl|s?lgcp|antenna)} $master] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if { $input != "NULL" && [$iterm isInputSignal] } {
      lappend queue [$input getName]
      eco::touch $input
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach iterm [$net getITerms] {
    lappend removed [[$iterm getInst] getName]
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}
set touched_names [dict keys $eco::touched]
foreach name $touched_names {
  if { [$block findNet $name] == "NULL" } {
    dict unset eco::touched $name
  }
}
puts "ECO: [llength $removed] dead start cells removed"
set removed_file [open $::env(ECO_REPORT_DIR)/removed_cells.txt w]
puts $removed_file [join [lsort $removed] "\n"]
close $removed_file

# PLACEMENT
# Each new cell starts at the mean place of the placed cells it shares nets
# with, a few rounds so that cone gates follow their leaves, then only the
# new cells are legalized.
proc eco::neighbours_mean { inst } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour ne $inst && [$neighbour getPlacementStatus] ni {NONE UNPLACED} } {
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

foreach round {1 2 3 4 5 6} {
  foreach inst $eco::added {
    set place [eco::neighbours_mean $inst]
    if { [llength $place] } {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $eco::added {
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    error "ECO: [$inst getName] has no placed neighbour"
  }
}

set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $eco::added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CLOCK
# The new flops hang on new leaf buffers, copies of the leaf buffer that
# clocks their neighbour register, driven from that buffer's own input, so
# that their insertion delay matches the register they sit beside.
proc eco::clock_leaf { reference } {
  set net [eco::resolve $reference]
  set driver [eco::driver $net]
  if { $driver == "NULL" } {
    error "ECO: clock net [$net getName] has no driver"
  }
  return $driver
}

set clock_groups {}
foreach inst $eco::registers {
  set clock_pin [$inst findITerm CLK]
  if { [$clock_pin getNet] == "NULL" } {
    error "ECO: [$inst getName] has no clock"
  }
}
set leaf_nets {}
foreach inst $eco::registers {
  set net [[$inst findITerm CLK] getNet]
  dict lappend leaf_nets [$net getName] $inst
}
set clock_buffers 0
dict for {name registers} $leaf_nets {
  set net [$block findNet $name]
  set leaf [eco::driver $net]
  set leaf_inst [$leaf getInst]
  set leaf_input [eco::input_of $leaf_inst]
  set parent [$leaf_input getNet]
  set registers [lsort -command {apply {{a b} {
    expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] }}}} $registers]
  for { set first 0 } { $first < [llength $registers] } { incr first $max_fanout } {
    set group [lrange $registers $first [expr { $first + $max_fanout - 1 }]]
    set buffer [eco::instance ${prefix}clock_buffer_[incr eco::serial] [[$leaf_inst getMaster] getName]]
    set output [eco::net ${prefix}clock_net_$eco::serial]
    $output setSigType CLOCK
    [$buffer findITerm [[$leaf_input getMTerm] getName]] connect $parent
    [$buffer findITerm [[$leaf getMTerm] getName]] connect $output
    foreach inst $group {
      [$inst findITerm CLK] connect $output
    }
    set place [eco::neighbours_mean $buffer]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    eco::touch $parent
    eco::touch $output
    incr clock_buffers
    puts "ECO: clock leaf [$output getName] from [$parent getName] (beside [$leaf_inst getName]), [llength $group] flops"
  }
  eco::touch $net
}

# SCAN
# The new flops join the chain of the start scan flop nearest to them, just
# ahead of it, in order of place. The chain keeps its clock domain and its end.
proc eco::distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}
set new_flops [lsort -command {apply {{a b} {
  expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] }}}} $eco::registers]
set anchor [lindex $new_flops 0]
set successor "NULL"
set best 1e18
foreach inst $eco::rewired {
  set scan_pin [$inst findITerm SCD]
  if { $scan_pin == "NULL" || [$scan_pin getNet] == "NULL" } {
    continue
  }
  set distance [eco::distance $inst $anchor]
  if { $distance < $best } {
    set best $distance
    set successor $inst
  }
}
if { $successor == "NULL" } {
  error "ECO: no changed scan flop to join the new flops' chain to"
}
set chain_input [[$successor findITerm SCD] getNet]
set enable [[$successor findITerm SCE] getNet]
[$successor findITerm SCD] disconnect
set previous $chain_input
foreach inst $new_flops {
  [$inst findITerm SCD] connect $previous
  eco::touch $previous
  set previous [[$inst findITerm Q] getNet]
}
[$successor findITerm SCD] connect $previous
eco::touch $previous
eco::touch $chain_input
set enable_loads {}
foreach inst $new_flops {
  lappend enable_loads [$inst findITerm SCE]
}
set eco::loads [dict create "net:[$enable getName]" $enable_loads]
puts "ECO: [llength $new_flops] flops join the scan chain ahead of [$successor getName]"

# The scan enables are buffered like the data loads.
dict for {reference iterms} $eco::loads {
  set net [eco::resolve $reference]
  for { set first 0 } { $first < [llength $iterms] } { incr first $max_fanout } {
    set group [lrange $iterms $first [expr { $first + $max_fanout - 1 }]]
    set buffer [eco::instance ${prefix}buffer_[incr eco::serial] $::env(ECO_BUFFER)]
    set output [eco::net ${prefix}buffered_$eco::serial]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $group {
      $iterm connect $output
    }
    set place [eco::neighbours_mean $buffer]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    eco::touch $output
  }
  eco::touch $net
}

set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $eco::added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# ROUTING
# Nets of the new cells and every start net whose pins changed lose their
# wires and are routed again with the new ones.
foreach inst $eco::added {
  foreach iterm [$inst getITerms] {
    eco::touch [$iterm getNet]
  }
}
set rerouted 0
dict for {name net} $eco::touched {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: [expr { [llength [$block getInsts]] - $start_count }] cells added in all, $clock_buffers clock buffers, $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_functional_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_final.sdc
