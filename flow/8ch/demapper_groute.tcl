source flow/libraries.tcl
set out $::env(FLOW_OUT)

source flow/demapper_views.tcl
read_db $out/4_place.odb
read_sdc constraints/demapper_1g.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $::env(FLOW_THREADS)

# routing layers
# The top routes on M2 to M7. The engines' abstracts block M1 to M5 over
# them, so only M6 and M7 cross the engines. A quarter of every layer is left
# to detailed routing.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The clock nets are still single nets of thousands of sinks. The tree
# replaces them, so they are left out of this route.
global_route -skip_large_fanout_nets 1000 -congestion_iterations 100 -congestion_report_file $out/5_groute_congestion.rpt -verbose

write_db $out/5_groute.odb
write_def $out/5_groute.def
write_guides $out/5_groute.guide

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/5_groute_setup.rpt
