# LINK TREE DELAY
# Shift mode drives both clock pins from one scan clock, so every path between
# the two domains is timed there. The link tree is far smaller than the core
# tree, which also waits for the partitions, and its registers see the clock
# about 1.8 ns earlier. Buffers at the link tree's root close that gap at the
# slow corner, ahead of hold repair. mean_clock_arrival comes with the helper
# that the constraints source.
set block [ord::get_db_block]
set root [[$block findBTerm link_clk] getNet]
set pin [lindex [[$block findBTerm link_clk] getBPins] 0]
set pin_box [$pin getBBox]
set dbu [$block getDbUnitsPerMicron]
set location [list [expr { [$pin_box xMin] / double($dbu) }] 10.0]

proc link_tree_gap {} {
  estimate_parasitics -placement
  return [expr { [mean_clock_arrival core_clk slow] - [mean_clock_arrival link_clk slow] }]
}

proc delay_link_root { root location count } {
  for { set i 0 } { $i < $count } { incr i } {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$root getName] -location $location \
      -buffer_name link_clk_delay -net_name link_clk_delay
  }
}

set gap [link_tree_gap]
puts [format "Link tree: %.3f ns behind the core tree before its root delay" $gap]
delay_link_root $root $location 1
detailed_placement
set step [expr { $gap - [link_tree_gap] }]
set added 1
for { set round 0 } { $round < 4 } { incr round } {
  set count [expr { int(floor([link_tree_gap] / $step + 0.5)) }]
  if { $count <= 0 } {
    break
  }
  delay_link_root $root $location $count
  detailed_placement
  incr added $count
}
puts [format "Link tree: %d buffers at its root, %.3f ns behind the core tree at the slow corner, %.3f ns at the fast corner" \
  $added [link_tree_gap] [expr { [mean_clock_arrival core_clk fast] - [mean_clock_arrival link_clk fast] }]]
