# METAL-ONLY ECO ON THE ROUTED LAYOUT
# The edits connect spare cells by rewiring alone: pins come off their tie
# nets and go onto the fix's nets. No cell is added, removed, moved or
# resized, and only the changed nets are routed.
source $::env(SCRIPTS_DIR)/load.tcl

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(METAL_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(METAL_EDITS)
set block [ord::get_db_block]

set cells_before [llength [$block getInsts]]
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# EDITS
# Each edit is {instance pin net}. A net that does not exist is made. Nets
# that gain a load keep their wires, and the router adds the branch; nets
# that lose a pin or are new are routed whole.
global_route -start_incremental
set grown {}
set rerouted {}
foreach edit $metal_edits {
  lassign $edit inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    error "metal ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm == "NULL" } {
    error "metal ECO: no pin $inst_name/$pin_name"
  }
  set old [$iterm getNet]
  if { $old != "NULL" } {
    if { [$old getName] eq $net_name } {
      error "metal ECO: $inst_name/$pin_name is on $net_name already"
    }
    $iterm disconnect
    dict set rerouted [$old getName] $old
  }
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $net_name]
    dict set rerouted $net_name $net
  } elseif { ![dict exists $rerouted $net_name] } {
    dict set grown $net_name $net
  }
  $iterm connect $net
}
dict for {name net} $grown {
  if { [dict exists $rerouted $name] } {
    dict unset grown $name
  }
}
foreach name [dict keys $rerouted] {
  set net [dict get $rerouted $name]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "metal ECO: [llength $metal_edits] pins moved, [dict size $rerouted] nets routed whole, [dict size $grown] nets gain a branch"

# ROUTING
# The router keeps the flow's layer range: a narrower range makes it route
# again every net with wire above it. The masks that the change touched are
# found afterwards from the GDS.
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_metal_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
global_connect
check_placement -verbose

# NOTHING BUT WIRES
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $places_before $name]
       || [dict get $places_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
    incr moved
  }
}
if { [llength [$block getInsts]] != $cells_before || $moved } {
  error "metal ECO: cells changed ([llength [$block getInsts]] against $cells_before, $moved moved or resized)"
}

set report [open $::env(METAL_REPORT_DIR)/metal_eco.txt w]
puts $report "pins_moved [llength $metal_edits]"
puts $report "nets_routed_whole [dict size $rerouted]"
puts $report "nets_with_a_branch [dict size $grown]"
puts $report "routed_whole [lsort [dict keys $rerouted]]"
puts $report "with_a_branch [lsort [dict keys $grown]]"
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(METAL_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(METAL_SDC) $::env(RESULTS_DIR)/6_final.sdc
