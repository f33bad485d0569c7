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

# spare cells
source flow/1g/spares.tcl
set spare_rows [spare_row_boxes $block]
set spare_keepouts [spare_keepouts $block [expr {2 * $dbu}]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set spares {}

# lane clusters
# A lane's cluster holds the mix that its scaling cone maps onto, and a half
# again. It sits halfway from the lane's llr_high registers to the
# high_wide_q registers where the cone starts, and at least 4 um from the
# former. With the idle gating the lane 1 registers came 90 um apart, and a
# cluster beside llr_high left the cone's inputs a 357 ps edge at SS.
set spare_mix_file [expr {[info exists ::env(SPARE_MIX)] ? $::env(SPARE_MIX) : "flow/1g/spare_mix.tsv"}]
set cluster_masters {}
foreach {type count} [spare_mix $spare_mix_file] {
    lappend cluster_masters {*}[lrepeat $count $type]
}
set cluster_width [expr {4 * $dbu}]
set cluster_offset [expr {4 * $dbu}]
for {set lane 0} {$lane < 3} {incr lane} {
    set prefix "g_lane\[$lane\].u_lane.u_combiner"
    lassign [spare_center $block "$prefix.llr_high\["] out_x out_y
    lassign [spare_center $block "$prefix.high_wide_q\["] in_x in_y
    set distance [expr {max(1.0, hypot($in_x - $out_x, $in_y - $out_y))}]
    set offset [expr {max($cluster_offset, $distance / 2)}]
    set center_x [expr {$out_x + ($in_x - $out_x) / $distance * $offset}]
    set center_y [expr {$out_y + ($in_y - $out_y) / $distance * $offset}]
    set height [expr {[spare_area_of $cluster_masters] * 1.0e6 / $cluster_width * 1.6}]
    set group [spare_group $block lane$lane $cluster_masters [expr {int($center_x - $cluster_width / 2)}] \
        [expr {int($center_y - $height / 2)}] $cluster_width [expr {2 * $site_width}] $clock_net $scan_enable_net]
    lappend spares {*}$group
    puts "spares: lane$lane cluster of [llength $group] cells at [expr {$center_x / $dbu}] [expr {$center_y / $dbu}]"
}

# general reserve
# Small groups on a regular grid over the rows, each with two buffers, an
# inverter, the common two-input and AOI/OAI gates, and at every third point a
# scan flop. Points on a macro, its halo or a blockage are skipped.
set reserve_masters {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L}
set reserve_flop SDFHx1_ASAP7_75t_L
set reserve_pitch_x [expr {22 * $dbu}]
set reserve_pitch_y $reserve_pitch_x
set reserve_width [expr {3 * $dbu}]
set core [$block getCoreArea]
set point 0
for {set y [expr {[$core yMin] + $reserve_pitch_y / 2}]} {$y < [$core yMax]} {incr y $reserve_pitch_y} {
    for {set x [expr {[$core xMin] + $reserve_pitch_x / 2}]} {$x < [$core xMax]} {incr x $reserve_pitch_x} {
        set x1 [expr {$x + $reserve_width}]
        set y1 [expr {$y + 2 * $dbu}]
        if {[spare_row_at $spare_rows $x $y] eq {} || [spare_row_at $spare_rows $x1 $y1] eq {}} continue
        if {[spare_overlaps $x $y $x1 $y1 $spare_keepouts]} continue
        set masters $reserve_masters
        if {$point % 3 == 0} {
            lappend masters $reserve_flop
        }
        lappend spares {*}[spare_group $block grid$point $masters $x $y $reserve_width [expr {2 * $site_width}] \
            $clock_net $scan_enable_net]
        incr point
    }
}
puts "spares: $point reserve groups"

# spares stay as they are
# Repair may neither size nor remove a spare, its tie or the tie's net. The
# flops are left free until the tree is built, since a fixed flop stops the
# tree builder.
global_connect
foreach inst $spares {
    if {![[$inst getMaster] isSequential]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}
puts "spares: [llength $spares] cells, [format %.1f [spare_area $spares]] um2"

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
check_placement -verbose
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
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
report_checks -path_delay max -from $macros -group_path_count 5 -digits 1 > $out/4_place_macro_out.rpt
report_checks -path_delay max -to $macros -group_path_count 5 -digits 1 > $out/4_place_macro_in.rpt
