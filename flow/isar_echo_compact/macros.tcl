source [file join [file dirname [info script]] .. common macros.tcl]
source [file join [file dirname [info script]] .. isar_echo geometry.tcl]

# PARTITIONS
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set row [geometry::partition_row]
set partitions {}
foreach inst [macros::of_master isar_target] {
  lappend partitions [list [lindex [macros::indexes_after $inst target] 0] $inst]
}
if { [llength $partitions] != 4 } {
  error "expected 4 partitions, found [llength $partitions]"
}
foreach entry [macros::by_index $partitions partition] slot [dict get $row slots] {
  lassign $entry index inst
  lassign $slot x y
  lassign [macros::place $inst $x $y R0] x y
  puts [format "Partition %s: %s at (%.2f, %.2f) R0" $index [$inst getName] $x $y]
}
puts [format "Channels between partitions: %.2f um" [dict get $row channel]]

set block [ord::get_db_block]
set core [$block getCoreArea]
set band [macros::dbu [expr { $y - $halo }]]
odb::dbBlockage_create $block [$core xMin] $band [$core xMax] [$core yMax]

# SRAM ROW
# The delay memory and the three windows lie in one row along the south
# edge, MX, so that every pin edge faces the logic above them. The windows
# take the east end, beside the echo pins.
set gap [expr { 2 * $halo }]
set east_margin 40.0
set windows {}
foreach inst [macros::of_master RM_IHPSG13_2P_512x32*] {
  lappend windows [list [lindex [macros::indexes_after $inst window] 0] $inst]
}
set delay_memory [macros::of_master RM_IHPSG13_2P_256x32*]
if { [llength $windows] != 3 || [llength $delay_memory] != 1 } {
  error "expected 3 windows and 1 IFFT delay memory"
}
set sram_row [list [lindex $delay_memory 0]]
foreach entry [macros::by_index $windows window] {
  lappend sram_row [lindex $entry 1]
}

set row_width [expr { ([llength $sram_row] - 1) * $gap }]
foreach inst $sram_row {
  set row_width [expr { $row_width + [macros::width $inst] }]
}
set x [expr { [macros::um [$core xMax]] - $east_margin - $row_width }]
set bottom [expr { [macros::um [$core yMin]] + $halo }]
foreach inst $sram_row {
  lassign [macros::place $inst $x $bottom MX] placed_x placed_y
  macros::keep_out $inst $halo
  puts [format "Macro %s at (%.2f, %.2f) MX" [$inst getName] $placed_x $placed_y]
  set x [expr { $placed_x + [macros::width $inst] + $gap }]
}
