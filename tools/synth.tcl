# gatesyn tools/synth.tcl TOP OUTPUT_DIR SDC BLACKBOXES THREADS FILES..
lassign $argv top output sdc blackboxes threads
set files [lrange $argv 5 end]
set platform $env(PLATFORM_DIR)
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
file mkdir $output

# LIBRARIES
# Standard cells first, since the first library sets the units. Clock gates
# and scan flops come from the RTL and the scan step, never from mapping.
set_thread_count $threads
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_fill* sg13g2_decap*} \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# SOURCES
set options [list -top $top]
foreach box $blackboxes {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$files

# REGISTERS
# Every register of the RTL keeps its name and polarity, because sign-off
# compares the layout with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# Clock gates that the RTL instantiates stay, also one that is always enabled.
set gates [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1}]
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
# Synthesis times with 5% more late derate than the constraints give, as
# margin for the wires and repair that layout adds.
set_timing_derate -late 1.10
file delete -force $output/stages
synthesize -stages $output/stages

# NETLIST
write_netlist $output/synth.v
write_register_record $output/registers.tsv

# REPORTS
# Reports time with the constraints' own derate.
set_timing_derate -late 1.05
report_results > $output/results.txt
report_cell_usage > $output/cells.txt
report_estimate -path_count 4 > $output/estimate.txt
report_checks -path_count 20 -format full > $output/paths.txt
report_checks -path_count 200 -format end > $output/endpoints.txt

# COUNTS
# Buffers, flip-flops (by library cell), and macros with the black boxes are counted apart from the other cells.
set all [get_cells *]
set counts {cells 0 buffers 0 flops 0 macros 0 other 0}
set areas {cells 0.0 buffers 0.0 flops 0.0 macros 0.0 other 0.0}
foreach cell $all {
    set area [get_property $cell area]
    if {$area eq ""} {
        set area 0.0
    }
    set reference [get_property $cell ref_name]
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[get_property $cell is_macro] || [string match RM_IHPSG13_* $reference] || $reference in $blackboxes} {
        set kind macros
    } elseif {[get_property $cell is_buffer]} {
        set kind buffers
    } elseif {[string match sg13g2_*df* $reference]} {
        set kind flops
    } else {
        set kind other
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set summary [open $output/counts.txt w]
foreach kind {cells buffers flops macros other} {
    puts $summary [format "%-8s %8d %14.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $summary [format "%-8s %8d %14.1f" without_buffers \
    [expr {[dict get $counts cells] - [dict get $counts buffers]}] \
    [expr {[dict get $areas cells] - [dict get $areas buffers]}]]
close $summary
