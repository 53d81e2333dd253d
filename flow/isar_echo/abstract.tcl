# BLOCK VIEWS
# One corner per session, as for the partition: with several corners loaded,
# a view takes the slow corner's clock-to-output. The SDC is read without its
# set_driving_cell lines, which would count the port driver into every arc.
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)
file mkdir $folder

set lib_key [string toupper $corner]_LIB_FILES
foreach lib $::env($lib_key) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

set source [open $::env(VIEW_SDC)]
set kept {}
foreach line [split [string map {"\\\n" " "} [read $source]] "\n"] {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    lappend kept $line
  }
}
close $source
set sdc $folder/$::env(DESIGN_NAME)_$corner.sdc
set target [open $sdc w]
puts $target [join $kept "\n"]
close $target

# ROUTED WIRES
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
set_clock_latency -source 0 [all_clocks]

report_clock_latency -digits 3
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $folder/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN_NAME).lef
}
