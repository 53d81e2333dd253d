# PORT BUDGETS
# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again here. The
# flow has dropped SDC_FILE by this stage, so the level passes its own name.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

# Scan enable is left free in layout, so that the chain paths from each Q to
# the next scan input get hold repair along with the functional paths.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# LEVEL STEPS ON THE TREE
# A level's own changes to its tree move the mean arrival again.
if { [env_var_exists_and_non_empty LEVEL_TREE_TCL] } {
  source $::env(LEVEL_TREE_TCL)
  read_sdc $::env(LEVEL_SDC_FILE)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
}

# PORT BUFFERS
# Every input that switches meets a buffer of its own before any logic. The
# placement's repairs take out those that do not pay for themselves, so the
# missing ones come back here and are kept.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net == "NULL" || [$net getSigType] ne "SIGNAL"
       || [$bterm getName] in $clock_ports } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [regexp {^sg13g2_(buf|inv)_} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
    -location [list [expr { [$pin xMin] / double($dbu) }] [expr { [$pin yMin] / double($dbu) }]] \
    -buffer_name port_buffer -net_name port_buffer
  lappend port_buffers [[[lindex [$net getITerms] 0] getInst] getName]
}
puts "Port buffers added: [llength $port_buffers]"
if { [llength $port_buffers] > 0 } {
  detailed_placement
  set_dont_touch [get_cells $port_buffers]
}

# TREE REPORT
# mean_clock_arrival comes with the helper that the constraints source.
proc clock_tree_report { path title } {
  set report [open $path a]
  puts $report "== $title"
  foreach clock [all_clocks] {
    foreach corner $::env(CORNERS) {
      puts $report [format "Mean register arrival of %s at %s: %.3f ns" [get_name $clock] $corner \
        [mean_clock_arrival [get_name $clock] $corner]]
    }
  }
  close $report
  report_clock_latency -digits 3 >> $path
  foreach corner $::env(CORNERS) {
    report_clock_skew -corner $corner -digits 3 >> $path
  }
  report_worst_slack -max -digits 3 >> $path
  report_worst_slack -min -digits 3 >> $path
  report_tns -digits 3 >> $path
}

set tree_report $::env(REPORTS_DIR)/clock_tree.rpt
file delete -force $tree_report
clock_tree_report $tree_report "Tree built, before repair"

# REPAIR AT BOTH CORNERS
# Setup is repaired at the slow corner and hold at the fast one in the same
# pass, so that hold buffers do not undo setup.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock_tree_report $tree_report "After repair and legalization"
