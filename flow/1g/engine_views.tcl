source flow/libraries.tcl
set out $::env(FLOW_OUT)

read_db $out/final/engine.odb

# The models are written with the inputs of a gate timed one at a time, as
# sign-off times them, so that the top is not closed against a slow engine.
source $::env(FLOW_HOOKS)/plain_timing.tcl

# The constraints come without their driving cells (NO_DRIVING_CELL), which
# the model would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc constraints/engine_1g.sdc
source $platform/setRC.tcl
set_thread_count $::env(FLOW_THREADS)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The timer sees the extracted wires only once they are read back as SPEF.
# Without them the clock-to-output of llr_valid read 205 ps at SS instead of
# 312 ps, and the clock pin 2.3 fF instead of 6.3 fF.
file mkdir $out/views
write_spef $out/views/engine_$corner_role.spef
read_spef $out/views/engine_$corner_role.spef

# Each corner is written in a session of its own (SIGNOFF_ROLE), because with
# several loaded every view took the slow clock-to-output.
write_timing_model -library_name engine_1g_$corner_role $out/views/engine_$corner_role.lib
if {$corner_role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/views/engine.lef
}
