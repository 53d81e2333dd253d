source [file join [file dirname [info script]] .. common macros.tcl]

# TILE BANK STACK
# Four 256x64 macros lie in one stack against the north edge of the core, bank
# 0 above bank 1. Within a bank the upper macro is R0 and the lower MX, so both
# pin edges face the channel left for the bank's address and read-data
# registers. Only R0 and MX keep the upright Metal4 supply pins crossing the
# Metal5 stripes.
set channel 80.0
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set bank_gap [expr { 2 * $halo }]

set srams [macros::of_master RM_IHPSG13_1P_256x64*]
if { [llength $srams] != 4 } {
  error "expected 4 tile bank macros, found [llength $srams]"
}
set stack {}
foreach inst $srams {
  lassign [macros::indexes_after $inst bank] bank half
  if { $bank ni {0 1} || $half ni {0 1} } {
    error "no bank and half in instance name [$inst getName]"
  }
  lappend stack [list $bank $half $inst]
}
set stack [lsort -integer -index 0 [lsort -integer -index 1 $stack]]
if { [lmap entry $stack { lrange $entry 0 1 }] ne {{0 0} {0 1} {1 0} {1 1}} } {
  error "tile bank macros are not banks 0 and 1, halves 0 and 1"
}

set core [[ord::get_db_block] getCoreArea]
set west [macros::um [$core xMin]]
set top [macros::um [$core yMax]]
foreach entry $stack {
  lassign $entry bank half inst
  set height [macros::height $inst]
  if { $half == 0 } {
    set y [expr { $top - $height }]
    lassign [macros::place $inst $west $y R0] x y
    set top [expr { $y - $channel }]
  } else {
    lassign [macros::place $inst $west [expr { $top - $height }] MX] x y
    set top [expr { $y - $bank_gap }]
  }
  macros::keep_out $inst $halo
  puts [format "Macro bank %s half %s: %s at (%.2f, %.2f) %s" $bank $half [$inst getName] $x $y [$inst getOrient]]
}

# EAST COLUMN
# The stepper and the interpolator stand in the column east of the stack,
# between the mouths of the two bank channels. No signal crosses the stack
# below Metal5, so the channels reach the rest of the block only through this
# column, and a placer left alone would put these units south of the stack.
set stack_east [expr { [macros::um [[[lindex $stack 0 2] getBBox] xMax]] + $halo }]
set stack_south [macros::um [[[lindex $stack end 2] getBBox] yMin]]
set column [list $stack_east $stack_south [macros::um [$core xMax]] [macros::um [$core yMax]]]
set members {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^(u_stepper|u_interpolator)\.} [$inst getName]] } {
    lappend members $inst
  }
}
if { [llength $members] == 0 } {
  error "no cells of u_stepper or u_interpolator for the east column"
}
macros::region east_column $column $members
puts [format "East column: %d cells in (%.2f %.2f %.2f %.2f)" [llength $members] {*}$column]
