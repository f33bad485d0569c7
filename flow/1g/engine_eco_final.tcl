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
write_def $out/final/engine.def

# supply pins last
# The DEF reader makes the supply pins first, where the base database, whose
# grid was built after its ports, has them last. The abstract and the netlist
# list pins in that order, and the hand-off compares the ECO abstract's with
# the base's, so the supply pins are made again at the end.
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set pins {}
    foreach bpin [$bterm getBPins] {
        set boxes [lmap box [$bpin getBoxes] { list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
        lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    lappend supplies [list [$bterm getName] [$bterm getNet] [$bterm getIoType] [$bterm getSigType] [$bterm isSpecial] $pins]
    odb::dbBTerm_destroy $bterm
}
foreach supply $supplies {
    lassign $supply name net io_type sig_type special pins
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io_type
    $bterm setSigType $sig_type
    if {$special} {
        $bterm setSpecial
    }
    foreach pin $pins {
        lassign $pin status boxes
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $bpin {*}$box
        }
        $bpin setPlacementStatus $status
    }
}

write_db $out/final/engine.odb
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
