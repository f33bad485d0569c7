# A words reference can't be written beside inferred clock gates, so the
# proofs of named differences read both designs with gating off. All else is
# the synthesis script of the flow.
rename set_clock_gating flow_clock_gating
proc set_clock_gating {args} {
    flow_clock_gating -off
}

source [file join [file dirname [info script]] synth.tcl]
