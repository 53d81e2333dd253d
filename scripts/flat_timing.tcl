# Settings come from Tcl variables set before this file is sourced, or else
# from the environment (FLAT_MODE, FLAT_CORNER, ...).
proc flat_setting { name default } {
  upvar #0 $name value
  if { [info exists value] } {
    return $value
  }
  set key FLAT_[string toupper $name]
  if { [info exists ::env($key)] && $::env($key) ne "" } {
    return $::env($key)
  }
  if { $default eq "<required>" } {
    puts "FLAT ERROR $name is not set ($key)"
    exit 1
  }
  return $default
}

proc flat_fail { message } {
  puts "FLAT ERROR $message"
  exit 1
}

set project [file normalize [file join [file dirname [info script]] ..]]
set mode [flat_setting mode <required>]
set corner [flat_setting corner <required>]
set top_netlist [flat_setting top_netlist <required>]
set target_netlist [flat_setting target_netlist <required>]
set top_spef [flat_setting top_spef ""]
set target_spef [flat_setting target_spef ""]
set parasitics [flat_setting parasitics 1]
set propagated [flat_setting propagated $parasitics]
set report_dir [flat_setting report_dir [file join $project build owncheck flat]]
set path_count [flat_setting path_count 5]

if { $mode ni {func shift} } {
  flat_fail "mode '$mode' is neither func nor shift"
}

# LIBRARIES
# The Liberty files are the flow's own copies in the platform folder that
# `make platform` writes, the ones synthesis, layout and sign-off read. The
# kit's libs.ref holds another release of the standard-cell Liberty (its
# slow xor2_1 is about 2% slower), which put a partition path 0.27 ns behind
# the partition's own timing run.
set platform [file normalize [flat_setting platform [file join $project build platform]]]
switch -- $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set macro_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set macro_corner fast_1p32V_m55C
  }
  default {
    flat_fail "corner '$corner' is neither slow nor fast"
  }
}
set libraries [list [file join $platform lib sg13g2_stdcell_$cell_corner.lib]]
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  lappend libraries [file join $platform lib ${macro}_$macro_corner.lib]
}
foreach library $libraries {
  if { ![file readable $library] } {
    flat_fail "missing $library"
  }
  read_liberty $library
}

# NETLISTS
# The four partition instances share one netlist. OpenROAD links only
# against LEF views, which the standalone timer does without.
set in_openroad [llength [info commands ord::get_db]]
if { $in_openroad } {
  read_lef [file join $platform lef sg13g2_tech.lef]
  read_lef [file join $platform lef sg13g2_stdcell.lef]
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef [file join $platform lef $macro.lef]
  }
}
foreach netlist [list $top_netlist $target_netlist] {
  if { ![file readable $netlist] } {
    flat_fail "missing $netlist"
  }
  read_verilog $netlist
}
if { $in_openroad } {
  link_design -hier isar_echo
} else {
  link_design isar_echo
}
set targets {u_target0 u_target1 u_target2 u_target3}
foreach target $targets {
  if { [llength [get_cells -quiet $target]] != 1 } {
    flat_fail "no instance $target in the top"
  }
}

# PARASITICS
if { $parasitics } {
  foreach spef [list $top_spef $target_spef] {
    if { $spef eq "" || ![file readable $spef] } {
      flat_fail "missing parasitics '$spef'"
    }
  }
  read_spef $top_spef
  foreach target $targets {
    read_spef -path $target $target_spef
  }
} else {
  puts "FLAT NOTE no parasitics read, wires count as zero"
}

# CONSTRAINTS
set sdc [file join $project constraints isar_echo_$mode.sdc]
if { ![file exists $sdc] } {
  set sdc [file join $project constraints isar_echo $mode.sdc]
}
if { ![file readable $sdc] } {
  flat_fail "missing constraints for mode $mode"
}
# Port budgets follow the clock tree once it exists, so the flag is set
# before the constraints are read.
if { $propagated } {
  set ::clock_tree_built 1
}
read_sdc $sdc
if { $propagated } {
  set_propagated_clock [all_clocks]
} else {
  puts "FLAT NOTE ideal clocks"
}

# CHECKS
file mkdir $report_dir
set stem [file join $report_dir ${mode}_$corner]
foreach check {max min} name {setup hold} {
  report_checks -path_delay $check -group_path_count $path_count -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > ${stem}_$name.rpt
}

# Worst paths that enter or leave a partition
set boundary {}
foreach target $targets {
  foreach pin [get_pins $target/*] {
    if { [get_full_name $pin] ni [list $target/core_clk] } {
      lappend boundary $pin
    }
  }
}
foreach check {max min} name {setup hold} {
  report_checks -path_delay $check -through $boundary -group_path_count $path_count \
    -format full_clock_expanded -digits 3 > ${stem}_boundary_$name.rpt
}

proc flat_ns { seconds } {
  if { $seconds eq "" || $seconds > 1e29 || $seconds < -1e29 } {
    return none
  }
  return [format %.3f [sta::time_sta_ui $seconds]]
}

proc flat_worst { check pins } {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $check -through $pins -group_path_count 1] {
    set slack [$path_end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

report_checks -path_delay max -through $boundary -format end -digits 3
report_checks -path_delay min -through $boundary -format end -digits 3
# Worst paths through the nets that a change touched (FLAT_THROUGH)
set through_names [flat_setting through ""]
if { $through_names ne "" } {
  set through {}
  foreach pattern $through_names {
    set nets [get_nets -quiet $pattern]
    if { [llength $nets] == 0 } {
      flat_fail "no net matches $pattern"
    }
    lappend through {*}$nets
  }
  foreach check {max min} name {setup hold} {
    report_checks -path_delay $check -through $through -group_path_count $path_count \
      -format full_clock_expanded -digits 3 > ${stem}_through_$name.rpt
  }
  puts "FLAT through $mode $corner setup [flat_ns [flat_worst max $through]] hold [flat_ns [flat_worst min $through]]"
}
puts "reports in ${stem}_*.rpt"
puts "FLAT boundary $mode $corner setup [flat_ns [flat_worst max $boundary]] hold [flat_ns [flat_worst min $boundary]]"
puts "FLAT $mode $corner setup [flat_ns [sta::worst_slack_cmd max]] hold [flat_ns [sta::worst_slack_cmd min]]"
