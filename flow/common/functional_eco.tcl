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
remove_fillers
set start_names {}
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}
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
# clocks their neighbour register. The leaves are driven from that buffer's
# parent net where it has room under the fanout limit, or else from a copy
# of the parent's buffer on the net above, so that the new flops sit as deep
# in the tree as the register beside them.
proc eco::distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

proc eco::output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "ECO: [$inst getName] has no output"
}

proc eco::copy_buffer { template input_net name net_name } {
  set buffer [eco::instance $name [[$template getMaster] getName]]
  set output [eco::net $net_name]
  $output setSigType CLOCK
  [$buffer findITerm [[[eco::input_of $template] getMTerm] getName]] connect $input_net
  [$buffer findITerm [[[eco::output_of $template] getMTerm] getName]] connect $output
  eco::touch $input_net
  eco::touch $output
  return $buffer
}

proc eco::place_at_mean { inst } {
  set place [eco::neighbours_mean $inst]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

set leaf_groups {}
foreach inst $eco::registers {
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    error "ECO: [$inst getName] has no clock"
  }
  dict lappend leaf_groups [$net getName] $inst
}
set clock_buffers 0
dict for {name registers} $leaf_groups {
  set leaf_net [$block findNet $name]
  set template [[eco::driver $leaf_net] getInst]
  set parent [[eco::input_of $template] getNet]
  set parent_buffer [[eco::driver $parent] getInst]
  set leaves [expr { ([llength $registers] + $max_fanout - 1) / $max_fanout }]
  foreach inst $registers {
    [$inst findITerm CLK] disconnect
  }
  eco::touch $leaf_net

  if { [eco::sinks $parent] + $leaves > $max_fanout } {
    set above [[eco::input_of $parent_buffer] getNet]
    if { [eco::sinks $above] + 1 > $max_fanout } {
      error "ECO: neither [$parent getName] nor [$above getName] has room for the new leaves"
    }
    set copy [eco::copy_buffer $parent_buffer $above ${prefix}clock_buffer_[incr eco::serial] \
      ${prefix}clock_net_$eco::serial]
    puts "ECO: clock branch [[[eco::output_of $copy] getNet] getName] from [$above getName], a copy of [$parent_buffer getName]"
    set branch $copy
    set parent [[eco::output_of $copy] getNet]
    incr clock_buffers
  } else {
    set branch ""
  }

  set registers [lsort -command {apply {{a b} {
    expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] }}}} $registers]
  for { set first 0 } { $first < [llength $registers] } { incr first $max_fanout } {
    set group [lrange $registers $first [expr { $first + $max_fanout - 1 }]]
    set buffer [eco::copy_buffer $template $parent ${prefix}clock_buffer_[incr eco::serial] \
      ${prefix}clock_net_$eco::serial]
    foreach inst $group {
      [$inst findITerm CLK] connect [[eco::output_of $buffer] getNet]
    }
    eco::place_at_mean $buffer
    incr clock_buffers
    puts "ECO: clock leaf [[[eco::output_of $buffer] getNet] getName] from [$parent getName], a copy of [$template getName], [llength $group] flops"
  }
  if { $branch ne "" } {
    eco::place_at_mean $branch
  }
}

# SCAN
# The new flops join the chain of the start scan flop nearest to them, just
# ahead of it, in order of place. The chain keeps its clock domain and its end.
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

# REPAIR
# Slew, load and setup are repaired on placement estimates with every start
# cell and every untouched start net held, so that only the patch's cells
# are sized and buffered.
set ::clock_tree_built 1
read_sdc $::env(ECO_CONSTRAINTS)
set_propagated_clock [all_clocks]
set held_nets 0
foreach inst [$block getInsts] {
  if { [dict exists $start_names [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { ![dict exists $eco::touched [$net getName]] && [$net getSigType] in {SIGNAL CLOCK} } {
    $net setDoNotTouch 1
    incr held_nets
  }
}
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
report_worst_slack -max -digits 3
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

set eco::added {}
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $start_names [$inst getName]] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend eco::added $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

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
puts "ECO: [llength $eco::added] cells added in all, $clock_buffers clock buffers, $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_functional_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_final.sdc
