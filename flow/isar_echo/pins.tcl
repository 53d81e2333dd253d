source [file join [file dirname [info script]] .. common pins.tcl]

# WEST EDGE
# The link FIFOs and the reply builder sit at the west end of the strip.
pins::place_group west [pins::ports link_valid link_last link_data* link_ready] 820
pins::place_group west [pins::ports reply_valid reply_last reply_data* reply_ready] 520

# EAST EDGE
# North of the window stack, so that the echo registers reach the pins
# without crossing the macros.
pins::place_group east [pins::ports echo_valid echo_start echo_mark echo_data*] 1150

# SOUTH EDGE
# Scan pins of each partition lie toward it, but west of the window stack.
pins::place_group south [pins::ports link_rst_n link_clk] 300
pins::place_group south [concat [pins::bits scan_in 0 5] [pins::bits scan_out 0 5]] 900
pins::place_group south [concat [pins::bits scan_in 6 11] [pins::bits scan_out 6 11]] 1900
pins::place_group south [pins::ports core_rst_n core_clk test_mode scan_en] 2550
pins::place_group south [concat [pins::bits scan_in 24 31] [pins::bits scan_out 24 31]] 2850
pins::place_group south [concat [pins::bits scan_in 12 17] [pins::bits scan_out 12 17]] 3300
pins::place_group south [concat [pins::bits scan_in 18 23] [pins::bits scan_out 18 23]] 3900

foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
    error "port [$bterm getName] has no place on an edge"
  }
}
