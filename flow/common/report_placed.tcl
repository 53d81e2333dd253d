source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set reports $::env(REPORTS_DIR)

# LEGALITY AND SUPPLIES
# Each stops the report with an error on an illegal placement or an
# unconnected supply shape.
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# PLACED TIMING
# Clocks are still ideal here, and wires are estimated from placement.
estimate_parasitics -placement
set timing $reports/placed_timing.rpt
report_worst_slack -max -digits 3 > $timing
report_tns -digits 3 >> $timing
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 40 \
  -unique_paths_to_endpoint -format end -digits 3 >> $timing
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 3 \
  -fields {slew capacitance fanout} -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area >> $timing
check_setup -verbose -unconstrained_endpoints
puts "Placed timing written to $timing"

# CONGESTION
source $::env(FASTROUTE_TCL)
file delete -force $reports/placed_congestion.rpt
global_route -allow_congestion -verbose \
  -congestion_report_file $reports/placed_congestion.rpt

# The router writes the file only where gcells overflow.
set congestion $reports/placed_congestion.rpt
if { ![file exists $congestion] } {
  set file [open $congestion w]
  puts $file "No gcell edge over capacity after global routing."
  close $file
}
