source flow/libraries.tcl
set out $::env(FLOW_OUT)

read_db $out/3_scan.odb
read_sdc constraints/engine_1g.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal M2-M5 -clock M2-M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICGx*DC_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# scan enable
# The layout works on scan_en as a plain input, so that it gets a buffer tree
# and the shift paths are repaired too. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 600 [get_ports scan_en]
set_max_fanout 24 [get_ports scan_en]

# first placement
# Standard cells fill about 37% of the rows left beside the macros. A target
# density of 0.45 spreads them over that room instead of packing each lane,
# which keeps tracks free where the macro nets turn out of their channels.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_low [[$block getCoreArea] yMax]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        set pin_low [expr {min($pin_low, [[$pin getBBox] yMin])}]
    }
}
global_placement -skip_io -density 0.45
place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks \
    -exclude left:* -exclude top:* -exclude bottom:* -exclude right:0-[expr {$pin_low / double($dbu)}]
global_placement -timing_driven -density 0.45
write_db $out/4_1_global.odb
write_def $out/4_1_global.def

# scan chains
set scan_domains {{clk {0 1}}}
set scan_pin_edge east
set scan_band 10
source flow/scan_stitch.tcl

# port buffers
# Every port that switches meets a buffer of its own, so that the top sees one
# known load and drive at each pin.
buffer_ports -inputs -outputs

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_db $out/4_place.odb
write_def $out/4_place.def
write_verilog $out/4_place.v

# timing at placement
# Reports are read under the sign-off modes, so scan_en is held again.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/4_place_hold.rpt
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
report_checks -path_delay max -from $macros -group_path_count 5 -digits 1 > $out/4_place_macro_out.rpt
report_checks -path_delay max -to $macros -group_path_count 5 -digits 1 > $out/4_place_macro_in.rpt
