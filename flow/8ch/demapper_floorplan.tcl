source flow/libraries.tcl
set out $::env(FLOW_OUT)

read_lef $::env(ENGINE_VIEWS)/engine.lef
source flow/demapper_views.tcl
read_verilog $::env(FLOW_NETLIST)
link_design demapper
read_sdc constraints/demapper_1g.sdc
source $platform/setRC.tcl
set_thread_count $::env(FLOW_THREADS)

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27
set margin 1.08
set halo 2.0

proc size_of {name} {
    set master [[ord::get_db] findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc sites {length} {
    expr {round($length / 0.054) * 0.054}
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# strip
# The strip keeps the released top's height of 2611 sites, which holds an
# engine and the rings above and below it. Its length is the west strip, two
# engines and the centre region of the released top. Rows start 1.08 um above
# the south edge, so that they stay on the 0.27 um pattern of the M2 tracks.
lassign [size_of engine] engine_width engine_height
lassign [size_of fakeram_256x128] memory_width memory_height
set west_strip [sites 8.64]
set memory_channel [sites 16.2]
set centre [expr {6 * $memory_width + 4 * $memory_channel}]
set core_width [sites [expr {$west_strip + 2 * $engine_width + $centre}]]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {2611 * $site_width}]
set core_rows [expr {int(floor(($die_height - 2 * $margin) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
if {$engine_height + 2.0 > $die_height} {
    error "an engine of $engine_height um does not fit a strip of $die_height um"
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
puts [format "strip: %.3f x %.2f um (%.0f um2), core %.3f x %.2f um, centre %.2f um, engines %.2f x %.2f um" \
    $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height $centre $engine_width $engine_height]

# engines
# Engine pins sit on the M4 track grid of their own frame, so each engine is
# placed at a multiple of the M4 pitch in y and of the site in x. u_engine_1
# is mirrored about its vertical axis so that its pins, like those of
# u_engine_0, face the centre.
set engine_y [expr {floor(($die_height - $engine_height) / 2 / 0.048) * 0.048}]
set engine_x [list [expr {$core_x0 + $west_strip}] [expr {$core_x1 - $engine_width}]]
set engine_orientation {R0 MY}
foreach index {0 1} {
    place_macro -macro_name u_engine_$index -location [list [lindex $engine_x $index] $engine_y] \
        -orientation [lindex $engine_orientation $index] -exact
    [$block findInst u_engine_$index] setPlacementStatus FIRM
}
set centre_x0 [expr {[lindex $engine_x 0] + $engine_width}]
set centre_x1 [lindex $engine_x 1]

# memories
# Three back-to-back pairs stand north to south in the centre region. All pins
# of a memory are on one long edge, so the west memory of each pair keeps them
# on its west side and the east one is mirrored to face east. The middle pair
# holds the codeword buffers, the outer pairs the table sets that are read
# together (0 with 1, 2 with 3). The ingress buffer is also flipped north to
# south to bring its read data up to the ingress band.
# The egress of six lanes needs about half the south band of the released top,
# so the memories stand 16.2 um lower. Every engine pin lies between 51 and
# 115 um, where the memories leave M6 as the only layer that runs east to west
# across them, and the lower memories open the band above them to the engines'
# upper pins. With the released band, global routing ended six edges over.
set south_band 15.66
proc place_memory {inst x y orientation} {
    set x [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} break
    }
    set pin_box [$iterm getBBox]
    set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set shift [ord::microns_to_dbu [expr {fmod($pin_y - 0.012 + 1000 * 0.048, 0.048)}]]
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {[$box yMin] - $shift}]
    $inst setPlacementStatus FIRM
}

set memory_y [expr {$core_y0 + $south_band}]
set memory_places {
    u_table_store.g_macro*0*  {0 R0}
    u_table_store.g_macro*1*  {1 MY}
    u_ingress.*               {2 MX}
    u_egress.*                {3 MY}
    u_table_store.g_macro*2*  {4 R0}
    u_table_store.g_macro*3*  {5 MY}
}
foreach inst [instances_of fakeram_256x128] {
    set name [string map {\\ {}} [$inst getName]]
    foreach {pattern place} $memory_places {
        if {[string match $pattern $name]} break
    }
    lassign $place slot orientation
    set pair [expr {$slot / 2}]
    set x [sites [expr {$centre_x0 + $memory_channel + $pair * (2 * $memory_width + $memory_channel)}]]
    # the east memory of a pair stands one site clear of the west one, whose
    # M4 edge shapes would otherwise sit closer than the spacing rule allows
    if {$slot % 2} {
        set x [expr {$x + $memory_width + $site_width}]
    }
    place_memory $inst $x $memory_y $orientation
}

# rows
# Rows are kept in the west strip and in the centre region, clear of the
# engines. Rows over the engines and in the thin margins north and south of
# them are removed.
set row_ranges [list \
    [list $core_x0 [expr {[lindex $engine_x 0] - $halo}]] \
    [list [expr {$centre_x0 + $halo}] [expr {$centre_x1 - $halo}]]]
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
    set row_name [$row getName]
    set orientation [$row getOrient]
    set y [[$row getBBox] yMin]
    odb::dbRow_destroy $row
    set segment 0
    foreach range $row_ranges {
        lassign $range x0 x1
        set x0 [ord::microns_to_dbu [expr {ceil($x0 / $site_width - 1e-6) * $site_width}]]
        set count [expr {int(floor(([ord::microns_to_dbu $x1] - $x0) / [$site getWidth]))}]
        odb::dbRow_create $block ${row_name}_$segment $site $x0 $y $orientation HORIZONTAL $count [$site getWidth]
        incr segment
    }
}

# taps and end caps
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 1.08 -halo_width_y $halo

# power grid
source flow/demapper_grid.tcl

# pins
# Ingress pins take the middle third of the north edge and egress pins the
# middle third of the south edge. Both thirds lie inside the centre region.
# Control, clocks, resets and scan enter on the west edge.
set pin_x0 [expr {$die_width / 3}]
set pin_x1 [expr {2 * $die_width / 3}]
if {$pin_x0 < $centre_x0 || $pin_x1 > $centre_x1} {
    error "the middle third of the strip reaches past the centre region"
}
set_io_pin_constraint -pin_names [get_ports s_axis_*] -region top:$pin_x0-$pin_x1
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region bottom:$pin_x0-$pin_x1
set_io_pin_constraint -pin_names [get_ports {ctrl_clk rst_n ctrl_rst_n scan_* s_axil_*}] -region left:*

# clk enters at the height of the clock trunk, which runs on M6 in the north
# band from the west edge to the root at the strip centre.
set clock_trunk_y [expr {0.012 + round(($core_y1 - 10.8) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M4 -location [list 0.042 $clock_trunk_y] -pin_size {0.084 0.024}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
report_design_area
