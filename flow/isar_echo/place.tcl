source [file join [file dirname [info script]] .. common scan.tcl]

# FIRST PLACEMENT
# A quick global placement gives the flop locations for stitching. The main
# placement that follows starts afresh with the chains in the netlist.
global_placement -density [place_density_with_lb_addon]

# SCAN CHAINS
# Seven chains for the core clock and one for the link clock. The partitions'
# chains run straight through to their own scan ports.
scan::stitch_chains {core_clk {24 25 26 27 28 29 30} link_clk {31}} 800
