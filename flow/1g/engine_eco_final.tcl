source flow/libraries.tcl
set out $::env(FLOW_OUT)

read_def $out/eco_spliced.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/engine_1g.sdc
source $platform/setRC.tcl
set_thread_count $::env(FLOW_THREADS)
set rules $platform/rcx_patterns.rules

# checks of the spliced layout
# Nothing is mended here, since a repair would reroute on any layer.
check_placement
set route_report $out/eco_final_drc.rpt
source $::env(FLOW_HOOKS)/route_verify.tcl
check_antennas

file mkdir $out/final
write_db $out/final/engine.odb
write_def $out/final/engine.def
write_verilog $out/final/engine.v

# timing on extracted wires
set_case_analysis 0 [get_ports scan_en]
extract_parasitics -ext_model_file $rules
write_spef $out/final/engine.spef
read_spef $out/final/engine.spef
report_design_area
report_tns
report_tns -min
foreach role $corner_roles {
    puts "corner $role"
    report_checks -path_delay max -corner $role -format end -group_path_count 1
    report_checks -path_delay min -corner $role -format end -group_path_count 1
}
set cone_pins [get_pins -of_objects [get_cells spare_lane*]]
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/eco_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 > $out/eco_final_hold.rpt
report_checks -path_delay max -corner slow -through $cone_pins -group_path_count 5 -format full_clock_expanded -digits 1 > $out/eco_setup.rpt
report_checks -path_delay min -corner fast -through $cone_pins -group_path_count 5 -format full_clock_expanded -digits 1 > $out/eco_hold.rpt
