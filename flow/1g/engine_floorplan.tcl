source flow/libraries.tcl
set out $::env(FLOW_OUT)

read_verilog $::env(FLOW_NETLIST)
link_design engine
read_sdc constraints/engine_1g.sdc
source $platform/setRC.tcl
set_thread_count $::env(FLOW_THREADS)

# die and core
# The routed engine came to 9,231 um2 of cells, taps and macros with the
# restructured loops, so 54% utilization needs 17,094 um2 of core. The core
# grows in height only, because the strip's length, and with it its area,
# follows from the engine's width. It is 2340 sites by 502 rows (126.36 x
# 135.54 um, 17,127 um2), inside a ring of 1.08 um that keeps the edge pins
# clear of the row ends.
set site_width 0.054
set row_height 0.27
set margin 1.08
set core_width [expr {2340 * $site_width}]
set core_height [expr {502 * $row_height}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# macros by lane
# Each lane is a column a third of the core wide. The tables of lanes 0 and 2
# stand at the south corners and face inwards. The lane 1 table stands at the
# north, flush with its column's west side, and faces east, towards the edge
# that brings its write data. Every macro pin edge faces at least open_face um
# of logic. Macro pins are all on the left edge, read data at the bottom, so MY
# turns them east, and the macros south of their lane logic are flipped (R180,
# MX) to bring the read data up to it.
set block [ord::get_db_block]
set lane_width [expr {$core_width / 3}]
set halo 2.0
set pin_halo 4.0
set open_face 12.6

proc lane_of {inst} {
    regexp {lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    return $lane
}

proc size_of {name} {
    set master [[ord::get_db] findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# macros go on the site grid with their pins on M4 tracks, rounded inwards
proc place_at {inst x y orientation} {
    global core_x1 core_y1
    set master [$inst getMaster]
    set x [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
    if {$x + [ord::dbu_to_microns [$master getWidth]] > $core_x1} {
        set x [expr {$x - 0.054}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} break
    }
    set pin_y [ord::dbu_to_microns [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]]
    set shift [ord::microns_to_dbu [expr {fmod($pin_y - 0.012 + 1000 * 0.048, 0.048)}]]
    set box [$inst getBBox]
    set y [expr {[$box yMin] - $shift}]
    if {$y < [[[ord::get_db_block] getCoreArea] yMin]} {
        set y [expr {$y + [ord::microns_to_dbu 0.048]}]
    }
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] $y
    $inst setPlacementStatus FIRM
}

lassign [size_of fakeram7_64x256] table_width table_height
lassign [size_of fakeregfile_64x64] record_width record_height
lassign [size_of fakeregfile_32x46] alpha_width alpha_height
set lane1_x0 [expr {$core_x0 + $lane_width}]

# The forward-metric register files are 6 um wide, so only one M5 strap pair
# of the grid crosses each. Its supply comes in there and spreads along its
# M4 rails, and with the pair near one side the far side dropped 1.5% at
# sign-off. The lane 0 and lane 2 files therefore move to the nearest pair
# through their middle, away from the core edge and the pin edge.
set m5_offset 1.5
set m5_pitch 5.4
proc strap_centred {x width direction} {
    global core_x0 m5_offset m5_pitch
    set pair [expr {$core_x0 + $m5_offset + 0.096}]
    set steps [expr {($x + $width / 2 - $pair) / $m5_pitch}]
    set steps [expr {$direction > 0 ? ceil($steps) : floor($steps)}]
    expr {$pair + $steps * $m5_pitch - $width / 2}
}
set alpha0_x [strap_centred $core_x0 $alpha_width 1]

# lane 2 keeps its register files at the north edge side by side: the larger
# faces west into the lane 1 table's logic, the smaller faces the pin edge
set alpha2_x [strap_centred [expr {$core_x1 - $open_face - $alpha_width}] $alpha_width -1]
set record2_x [expr {$alpha2_x - $halo - $record_width}]

# The lane 1 register files stand wall_channel um apart. Together they are a
# wall across the south band, and the write data of the lane 0 table, among
# others, crosses it between them. The rows in the channel are kept free of
# cells below.
set wall_channel 6.0

set places {
    fakeram7_64x256,0    {$core_x0 $core_y0 R180}
    fakeram7_64x256,1    {$lane1_x0 [expr {$core_y1 - $table_height}] MY}
    fakeram7_64x256,2    {[expr {$core_x1 - $table_width}] $core_y0 MX}
    fakeregfile_64x64,0  {$core_x0 [expr {$core_y1 - $record_height}] MY}
    fakeregfile_32x46,0  {$alpha0_x [expr {$core_y1 - $record_height - $halo - $alpha_height}] MY}
    fakeregfile_64x64,1  {[expr {$lane1_x0 + $lane_width / 2}] $core_y0 MX}
    fakeregfile_32x46,1  {[expr {$lane1_x0 + $lane_width / 2}] [expr {$core_y0 + $record_height + $wall_channel}] MX}
    fakeregfile_64x64,2  {$record2_x [expr {$core_y1 - $record_height}] R0}
    fakeregfile_32x46,2  {$alpha2_x [expr {$core_y1 - $alpha_height}] MY}
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set key [[$inst getMaster] getName],[lane_of $inst]
    place_at $inst {*}[subst [dict get $places $key]]
}

# channel through the lane 1 wall
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [lane_of $inst] == 1} {
        set box [$inst getBBox]
        set channel_y0 [expr {[$box yMax] + [ord::microns_to_dbu $halo]}]
        set channel_y1 [expr {[$box yMax] + [ord::microns_to_dbu [expr {$wall_channel - $halo}]]}]
        odb::dbBlockage_create $block [$box xMin] $channel_y0 [$box xMax] $channel_y1
    }
}

# rows, taps and end caps
# Rows stop pin_halo um short of a macro's sides, twice the halo above and
# below it. Macro pins sit on every M4 track of their bands, and the strip
# without rails or cells lets their escapes spread over M2 to M5 before they
# enter the rows.
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $pin_halo -halo_width_y $halo

# read registers
# The used read pins fill every M4 track at the end of the pin edge nearest
# the lane logic. Left to the placer, their registers gathered round that
# corner and all 192 read nets turned it within a few gcells. The registers
# stand in a fence in front of the pins instead, reaching read_overhang um past
# them on the side away from the corner, so that only registered data turns.
set read_density 0.45
set read_overhang 8.0
set read_flop_area [expr {1.35 * 0.27}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set flops {}
    set read_low {}
    set read_high {}
    foreach iterm [$inst getITerms] {
        if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set loads [lsearch -all -inline -not [[$iterm getNet] getITerms] $iterm]
        if {![llength $loads]} continue
        foreach load $loads {
            lappend flops [$load getInst]
        }
        set pin [$iterm getBBox]
        lappend read_low [$pin yMin]
        lappend read_high [$pin yMax]
        set pin_x [$pin xMin]
    }
    set y0 [ord::dbu_to_microns [tcl::mathfunc::min {*}$read_low]]
    set y1 [ord::dbu_to_microns [tcl::mathfunc::max {*}$read_high]]
    set box [$inst getBBox]
    if {$y0 - [ord::dbu_to_microns [$box yMin]] < [ord::dbu_to_microns [$box yMax]] - $y1} {
        set y1 [expr {$y1 + $read_overhang}]
    } else {
        set y0 [expr {$y0 - $read_overhang}]
    }
    set width [expr {[llength $flops] * $read_flop_area / $read_density / ($y1 - $y0)}]
    if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
        set x0 [expr {[ord::dbu_to_microns [$box xMax]] + $pin_halo + 0.5}]
        set x1 [expr {$x0 + $width}]
    } else {
        set x1 [expr {[ord::dbu_to_microns [$box xMin]] - $pin_halo - 0.5}]
        set x0 [expr {$x1 - $width}]
    }
    set region [odb::dbRegion_create $block "read_registers_[lane_of $inst]"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
    set group [odb::dbGroup_create $region "read_registers_[lane_of $inst]"]
    foreach flop [lsort -unique $flops] {
        $group addInst $flop
    }
    puts [format "read registers of lane %d: %d in (%.2f %.2f) (%.2f %.2f)" [lane_of $inst] [llength [lsort -unique $flops]] $x0 $y0 $x1 $y1]
}

# power grid
source flow/engine_grid.tcl

# pins
# Every signal pin is on the east edge, which faces the strip centre. The
# south end is left closed because the lane 2 table stands against the edge
# there. Pins are three M4 tracks apart, which spreads the 447 of them over
# most of the open edge.
set table_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [lane_of $inst] == 2} {
        set table_top [ord::dbu_to_microns [[$inst getBBox] yMax]]
    }
}
set pin_low [expr {$table_top + $halo}]
set pin_high [expr {$core_y1}]
set_io_pin_constraint -pin_names [get_ports *] -region right:$pin_low-$pin_high
place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks \
    -exclude left:* -exclude top:* -exclude bottom:* -exclude right:0-$pin_low

write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
report_design_area
