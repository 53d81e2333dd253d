# ECO ON THE ROUTED LAYOUT
# Timing comes from the sign-off's own extraction of the routed layout and
# from the committed constraints of every mode, so the repair sees the
# endpoints that sign-off reported. Only new and resized cells move, and only
# their nets are routed again. The level sets eco_modes and eco_hold_margin,
# and ECO_REPAIR_ARGS may add options of the repair.
source $::env(SCRIPTS_DIR)/load.tcl

# LIBRARIES, LAYOUT AND PARASITICS
set corners {slow fast}
foreach corner $corners {
  set libraries($corner) $::env([string toupper $corner]_LIB_FILES)
  foreach library $libraries($corner) {
    read_liberty $library
  }
}
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $corners {
  set spef [glob -nocomplain $::env(ECO_PARASITICS)/${corner}_*.spef]
  if { [llength $spef] != 1 } {
    error "no single $corner parasitics file in $::env(ECO_PARASITICS)"
  }
  read_spef -name $corner $spef
}

# MODES AND SCENES
foreach {mode sdc} $eco_modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef $corner
  }
}
set ::clock_tree_built 1
foreach {mode sdc} $eco_modes {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}

proc eco_report { title } {
  puts "ECO $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_tns -min -digits 3
  report_checks -path_delay min -slack_max $::eco_hold_margin -format end -group_path_count 40
}
set ::eco_hold_margin $eco_hold_margin
eco_report "before"

# REPAIR
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -verbose {*}$::env(ECO_REPAIR_ARGS)

# Cells that the repair left alone are locked while the new ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins are new, resized or moved lose their wires.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: [expr { [llength [$block getInsts]] - [dict size $before] }] cells added, [dict size $touched] nets routed again"
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ROUTE, FILL AND SUPPLIES
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
eco_report "after, on the old parasitics of the nets that stayed"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_final.sdc
