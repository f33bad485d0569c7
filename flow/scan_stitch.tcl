# Chains the scan flops of each clock by location. Flops are split by height
# into as many equal chains as the clock has, and each chain runs in columns of
# scan_band um as a serpentine that starts and ends at the pin edge. SI takes
# the previous QN, so every stage inverts the shifted value: a bit reaches
# scan_out inverted once for each flop of its chain behind it.
#
# scan_domains: list of {clock_net chain_indexes}
# scan_pin_edge: east or west
# writes $out/scan_chains.tsv: chain, position, flop

proc flop_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops whose clock pin traces back to the net, through clock gates and buffers
proc flops_of_clock {root} {
    set found {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found $inst
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

proc output_net {block inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $net
    }
    return $net
}

proc stitch_chain {block chain flops report} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $in_net
    }
    set previous $in_net
    set position 0
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
        puts $report "$chain\t$position\t[$inst getName]"
        incr position
    }

    # the port was tied off in the RTL; it now takes the chain end
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        remove_tie_off $old_net
    }
    $scan_out connect $previous
}

# Synthesis drives a tied output through a buffer. Once the port has left the
# net, the buffer and tie cells that fed only it go too, with their nets. A net
# left with the port's name would be read as the port's in the DEF, as a
# second driver.
proc remove_tie_off {net} {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            return
        }
        set driver [$iterm getInst]
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set inputs {}
    if {$driver ne "NULL"} {
        if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
            return
        }
        foreach iterm [$driver getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_tie_off $input
    }
}

# columns of one sub-band in a serpentine, in the order the columns are given
proc snake_columns {flops width columns} {
    set ordered {}
    set upward 1
    foreach column $columns {
        set members {}
        foreach inst $flops {
            lassign [flop_center $inst] x y
            if {int($x / $width) == $column} {
                lappend members [list $y $inst]
            }
        }
        if {![llength $members]} continue
        set members [lsort -integer -index 0 $members]
        if {!$upward} {
            set members [lreverse $members]
        }
        lappend ordered {*}[lmap member $members { lindex $member 1 }]
        set upward [expr {!$upward}]
    }
    return $ordered
}

# The lower half of the chain runs away from the pin edge and the upper half
# comes back, each in columns, so hops over a macro run on M5 above it.
proc order_by_location {flops width edge} {
    set by_height [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [flop_center $inst] 1] }]]
    set half [expr {[llength $by_height] / 2}]
    set lower [lmap pair [lrange $by_height 0 [expr {$half - 1}]] { lindex $pair 0 }]
    set upper [lmap pair [lrange $by_height $half end] { lindex $pair 0 }]
    set columns [lsort -integer -unique [lmap inst $flops { expr {int([lindex [flop_center $inst] 0] / $width)} }]]
    if {$edge eq "east"} {
        set columns [lreverse $columns]
    }
    concat [snake_columns $lower $width $columns] [snake_columns $upper $width [lreverse $columns]]
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $out/scan_chains.tsv w]
puts $report "chain\tposition\tflop"
foreach domain $scan_domains {
    lassign $domain clock_net chains
    set flops [flops_of_clock [$block findNet $clock_net]]

    # a chain never ends on the first stage of a synchronizer
    set first_stages [lmap inst $flops { expr {[string match *first_q* [$inst getName]] ? $inst : [continue]} }]

    set by_height [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [flop_center $inst] 1] }]]
    set count [llength $chains]
    set size [expr {([llength $by_height] + $count - 1) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set members [lmap pair [lrange $by_height [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] { lindex $pair 0 }]
        set ordered [order_by_location $members [expr {$scan_band * $dbu}] $scan_pin_edge]
        if {[lindex $ordered end] in $first_stages} {
            set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
        }
        stitch_chain $block [lindex $chains $index] $ordered $report
        puts "scan chain [lindex $chains $index]: [llength $ordered] flops on $clock_net"
    }
}
close $report
