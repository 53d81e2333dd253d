source [file join [file dirname [info script]] .. common pins.tcl]

# SOUTH EDGE
# Configuration inputs face the intake at the west end of the top, the line
# outputs face the sequencer, and clock, reset and scan enable sit between.
pins::place_group south [pins::ports cfg_valid cfg_start cfg_addr* cfg_data* cfg_credit] 300
pins::place_group south [pins::ports core_rst_n core_clk scan_en] 620
pins::place_group south [pins::ports line_credit line_valid line_first line_delay* line_data*] 860
pins::place_group south [concat [pins::bits scan_in 0 5] [pins::bits scan_out 0 5]] 1100

foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
    error "port [$bterm getName] has no place on an edge"
  }
}
