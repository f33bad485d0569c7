source flow/libraries.tcl
set out $::env(FLOW_OUT)

source flow/demapper_views.tcl
read_db $out/4_place.odb
read_sdc constraints/demapper_1g.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICGx*DC_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]
# scan_en is held in every sign-off mode, so no hold check starts at it. Left
# free here, it asked for some 8,000 hold buffers on the scan enable pins.
set_false_path -hold -from [get_ports scan_en]

set block [ord::get_db_block]

proc clock_buffer {name master input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    return $output
}

# memory clocks
# The tree builder would give the memories a tree of their own, ahead of the
# registers that they exchange data with. Their clock pins are taken off the
# clock net here and hung on the register tree below.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    lappend memories $inst
    [$inst findITerm clk] disconnect
}

# clock trunk
# clk enters on the west edge at the height of the trunk. A buffer beside the
# port drives the M6 trunk across u_engine_0, a repeater at the west edge of
# the centre region takes it on, and the root buffer stands at the strip
# centre in the north band. Every sink of clk, the engines included, hangs on
# the root, so that the tree reaches each engine pin on a balanced branch of
# its own and allows for the engine's clock latency from its timing view.
set clock_net [$block findNet clk]
set clock_port [$block findBTerm clk]
set trunk_y [ord::dbu_to_microns [[[lindex [$clock_port getBPins] 0] getBBox] yMin]]
set die_x1 [ord::dbu_to_microns [[$block getDieArea] xMax]]
set centre_x [expr {$die_x1 / 2}]

set centre_edge [[$block findInst u_engine_0] getBBox]
set centre_edge_x [expr {[ord::dbu_to_microns [$centre_edge xMax]] + 2.5}]

set sinks [$clock_net getITerms]
set trunk_west [clock_buffer clock_trunk_west BUFx24_ASAP7_75t_L $clock_net 2.0 $trunk_y]
set trunk_centre [clock_buffer clock_trunk_centre BUFx24_ASAP7_75t_L $trunk_west $centre_edge_x $trunk_y]
set root [clock_buffer clock_root BUFx24_ASAP7_75t_L $trunk_centre $centre_x $trunk_y]
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root
}
global_connect
detailed_placement
set_dont_touch [get_cells {clock_trunk_west clock_trunk_centre clock_root}]
set_dont_touch [get_nets {clk clock_trunk_west_net clock_trunk_centre_net}]

# trees
# The trunk nets are left out of the build, so that the tree starts at the
# root and the trunk stays as drawn.
set_cts_config -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -skip_nets {clk clock_trunk_west_net clock_trunk_centre_net}
clock_tree_synthesis -max_skew 40 -sink_clustering_size 24 -sink_clustering_max_diameter 40

# memories on register leaves
# Each memory takes the clock of the ungated leaf buffer whose register
# stands nearest to its clock pin, and no leaf takes two memories: two table
# memories on one leaf left its registers an 85 ps clock edge at TT.
proc nearest_leaf {block x y taken} {
    set best NULL
    set best_distance 1e12
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        # leaves behind a clock gate also end in buffers; a memory there would lose its clock
        if {![string match *clock_root_net [$net getName]]} continue
        if {[$net getName] in $taken} continue
        foreach iterm [$net getITerms] {
            if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
            lassign [$iterm getAvgXY] found px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
    }
    return $best
}
set taken {}
foreach inst $memories {
    set clock_pin [$inst findITerm clk]
    lassign [$clock_pin getAvgXY] found x y
    set leaf [nearest_leaf $block $x $y $taken]
    lappend taken [$leaf getName]
    $clock_pin connect $leaf
    # the memory's clock pin and wire come on top of the leaf's own load, which
    # left a table memory's leaf registers a 62 ps edge at TT, so the leaf
    # buffer takes the largest size of the tree
    set driver [[$leaf getFirstOutput] getInst]
    $driver swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    puts "[$inst getName] clk on [$leaf getName], driven by [[$driver getMaster] getName]"
}

# ctrl_clk against clk
# The two clocks are timed as synchronous, but the ctrl_clk tree is small and
# its registers stand at the west edge, so it arrives far ahead of clk. Delay
# buffers at its port bring its mean arrival to that of clk at the slow
# corner.
set clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_y [ord::dbu_to_microns [[[lindex [[$block findBTerm ctrl_clk] getBPins] 0] getBBox] yMin]]
set delays 0
while {[mean_clock_arrival ctrl_clk slow] < [mean_clock_arrival clk slow] - 15 && $delays < 24} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets ctrl_clk] -location [list 3.0 $port_y] \
        -buffer_name ctrl_clk_delay -net_name ctrl_clk_delay
    estimate_parasitics -placement
    incr delays
}
puts [format "ctrl_clk delay buffers %d, mean arrival %.1f ps, clk %.1f ps" $delays \
    [mean_clock_arrival ctrl_clk slow] [mean_clock_arrival clk slow]]
detailed_placement

# timing behind the tree
# The constraints are read again so that the port budgets count from the
# mean arrival of the tree at the port registers.
read_sdc constraints/demapper_1g.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

write_db $out/6_cts.odb
write_def $out/6_cts.def

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out/6_cts_hold.rpt
report_design_area
