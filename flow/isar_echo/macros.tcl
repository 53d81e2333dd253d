source [file join [file dirname [info script]] .. common macros.tcl]
source [file join [file dirname [info script]] geometry.tcl]

# PARTITIONS
# All four stand R0 with their pin edges facing the strip. Nothing of the top
# is placed beside them, so the whole band from just below their south edge
# to the north edge is kept free of cells.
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

# WINDOW STACK
# The three windows and the IFFT delay memory stand in one stack at the east
# end of the strip, by the echo pins, as two facing pairs: the lower macro MX
# and the upper R0, so both pin edges face the channel between them.
set channel 60.0
set pair_gap [expr { 2 * $halo }]
set east_margin 40.0
set windows {}
foreach inst [macros::of_master RM_IHPSG13_2P_512x32*] {
  lappend windows [list [lindex [macros::indexes_after $inst window] 0] $inst]
}
set delay_memory [macros::of_master RM_IHPSG13_2P_256x32*]
if { [llength $windows] != 3 || [llength $delay_memory] != 1 } {
  error "expected 3 windows and 1 IFFT delay memory"
}
set stack {}
foreach entry [macros::by_index $windows window] {
  lappend stack [lindex $entry 1]
}
lappend stack [lindex $delay_memory 0]

set east [expr { [macros::um [$core xMax]] - $east_margin }]
set bottom [expr { [macros::um [$core yMin]] + 2 * $halo }]
foreach {lower upper} $stack {
  lassign [macros::place $lower [expr { $east - [macros::width $lower] }] $bottom MX] x y
  macros::keep_out $lower $halo
  puts [format "Macro %s at (%.2f, %.2f) MX" [$lower getName] $x $y]
  set y [expr { $y + [macros::height $lower] + $channel }]
  lassign [macros::place $upper [expr { $east - [macros::width $upper] }] $y R0] x y
  macros::keep_out $upper $halo
  puts [format "Macro %s at (%.2f, %.2f) R0" [$upper getName] $x $y]
  set bottom [expr { $y + [macros::height $upper] + $pair_gap }]
}
