source flow/libraries.tcl
set out $::env(FLOW_OUT)

read_db $out/final/engine.odb

# The constraints come without their driving cells (NO_DRIVING_CELL), which
# the model would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc constraints/engine.sdc
source $platform/setRC.tcl
set_thread_count $::env(FLOW_THREADS)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Each corner is written in a session of its own (SIGNOFF_ROLE), because with
# several loaded every view took the slow clock-to-output.
file mkdir $out/views
write_timing_model -library_name engine_$corner_role $out/views/engine_$corner_role.lib
if {$corner_role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/views/engine.lef
}
