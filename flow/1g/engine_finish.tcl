source flow/libraries.tcl
set out $::env(FLOW_OUT)

read_db $out/7_route.odb
set ::clock_tree_built 1
read_sdc constraints/engine_1g.sdc
source $platform/setRC.tcl
set_thread_count $::env(FLOW_THREADS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICGx*DC_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
unset_dont_use {HB*xp67_ASAP7_75t_L}
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 600 [get_ports scan_en]
set_max_fanout 24 [get_ports scan_en]
set_routing_layers -signal M2-M5 -clock M2-M5
set rules $platform/rcx_patterns.rules

# repair on extracted wires
# The last misses are mended on the routed design: the changed nets are
# routed again and extracted, and a round that loses is taken back.
set setup_margin 5
set hold_margin 5
set bottom_layer M2
set top_layer M5
source $::env(FLOW_HOOKS)/routed_repair.tcl

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
source $::env(FLOW_HOOKS)/route_check.tcl
check_antennas

# spare outputs open to later changes again
set block [ord::get_db_block]
set cleared 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M2"} {
        odb::dbObstruction_destroy $obstruction
        incr cleared
    }
}
puts "spares: $cleared obstructions taken off"

# final database and views
# They are written before extraction, which drops the router's patches.
file mkdir $out/final
write_db $out/final/engine.odb
write_def $out/final/engine.def
write_verilog $out/final/engine.v

# timing on extracted wires
set_case_analysis 0 [get_ports scan_en]
extract_parasitics -ext_model_file $rules
write_spef $out/final/engine.spef
report_design_area
report_tns
report_tns -min
report_clock_skew -corner slow
report_clock_skew -corner fast
foreach role $corner_roles {
    puts "corner $role"
    report_checks -path_delay max -corner $role -format end -group_path_count 1
    report_checks -path_delay min -corner $role -format end -group_path_count 1
}
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/8_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 > $out/8_final_hold.rpt
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
report_checks -path_delay max -corner slow -from $macros -group_path_count 5 -digits 1 > $out/8_final_macro_out.rpt
report_checks -path_delay max -corner slow -to $macros -group_path_count 5 -digits 1 > $out/8_final_macro_in.rpt
