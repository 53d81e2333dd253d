# MACRO PLACEMENT HELPERS

namespace eval macros {}

proc macros::um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc macros::dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc macros::of_master { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return $found
}

# Indexes that follow a word in a hierarchical instance name, such as {1 0}
# after "bank" in u_bank1.u_sram0.u_macro or gen_bank[1].gen_half[0].u_ram
proc macros::indexes_after { inst word } {
  set name [$inst getName]
  set start [string first $word [string tolower $name]]
  if { $start < 0 } {
    error "no $word in instance name $name"
  }
  return [regexp -all -inline {[0-9]+} [string range $name $start end]]
}

# Lower left corner in um, snapped down to the site and row grid of the core
proc macros::place { inst x y orientation } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [macros::um [$site getWidth]]
  set row_height [macros::um [$site getHeight]]
  set x0 [macros::um [$core xMin]]
  set y0 [macros::um [$core yMin]]
  set x [expr { $x0 + floor(($x - $x0) / $site_width + 1e-6) * $site_width }]
  set y [expr { $y0 + floor(($y - $y0) / $row_height + 1e-6) * $row_height }]
  $inst setOrient $orientation
  $inst setLocation [macros::dbu $x] [macros::dbu $y]
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

# Hard placement blockage over the macro and its halo, so no cell lands there
proc macros::keep_out { inst halo } {
  set box [$inst getBBox]
  set margin [macros::dbu $halo]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
    [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]
}

proc macros::height { inst } {
  return [macros::um [[$inst getMaster] getHeight]]
}

proc macros::width { inst } {
  return [macros::um [[$inst getMaster] getWidth]]
}

# Entries {index inst ..} sorted by index, which must run 0, 1, 2 and so on
proc macros::by_index { entries what } {
  set sorted [lsort -integer -index 0 $entries]
  set expected 0
  foreach entry $sorted {
    if { [lindex $entry 0] != $expected } {
      error "$what indexes are not 0 to [expr { [llength $entries] - 1 }]: [lmap e $sorted {lindex $e 0}]"
    }
    incr expected
  }
  return $sorted
}

# Inclusive region over a box in um that holds the given cells
proc macros::region { name box cells } {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [macros::dbu $x0] [macros::dbu $y0] [macros::dbu $x1] [macros::dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  return $group
}
