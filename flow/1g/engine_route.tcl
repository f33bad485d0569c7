source flow/libraries.tcl
set out $::env(FLOW_OUT)

read_db $out/6_cts.odb
set ::clock_tree_built 1
read_sdc constraints/engine_1g.sdc
source $platform/setRC.tcl
set_thread_count $::env(FLOW_THREADS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICGx*DC_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
unset_dont_use {HB*xp67_ASAP7_75t_L}
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 600 [get_ports scan_en]
set_max_fanout 24 [get_ports scan_en]

# spare outputs
# Wiring over an unused spare's output would leave a later change no way onto
# it, so M2 is kept clear above the outputs of the lane clusters while the
# base is routed. The finishing stage takes the obstructions off again.
set block [ord::get_db_block]
set m2 [[ord::get_db_tech] findLayer M2]
set spare_obstructions 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_lane\d+_\d+$} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        odb::dbObstruction_create $block $m2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr spare_obstructions
    }
}
puts "spares: M2 kept clear over $spare_obstructions outputs"

# global route
# Layers and reserve as in the floorplan proof, now with the clock nets.
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25
file delete -force $out/7_groute_congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $out/7_groute_congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -congestion_iterations 100 -congestion_report_file $out/7_groute_congestion.rpt

write_db $out/7_groute.odb
write_def $out/7_groute.def

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_design_area
report_tns
report_tns -min
foreach role $corner_roles {
    puts "corner $role"
    report_checks -path_delay max -corner $role -format end -group_path_count 1
    report_checks -path_delay min -corner $role -format end -group_path_count 1
}

# antennas
# The kit's technology LEF states no antenna rules, so this only confirms it.
check_antennas

# detailed route
detailed_route -output_drc $out/7_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1

write_db $out/7_route.odb
write_def $out/7_route.def
