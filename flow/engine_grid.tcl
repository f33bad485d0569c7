add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M3 strap offset
# The read nets turn the corners of the tables on M3, so no M3 pair may stand
# within table_clearance um in front of a table's pin edge. The offset is the
# middle of the widest run of positions that keep every pair clear.
set m3_pitch 10.8
set m3_pair [expr {0.09 + 0.36 + 0.09}]
set table_clearance 8.0
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set zones {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set box [$inst getBBox]
    set pin [[$inst findITerm clk] getBBox]
    if {abs([$pin xMax] - [$box xMax]) < abs([$pin xMin] - [$box xMin])} {
        set edge [ord::dbu_to_microns [$box xMax]]
        lappend zones [list $edge [expr {$edge + $table_clearance}]]
    } else {
        set edge [ord::dbu_to_microns [$box xMin]]
        lappend zones [list [expr {$edge - $table_clearance}] $edge]
    }
}
set runs {}
set run {}
for {set step 0} {$step < round($m3_pitch / 0.009)} {incr step} {
    set left [expr {$step * 0.009}]
    set clear 1
    foreach zone $zones {
        lassign $zone low high
        set shift [expr {floor(($low - $left) / $m3_pitch) * $m3_pitch}]
        foreach k {0 1} {
            set pair_left [expr {$left + $shift + $k * $m3_pitch}]
            if {$pair_left < $high && $pair_left + $m3_pair > $low} {
                set clear 0
            }
        }
    }
    if {$clear} {
        lappend run $left
    } elseif {[llength $run]} {
        lappend runs $run
        set run {}
    }
}
if {[llength $run]} {
    lappend runs $run
}
if {![llength $runs]} {
    error "no M3 strap offset clears every table"
}
set widest [lindex [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $runs] 0]
set pair_left [lindex $widest [expr {[llength $widest] / 2}]]
set m3_offset [expr {fmod($pair_left + 0.045 - $core_left + 10 * $m3_pitch, $m3_pitch)}]
puts [format "M3 straps at offset %.3f um, pair clear of the tables over %.3f um" $m3_offset [expr {[llength $widest] * 0.009}]]

# standard cell grid
# Rails follow the rows on M1, doubled on M2 as the cell library expects. M3
# straps shorten the rails between the M5 straps, which carry the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.36 -pitch $m3_pitch -offset $m3_offset
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}

# macro grid
# The macros bring their supply on M4 rails, which the M5 straps cross.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen


# open M4 at the read registers
# Each M5 strap reaches the rails through a stack of vias whose M4 pad takes a
# track in every row, so a strap column leaves about half the horizontal tracks
# of a gcell. The read nets of a table run out to their fence on every M4 track
# of its read band. From the table's pin edge to the far side of the fence,
# over the fence's height, each strap keeps the stacks of every other rail of
# its net, alternating from strap to strap, so that every rail is still fed
# every 10.8 um. Without any stacks there, those rails dropped 2% at sign-off.
set strap_pitch [ord::microns_to_dbu $m5_pitch]
set rail_pitch [ord::microns_to_dbu 0.54]
set block [ord::get_db_block]
set escapes {}
foreach region [$block getRegions] {
    if {![regexp {^read_registers_(\d+)$} [$region getName] -> lane]} continue
    set fence [lindex [$region getBoundaries] 0]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [lane_of $inst] == $lane} {
            set box [$inst getBBox]
        }
    }
    if {[$fence xMin] > [$box xMax]} {
        lappend escapes [list [$box xMax] [$fence yMin] [$fence xMax] [$fence yMax]]
    } else {
        lappend escapes [list [$fence xMin] [$fence yMin] [$box xMin] [$fence yMax]]
    }
}
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set stacks {}
        foreach shape [$swire getWires] {
            if {![$shape isVia] || [$shape getBlockVia] eq "NULL" || ![string match VIA34* [[$shape getBlockVia] getName]]} continue
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {(round(double($x) / $strap_pitch) + round(double($y) / $rail_pitch)) % 2 == 0} continue
            foreach escape $escapes {
                lassign $escape x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    dict set stacks "$x $y" 1
                }
            }
        }
        foreach shape [$swire getWires] {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {![dict exists $stacks "$x $y"]} continue
            if {![$shape isVia] && [[$shape getTechLayer] getName] ne "M3"} continue
            odb::dbSBox_destroy $shape
            incr removed
        }
    }
}
puts "via stack shapes taken out at the read registers: $removed"

# every macro and row reaches both supplies
check_power_grid -net VDD
check_power_grid -net VSS
