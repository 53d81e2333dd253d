# HOLD ECO
# Both modes of the sign-off are timed, because shift mode joins the two
# clock domains under one scan clock.
set constraints [file normalize [file join [file dirname [info script]] .. .. constraints]]
set eco_modes [list func $constraints/isar_echo_func.sdc shift $constraints/isar_echo_shift.sdc]
set eco_hold_margin 0.05
source [file join [file dirname [info script]] .. common eco.tcl]
