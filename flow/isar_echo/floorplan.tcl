source [file join [file dirname [info script]] .. common scan.tcl]

# SCAN FLOPS
scan::swap_flops scan_en

# The swapped flops are new instances, and the timing exceptions that named
# the old ones were dropped with them, so the constraints are read again.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

# CORE RESET SYNCHRONIZER
# The synchronized core reset reaches all four partitions unregistered. With
# the synchronizer where the placer left it, west of the middle, its recovery
# path to the east partition was the tightest path across the partition
# boundary in flat timing (+0.33 ns at the slow corner). Its flops stand fixed
# under the middle of the partition row, so that no partition's reset pin is
# more than about two partition widths away (+0.79 ns).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set target_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set partition_height [[[ord::get_db] findMaster isar_target] getHeight]
set target_y [expr { [$core yMax] - $partition_height - 40 * $dbu }]
set row_found ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] <= $target_y && $target_y < [$box yMax] } {
    set row_found $row
    break
  }
}
if { $row_found == "" } {
  error "no row under the partition row for the reset synchronizer"
}
set site_width [[$row_found getSite] getWidth]
set row_box [$row_found getBBox]
set sync_flops {}
foreach inst [$block getInsts] {
  if { [string match {u_core_reset_sync.stage*} [$inst getName]]
       && [string match {sg13g2_*df*} [[$inst getMaster] getName]] } {
    lappend sync_flops $inst
  }
}
if { [llength $sync_flops] != 2 } {
  error "expected the two flops of u_core_reset_sync, found [llength $sync_flops]"
}
set x [expr { [$row_box xMin] + (($target_x - [$row_box xMin]) / $site_width) * $site_width }]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sync_flops] {
  $inst setOrient [$row_found getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  set x [expr { $x + [[$inst getMaster] getWidth] + 4 * $site_width }]
}
