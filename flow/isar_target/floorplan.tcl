source [file join [file dirname [info script]] .. common scan.tcl]

# SCAN FLOPS
scan::swap_flops scan_en

# The swapped flops are new instances, and the timing exceptions that named
# the old ones were dropped with them, so the constraints are read again.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
