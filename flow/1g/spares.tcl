# Spare cells go in after global placement, so that legalization, scan
# stitching, the clock tree and the router see them from the start. Each group
# of spares is named spare_<group>_<index> and ties its inputs low through tie
# cells of its own, spare_<group>_tie<index>, which drive the nets
# spare_<group>_tie<index>_net. Groups are set down on free sites, legalized
# with the logic, and then made firm, so that later stages never move them.

set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_fanout 16

proc spare_row_boxes {block} {
    set boxes {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth] [$row getOrigin]]
    }
    return $boxes
}

# boxes that no spare may overlap: fixed cells, macros with a halo, and
# placement blockages
proc spare_keepouts {block halo} {
    set boxes {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER FIXED}} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# the row whose sites hold y, or an empty list
proc spare_row_at {rows x y} {
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        if {$y >= $ry0 && $y < $ry1 && $x >= $rx0 && $x < $rx1} {
            return $row
        }
    }
    return {}
}

# Sets the instances down in rows from the lower left corner of a box that
# is width dbu wide, spacing dbu apart, on free sites in the row's
# orientation. The box grows upward until every instance has a site.
proc spare_set_down {block insts x0 y0 width spacing} {
    global spare_rows spare_keepouts
    set x $x0
    set y $y0
    set row_height [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
    foreach inst $insts {
        set cell_width [[$inst getMaster] getWidth]
        set placed 0
        for {set attempt 0} {$attempt < 4000 && !$placed} {incr attempt} {
            if {$x + $cell_width > $x0 + $width} {
                set x $x0
                set y [expr {$y + $row_height}]
            }
            set row [spare_row_at $spare_rows $x $y]
            if {$row eq {}} {
                set x [expr {$x + $spacing}]
                continue
            }
            lassign $row rx0 ry0 rx1 ry1 orient site_width origin
            set site_x [expr {$rx0 + (($x - $rx0 + $site_width - 1) / $site_width) * $site_width}]
            set x1 [expr {$site_x + $cell_width}]
            if {$x1 > $rx1 || [spare_overlaps $site_x $ry0 $x1 $ry1 $spare_keepouts]} {
                set x [expr {$site_x + $site_width}]
                continue
            }
            $inst setOrient $orient
            $inst setLocation $site_x $ry0
            $inst setPlacementStatus PLACED
            lappend spare_keepouts [list $site_x $ry0 $x1 $ry1]
            set x [expr {$x1 + $spacing}]
            set placed 1
        }
        if {!$placed} {
            error "spares: no free site for [$inst getName] near [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]"
        }
    }
}

# Creates one group of spares, ties their inputs, and sets the group down.
# Scan flops get the clock and scan enable nets and are stitched later.
proc spare_group {block group masters x0 y0 width spacing clock_net scan_enable_net} {
    global spare_tie_master spare_tie_fanout
    set db [ord::get_db]
    set insts {}
    set inputs {}
    set index 0
    foreach master_name $masters {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master spare_${group}_[incr index]]
        lappend insts $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set pin [[$iterm getMTerm] getName]
            if {[$master isSequential]} {
                switch $pin {
                    CLK { $iterm connect $clock_net; continue }
                    SE { $iterm connect $scan_enable_net; continue }
                    SI { continue }
                }
            }
            lappend inputs $iterm
        }
    }

    # ties
    set tie_master [$db findMaster $spare_tie_master]
    set tie_pin [lindex [lmap mterm [$tie_master getMTerms] { expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]} }] 0]
    set ties {}
    set tie_count [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set tie 1} {$tie <= $tie_count} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master spare_${group}_tie$tie]
        set net [odb::dbNet_create $block spare_${group}_tie${tie}_net]
        [$inst findITerm $tie_pin] connect $net
        lappend ties $inst
        set share [lrange $inputs [expr {($tie - 1) * $spare_tie_fanout}] [expr {$tie * $spare_tie_fanout - 1}]]
        foreach iterm $share {
            $iterm connect $net
        }
    }

    # ties among the spares they serve
    set ordered {}
    set per_tie [expr {max(1, [llength $insts] / max(1, [llength $ties]))}]
    set tie_index 0
    for {set index 0} {$index < [llength $insts]} {incr index} {
        if {$index % $per_tie == 0 && $tie_index < [llength $ties]} {
            lappend ordered [lindex $ties $tie_index]
            incr tie_index
        }
        lappend ordered [lindex $insts $index]
    }
    lappend ordered {*}[lrange $ties $tie_index end]
    spare_set_down $block $ordered $x0 $y0 $width $spacing
    return [concat $insts $ties]
}

proc spare_area_of {masters} {
    set db [ord::get_db]
    set area 0
    foreach name $masters {
        set master [$db findMaster $name]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
    return $area
}

proc spare_area {insts} {
    set area 0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
    return $area
}

# centre of the instances whose names, without escapes, start with a prefix
proc spare_center {block prefix} {
    set count 0
    set sum_x 0
    set sum_y 0
    set length [string length $prefix]
    foreach inst [$block getInsts] {
        if {[string range [string map {\\ ""} [$inst getName]] 0 $length-1] ne $prefix} continue
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} {
        error "spares: no instance starts with $prefix"
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
}

# masters and counts of the lane clusters
proc spare_mix {path} {
    set mix {}
    set table [open $path]
    while {[gets $table line] >= 0} {
        if {[string match "#*" $line] || [string match "type*" $line] || [string trim $line] eq ""} continue
        lassign [split $line \t] type cone cluster
        lappend mix $type $cluster
    }
    close $table
    return $mix
}

proc spare_hold_places {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            incr count
        }
    }
    return $count
}
