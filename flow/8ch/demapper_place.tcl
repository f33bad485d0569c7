source flow/libraries.tcl
set out $::env(FLOW_OUT)

source flow/demapper_views.tcl
read_db $out/3_scan.odb
read_sdc constraints/demapper_1g.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICGx*DC_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# first placement
# The top's cells fill about a third of the rows left beside the memories.
# A density of 0.5 keeps each unit near its pins and memories while leaving
# tracks free at the mouths of the memory channels.
global_placement -density 0.5
global_placement -timing_driven -density 0.5
write_db $out/4_1_global.odb
write_def $out/4_1_global.def

# spare cells
# The top keeps a smaller reserve than the engines, for later fixes at this
# level: groups spread along each of its four units, one for every thousand
# of the unit's cells and at least two, each at the middle cell of its share
# of the unit. The top has no spare flops.
source flow/1g/spares.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spare_rows [spare_row_boxes $block]
set spare_keepouts [spare_keepouts $block [expr {2 * $dbu}]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reserve_masters {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L}

# input cone of m_axis_tready
# The egress buffer address follows m_axis_tready within the cycle, and its
# cone lies under the buffer memory at the south edge. A spare group placed
# there spread the cone, and its input paths became the top's worst setup, so
# a group moves along its share of the unit until it is 15 um clear of every
# cell that m_axis_tready reaches. A group none of whose candidate sites is
# clear stops the stage with its name, so that a later floorplan cannot bring
# the setup loss back unseen. SPARE_CONE_CLEARANCE_UM sets another clearance
# for the stage's fault case (make spare-clearance-fault-1g).
proc port_cone_places {block port} {
    set places {}
    set seen {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[dict exists $seen [$inst getName]] || [$master isSequential] || [$master isBlock]} continue
            dict set seen [$inst getName] 1
            lappend places [$inst getLocation]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $places
}
set cone_places [port_cone_places $block m_axis_tready]
set cone_clearance_um 15
if {[info exists ::env(SPARE_CONE_CLEARANCE_UM)]} {
    set cone_clearance_um $::env(SPARE_CONE_CLEARANCE_UM)
}
set cone_clearance [expr {round($cone_clearance_um * $dbu)}]
proc clear_of_cone {x y} {
    global cone_places cone_clearance
    foreach place $cone_places {
        lassign $place cone_x cone_y
        if {abs($x - $cone_x) + abs($y - $cone_y) < $cone_clearance} {
            return 0
        }
    }
    return 1
}
puts "spares: m_axis_tready reaches [llength $cone_places] cells"

# A cell may still lie on a macro or its halo after global placement, where a
# group finds no row, so places whose group box meets one are passed over too.
proc spare_candidate {x y} {
    global spare_keepouts dbu
    expr {[clear_of_cone $x $y] && ![spare_overlaps $x $y [expr {$x + 3 * $dbu}] [expr {$y + 1}] $spare_keepouts]}
}

set spares {}
foreach {unit region} {u_ingress ingress u_dispatch dispatch u_table_store tablestore u_egress egress} {
    set places {}
    foreach inst [$block getInsts] {
        if {[string match "$unit.*" [string map {\\ ""} [$inst getName]]]} {
            lappend places [$inst getLocation]
        }
    }
    set groups [expr {max(2, [llength $places] / 1000)}]
    set places [lsort -integer -index 0 $places]
    set share [expr {[llength $places] / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set chunk [lrange $places [expr {$group * $share}] [expr {($group + 1) * $share - 1}]]
        set chunk [lsort -integer -index 1 $chunk]
        set middle [expr {[llength $chunk] / 2}]
        lassign [lindex $chunk $middle] x y
        for {set step 1} {![spare_candidate $x $y] && $step < [llength $chunk]} {incr step} {
            set index [expr {$middle + ($step % 2 ? 1 : -1) * (($step + 1) / 2)}]
            if {$index < 0 || $index >= [llength $chunk]} continue
            lassign [lindex $chunk $index] x y
        }
        if {![spare_candidate $x $y]} {
            puts "spares: ERROR: no candidate site of group $region$group in $unit lies $cone_clearance_um um clear of the m_axis_tready cone and off the macros"
            exit 1
        }
        lappend spares {*}[spare_group $block $region$group $reserve_masters $x $y [expr {3 * $dbu}] \
            [expr {2 * $site_width}] NULL NULL]
    }
    puts "spares: $groups groups in $unit"
}
global_connect
set_dont_touch [get_cells spare_*]
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}
puts "spares: [llength $spares] cells, [format %.1f [spare_area $spares]] um2"

# scan chains
# The engines keep chains 0 to 3. Chains 4 to 10 take the top's clk flops and
# chain 11 its ctrl_clk flops. The scan ports are on the west edge.
set scan_domains {{clk {4 5 6 7 8 9 10}} {ctrl_clk {11}}}
set scan_pin_edge west
set scan_band 10
source flow/scan_stitch.tcl

# scan enable
# Repairs work on scan_en as a plain input, so that it gets a buffer tree and
# the shift paths are repaired too. Global placement still sees it held at 0,
# because its one unbuffered net of some 8,600 pins would make every register
# look late and steer the timing-driven placement. It settles long before a
# shift starts, so it is given the whole cycle here. Sign-off holds it in
# each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]
set_max_fanout 24 [get_ports scan_en]

# port buffers
# Every switching port meets a buffer of its own before any logic, as the
# budgets assume; clocks keep their trunk.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# repair and legalize
# Setup is repaired here already, because the engines are fixed and the top's
# own logic is small. Hold waits for the clock tree.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
puts "spares: [spare_hold_places $block] held in place"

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
set engines [get_cells u_engine_*]
report_checks -path_delay max -from $engines -group_path_count 5 -digits 1 > $out/4_place_engine_out.rpt
report_checks -path_delay max -to $engines -group_path_count 5 -digits 1 > $out/4_place_engine_in.rpt
set memories [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
report_checks -path_delay max -from $memories -group_path_count 5 -digits 1 > $out/4_place_memory_out.rpt
report_checks -path_delay max -to $memories -group_path_count 5 -digits 1 > $out/4_place_memory_in.rpt
