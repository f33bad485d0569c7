source flow/libraries.tcl
set out $::env(FLOW_OUT)

read_db $out/4_place.odb
read_sdc constraints/engine_1g.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $::env(FLOW_THREADS)

# routing layers
# The engine routes on M2 to M5 only, so the top can cross it on M6 and M7.
# A quarter of every layer is left to detailed routing, as the kit's own flow does.
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25

# The report file is written only where congestion remains, so an old one
# is removed first.
file delete -force $out/5_groute_congestion.rpt

# The clock nets are still single nets of over a thousand sinks each. The tree
# replaces them, so they are left out of this route.
global_route -skip_large_fanout_nets 1000 -congestion_iterations 100 -congestion_report_file $out/5_groute_congestion.rpt -verbose

write_db $out/5_groute.odb
write_def $out/5_groute.def
write_guides $out/5_groute.guide

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/5_groute_setup.rpt
