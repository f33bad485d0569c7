source flow/libraries.tcl
set out $::env(FLOW_OUT)

source flow/demapper_views.tcl
read_db $out/6_cts.odb
set clock_tree_built 1
read_sdc constraints/demapper_1g.sdc
source $platform/setRC.tcl
set_thread_count $::env(FLOW_THREADS)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICGx*DC_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]
# scan_en is held in every sign-off mode, so no hold check starts at it. Left
# free here, it asked for some 8,000 hold buffers on the scan enable pins.
set_false_path -hold -from [get_ports scan_en]

# global route
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -congestion_report_file $out/7_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
source flow/8ch/demapper_port_clocks.tcl
estimate_parasitics -global_routing
# Setup is repaired to the 50 ps that the top must keep at SS in sign-off.
# With no margin, the m_axis_tready inputs into the egress buffer address
# were left at +18 ps once hold was repaired.
repair_timing -setup -setup_margin 50

# Hold is repaired 10 ps clear, and 20 ps on paths into ctrl_clk registers.
# With 10 ps there, a control register input missed hold at FF by 0.8 ps in
# sign-off, as the detailed wiring of the ctrl_clk tree came later than its
# estimate. The wider margin on every path cost the clk inputs setup. The
# extra 10 ps is given as hold uncertainty of ctrl_clk for the repair alone.
# The crossings between clk and ctrl_clk are repaired 40 ps clear, so that the
# chip may deliver ctrl_clk 20 ps late or early at either corner. ctrl_clk is
# divided outside the block and arrives late, and release 1.3 kept only 2 ps
# on a clk to ctrl_clk path at SS.
proc repair_hold {} {
    set_clock_uncertainty -hold 18 [get_clocks ctrl_clk]
    set_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks ctrl_clk] 38
    set_clock_uncertainty -hold -from [get_clocks ctrl_clk] -to [get_clocks clk] 38
    repair_timing -hold -hold_margin 10
    unset_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks ctrl_clk]
    unset_clock_uncertainty -hold -from [get_clocks ctrl_clk] -to [get_clocks clk]
    set_clock_uncertainty -hold 8 [get_clocks ctrl_clk]
}
repair_hold

# port buffers again
# Setup repair can join logic straight to an input port, as it did to
# m_axis_tready, and every port must meet a buffer first. Such loads get a
# buffer of their own back, and setup is repaired again with the port nets
# held, so that the buffers may be sized but not passed by.
set input_nets {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk ctrl_clk}} continue
    set net [get_nets -of_objects $port]
    lappend input_nets $net
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend loads $pin
        }
    }
    if {[llength $loads]} {
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads -buffer_name port_input -net_name port_input
        puts "port buffers: [get_full_name $port] meets a new buffer before [llength $loads] loads"
    }
}
estimate_parasitics -global_routing
set_dont_touch $input_nets
repair_timing -setup -setup_margin 50
repair_hold
unset_dont_touch $input_nets
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/7_groute_congestion.rpt
write_db $out/7_1_groute.odb
write_def $out/7_1_groute.def

# detailed route
detailed_route -output_drc $out/7_route_drc.rpt -droute_time_limit 2700

# fill
set fillers {}
foreach vt {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement
write_db $out/7_route.odb
write_def $out/7_route.def
write_verilog $out/7_route.v

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $out/7_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out/7_route_hold.rpt
