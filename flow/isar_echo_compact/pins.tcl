source [file join [file dirname [info script]] .. common pins.tcl]

# WEST EDGE
pins::place_group west [pins::ports link_valid link_last link_data* link_ready] 280
pins::place_group west [pins::ports reply_valid reply_last reply_data* reply_ready] 130

# EAST EDGE
# Above the SRAM row's keep-out and below the partitions' one
pins::place_group east [pins::ports echo_valid echo_start echo_mark echo_data*] 330

# SOUTH EDGE
# West of the SRAM row, which a pin under it would have to route round
pins::place_group south [pins::ports link_rst_n link_clk] 300
pins::place_group south [concat [pins::bits scan_in 0 5] [pins::bits scan_out 0 5]] 600
pins::place_group south [concat [pins::bits scan_in 6 11] [pins::bits scan_out 6 11]] 1000
pins::place_group south [pins::ports core_rst_n core_clk test_mode scan_en] 1300
pins::place_group south [concat [pins::bits scan_in 24 31] [pins::bits scan_out 24 31]] 1550
pins::place_group south [concat [pins::bits scan_in 12 17] [pins::bits scan_out 12 17]] 1750
pins::place_group south [concat [pins::bits scan_in 18 23] [pins::bits scan_out 18 23]] 1900

foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
    error "port [$bterm getName] has no place on an edge"
  }
}
