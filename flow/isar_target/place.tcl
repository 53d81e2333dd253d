source [file join [file dirname [info script]] .. common scan.tcl]

# FIRST PLACEMENT
# A quick global placement gives the flop locations for stitching. The main
# placement that follows starts afresh with the chains in the netlist.
global_placement -density [place_density_with_lb_addon]

# SCAN CHAINS
scan::stitch_chains {core_clk {0 1 2 3 4 5}} 800
