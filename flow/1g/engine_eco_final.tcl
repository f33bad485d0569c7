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
# Nothing is rerouted here, since a repair would reroute on any layer.
check_placement
set route_report $out/eco_spliced_drc.rpt
source $::env(FLOW_HOOKS)/route_verify.tcl

# minimum-area patches
# Where the spliced wiring leaves a shape under its layer's minimum area, the
# shape is lengthened along the layer's direction on its own track until it
# meets it, and the wiring is checked again. On the release 1.3 base the cut
# of a tie net's branch to a spare that joins the cone left such a shape: a
# via stack on spare_lane1_tie1_net with 3 nm of M3 between its vias (18 x 34
# nm of metal against 666 nm2). M1 shapes are cell pins and are not patched.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $route_report]
set patches 0
set kind ""
set net_name ""
while {[gets $report line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
        set net_name ""
    } elseif {[regexp {srcs: net:(\S+)$} $line -> net_name]} {
    } elseif {$kind eq "Min Area" && [regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer_name]} {
        if {$layer_name eq "M1"} continue
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "eco: minimum area on $layer_name at ($x1, $y1) of '$net_name', which has no wiring to lengthen"
        }
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set width [$layer getWidth]
        lassign [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }] x1 y1 x2 y2
        # the length along the layer that gives the area, with one unit spare
        set length [expr {int(ceil(double([$layer getArea]) / $width)) + 1}]
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath $layer ROUTED
        if {[$layer getDirection] eq "VERTICAL"} {
            set grow [expr {max(0, $length - ($y2 - $y1))}]
            set x [expr {($x1 + $x2) / 2}]
            $encoder addPoint $x [expr {$y1 - ($grow + 1) / 2 + $width / 2}]
            $encoder addPoint $x [expr {$y2 + $grow / 2 - $width / 2}]
        } else {
            set grow [expr {max(0, $length - ($x2 - $x1))}]
            set y [expr {($y1 + $y2) / 2}]
            $encoder addPoint [expr {$x1 - ($grow + 1) / 2 + $width / 2}] $y
            $encoder addPoint [expr {$x2 + $grow / 2 - $width / 2}] $y
        }
        $encoder end
        incr patches
        puts "eco: $net_name lengthened on $layer_name at ([expr {$x1 / double($dbu)}], [expr {$y1 / double($dbu)}]) to $length database units"
    }
}
close $report
puts "eco: $patches minimum-area patches"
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
