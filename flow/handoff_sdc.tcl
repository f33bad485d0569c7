source flow/handoff_layout.tcl
set spef $out/${level}_$corner_role.spef

# The worst slacks logged here are compared with the open timer's, so gate
# inputs that share a signal are timed as the open timer times them.
source $::env(FLOW_HOOKS)/plain_timing.tcl
set mode $::env(MODE)

# The plain constraints are read back here too (HANDOFF_PLAIN), so that the
# worst slacks of both are compared in one timer.
if {[info exists ::env(HANDOFF_PLAIN)]} {
    set constraints $::env(HANDOFF_PLAIN)
}
# The SPEF is read again after the constraints, because a load set after the
# first read does not reach the nets' reduced models.
read_spef $spef
read_sdc $constraints
read_spef $spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if {[info exists ::env(HANDOFF_PLAIN)]} {
    exit
}

# The written constraints carry every value in the session's units, which the
# file does not state, so they are put after a set_units line of their own.
set written $::env(HANDOFF_WORK)/${level}_${mode}_$corner_role.sdc
write_sdc -digits 4 $written
set source [open $written]
set text [read $source]
close $source
set sdc [open $out/${level}_${mode}_$corner_role.sdc w]
if {$grade_line ne ""} {
    puts $sdc "# $level, $grade_line, $mode mode, $corner_role corner"
}
puts $sdc "set_units -time ps -capacitance fF"
puts -nonewline $sdc $text
close $sdc
