source flow/libraries.tcl
set out $::env(FLOW_OUT)

read_db $out/4_place.odb
read_sdc constraints/engine_1g.sdc
source $platform/setRC.tcl
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal M2-M5 -clock M2-M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICGx*DC_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# The LVT delay cells come back for hold repair, which the macro inputs need
# 50 ps of. With plain buffers alone it took twice as many cells (4,500).
unset_dont_use {HB*xp67_ASAP7_75t_L}

# clock wires
# The tree is built with the wire values of M5 (19 ohm/um), which its trunks
# take, and not with the platform's default of 51 ohm/um.
set_wire_rc -clock -layer M5

# macro clock pins
# The tree builder would gather the register file clock pins into a tree of
# their own. They are taken off their lane gate's net here and hung on the
# register tree once it stands. Each table clock pin is alone behind its own
# gate, which the tree builder balances like any branch, so it stays.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getITerms]] <= 2} continue
        lappend macro_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "macro clock pins taken off: [llength $macro_clocks]"

# tree
# Skew is held to 30 ps, the sign-off bound at the port registers, so that the
# tree spends none on purpose. Clock buffers stay LVT.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_limit 30

# leaf buffers
# Leaves may take up to 64 registers and are sized by their load against a
# 60 ps edge at the registers. Most of them are then BUFx6f where BUFx12f
# stood, which took the clock network's power down by 0.42 mW at the
# workload, against 0.07 mW more in the registers for their slower edges.
# A 70 ps aim cost the registers more than the tree saved.
set clock_cluster_size 64
set clock_sink_slew 60
source $::env(FLOW_HOOKS)/clock_tree_clustered.tcl

proc is_buffer {inst} {
    regexp {^BUF} [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# nets of a gate's branch that reach registers
proc leaf_nets {net} {
    set leaves {}
    set feeds 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet]]
            incr feeds
        }
    }
    if {[llength [$net getITerms]] - 1 > $feeds || ![llength $leaves]} {
        lappend leaves $net
    }
    return $leaves
}

# Each register file gets a clock buffer of its own beside its clock pins,
# driven from the net that drives the leaf buffer nearest to it, so it stands
# at the leaf level of its lane's branch. Its two clock pins load 50 fF, which
# on a shared leaf net slowed the edges at the neighbouring registers.
set clock_buffer BUFx6f_ASAP7_75t_L
set macro_leaves {}
foreach entry $macro_clocks {
    lassign $entry iterm gated_net
    set inst [$iterm getInst]
    if {[dict exists $macro_leaves [$inst getName]]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best $gated_net
    set best_distance inf
    foreach leaf [leaf_nets $gated_net] {
        set driver [driver_of $leaf]
        if {$driver eq "NULL"} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set driver [driver_of $best]
    if {$driver ne "NULL" && [is_buffer $driver]} {
        set best [[$driver findITerm A] getNet]
    }
    set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    dict set macro_leaves [$inst getName] $net
    puts "[$inst getName] on [$buffer getName] from [$best getName]"
}
foreach entry $macro_clocks {
    lassign $entry iterm gated_net
    $iterm connect [dict get $macro_leaves [[$iterm getInst] getName]]
}
global_connect
detailed_placement
set_dont_touch [get_cells clkbuf_g_lane_*]

# constraints behind the tree
# The port budgets count from the mean clock arrival at the registers, which
# the tree has now fixed. scan_en is freed again, as in placement, so that the
# shift paths get their hold repair too.
set ::clock_tree_built 1
read_sdc constraints/engine_1g.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 600 [get_ports scan_en]
set_max_fanout 24 [get_ports scan_en]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# spare flops
# Now that the tree is built, the spare flops are held like the other spares.
set_dont_touch [get_cells spare_*]

# timing repair
# Setup is repaired at the slow corner and hold at the fast one. Hold keeps
# 15 ps in hand, for flat timing at the top and for extraction.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

write_db $out/6_cts.odb
write_def $out/6_cts.def
write_verilog $out/6_cts.v

# timing behind the tree
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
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
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/6_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 > $out/6_cts_hold.rpt
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
report_checks -path_delay max -corner slow -from $macros -group_path_count 5 -digits 1 > $out/6_cts_macro_out.rpt
report_checks -path_delay max -corner slow -to $macros -group_path_count 5 -digits 1 > $out/6_cts_macro_in.rpt
report_checks -path_delay min -corner fast -to $macros -group_path_count 5 -digits 1 > $out/6_cts_macro_hold.rpt
