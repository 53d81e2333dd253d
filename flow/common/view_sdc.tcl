# CONSTRAINTS OF ONE MODE
# The mode's file counts port delays from the mean clock arrival through a
# helper of the sign-off installation. The view resolves each such reference
# on the final database with its routed wires and writes the file again with
# the values in place, so that it reads on its own.
foreach lib $::env([string toupper $::env(VIEW_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)

set source [open $::env(VIEW_MODE_SDC)]
set lines [split [read $source] "\n"]
close $source

set references {}
set kept {}
foreach line $lines {
  if { [regexp {^\s*source\s} $line] } {
    continue
  }
  if { [regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock] } {
    set value {}
    set previous {}
    foreach word [at_mean_arrival $clock] {
      if { $previous == "-reference_pin" } {
        set word "\[get_pins {[get_full_name $word]}\]"
      }
      lappend value $word
      set previous $word
    }
    dict set references $name [join $value " "]
    continue
  }
  foreach {name value} $references {
    set line [string map [list "{*}\$$name" $value] $line]
  }
  if { [regexp {\{\*\}\$|at_mean_arrival|/opt/} $line] && ![regexp {^\s*#} $line] } {
    error "view_sdc: unresolved reference in: $line"
  }
  lappend kept $line
}

set target [open $::env(VIEW_SDC) w]
puts $target "# $::env(DESIGN_NAME), mode file [file tail $::env(VIEW_MODE_SDC)] with the clock references resolved on the final database"
puts $target [join $kept "\n"]
puts $target "# The block is routed, so its clocks are propagated."
puts $target "set_propagated_clock \[all_clocks\]"
close $target
