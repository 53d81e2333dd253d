# PIN PLACEMENT BY EDGE
# Pins sit on the routing grid at a pitch of six tracks, one group per call,
# centred on the given coordinate along the edge.

namespace eval pins {
  variable spacing_tracks 6
}

# Port names in the order given, each pattern's bits in index order
proc pins::ports { args } {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [$block getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend matched [$bterm getName]
      }
    }
    if { [llength $matched] == 0 } {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc pins::place_group { edge ports center } {
  variable spacing_tracks
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if { $edge in {south north} } {
    set layer Metal4
    set track 0.48
    set size {0.30 1.00}
  } else {
    set layer Metal3
    set track 0.42
    set size {1.00 0.30}
  }
  set count [llength $ports]
  set first [expr { round($center / $track) - ($count - 1) * $spacing_tracks / 2 }]
  foreach port $ports {
    set along [format %.3f [expr { $first * $track }]]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along [expr { double([$die yMax]) / $dbu }]] }
      west { set location [list 0 $along] }
      east { set location [list [expr { double([$die xMax]) / $dbu }] $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr first $spacing_tracks
  }
}

# Bits first to last of a bus port, each checked against the netlist
proc pins::bits { name first last } {
  set block [ord::get_db_block]
  set names {}
  for { set i $first } { $i <= $last } { incr i } {
    if { [$block findBTerm "$name\[$i\]"] == "NULL" } {
      error "no port $name\[$i\]"
    }
    lappend names "$name\[$i\]"
  }
  return $names
}
