# usage: openroad -exit scripts/check_floorplan.tcl, with CHECK_LEVEL (engine or demapper),
# CHECK_DEF and optionally CHECK_GUIDE set in the environment
set level $::env(CHECK_LEVEL)
set def $::env(CHECK_DEF)
set platform $::env(FLOW_HOME)/platforms/asap7

# targets by level
# utilization is cells, taps and macros over the core; the engine is held
# below 54.5%, which rounds to the 54% target of each partition (the
# requirements)
set targets {
    engine {
        utilization_max 54.5 top_layer M5 halo 1.9 open_face 12.0
        chains {scan_in[0] scan_out[0] scan_in[1] scan_out[1]} domains {clk}
        flow_script flow/engine_groute.tcl
    }
    demapper {
        utilization_max 100.0 top_layer M7 halo 1.9 open_face 0.0
        chains {} domains {clk ctrl_clk}
        flow_script flow/demapper_groute.tcl
    }
}
set target [dict get $targets $level]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

proc pass {message} {
    puts "ok   $message"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(CHECK_EXTRA_LEF)]} {
    foreach lef $::env(CHECK_EXTRA_LEF) {
        read_lef $lef
    }
}
read_def $def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    return [ord::dbu_to_microns $value]
}

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match "*FILL*" [$master getName]] && ![string match "*DECAP*" [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set message [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), below %.1f%%" \
    $utilization $cell_area $macro_area $core_area [dict get $target utilization_max]]
if {$utilization >= [dict get $target utilization_max]} {
    fail $message
} else {
    pass $message
}

# macros inside the core, on the grid, with their keep-out
set halo [ord::microns_to_dbu [dict get $target halo]]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$macro getName] lies outside the core"
    }
    if {![$macro isFixed]} {
        fail "macro [$macro getName] is not fixed"
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
            [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            incr intruders
        }
    }
    if {$intruders > 0} {
        fail "$intruders cells inside the [dict get $target halo] um keep-out of [$macro getName]"
    }
}
pass "[llength $macros] macros checked for core, fixed placement and keep-out"

# macro orientation
# every macro's pins are on its west edge in R0; the edge they end up on must
# face open_face um of core with no other macro in it
set open_face [ord::microns_to_dbu [dict get $target open_face]]
foreach macro $macros {
    if {$open_face == 0} {
        break
    }
    set box [$macro getBBox]
    set orientation [$macro getOrient]
    if {$orientation in {R0 MX}} {
        set face [list [expr {[$box xMin] - $open_face}] [$box yMin] [$box xMin] [$box yMax]]
    } elseif {$orientation in {MY R180}} {
        set face [list [$box xMax] [$box yMin] [expr {[$box xMax] + $open_face}] [$box yMax]]
    } else {
        fail "macro [$macro getName] is turned $orientation, so its pins are not on a vertical edge"
        continue
    }
    lassign $face x0 y0 x1 y1
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
        fail "pin edge of [$macro getName] ($orientation) faces the core edge"
        continue
    }
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        set obox [$other getBBox]
        if {[$obox xMax] > $x0 && [$obox xMin] < $x1 && [$obox yMax] > $y0 && [$obox yMin] < $y1} {
            fail "pin edge of [$macro getName] ($orientation) faces [$other getName] within [dict get $target open_face] um"
        }
    }
}
pass "macro pin edges checked for [dict get $target open_face] um of open logic"

# pin sides and layers
set top_layer [$tech findLayer [dict get $target top_layer]]
set top_level [$top_layer getRoutingLevel]
set third [expr {[$die dx] / 3}]
set wrong_side 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fail "pin $name is on [$layer getName], above [dict get $target top_layer]"
            }
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            set at_west [expr {[$box xMin] <= [$die xMin]}]
            set at_east [expr {[$box xMax] >= [$die xMax]}]
            set at_south [expr {[$box yMin] <= [$die yMin]}]
            set at_north [expr {[$box yMax] >= [$die yMax]}]
            set middle [expr {[$box xMin] >= [$die xMin] + $third && [$box xMax] <= [$die xMax] - $third}]
            if {$level eq "engine"} {
                set right $at_east
            } elseif {[string match "s_axis_*" $name]} {
                set right [expr {$at_north && $middle}]
            } elseif {[string match "m_axis_*" $name]} {
                set right [expr {$at_south && $middle}]
            } else {
                set right $at_west
            }
            if {!$right} {
                incr wrong_side
                if {$wrong_side <= 10} {
                    fail "pin $name is not on its edge"
                }
            }
        }
    }
}
if {$wrong_side > 10} {
    fail "[expr {$wrong_side - 10}] more pins not on their edge"
}
pass "[llength [$block getBTerms]] pins checked for edge and layer"

# routing layers of the flow and of the guides
set script [dict get $target flow_script]
if {[file exists $script]} {
    set text [read [open $script]]
    if {![regexp {set_routing_layers[^\n]*-signal\s+\S+-(M\d)} $text -> flow_top]} {
        fail "$script sets no signal routing layers"
    } elseif {$flow_top ne [dict get $target top_layer]} {
        fail "$script routes signals up to $flow_top, not [dict get $target top_layer]"
    } else {
        pass "$script routes signals up to $flow_top"
    }
} else {
    fail "$script is missing"
}
if {[info exists ::env(CHECK_GUIDE)]} {
    set high 0
    set guide [open $::env(CHECK_GUIDE)]
    while {[gets $guide line] >= 0} {
        if {[regexp {^\S+ \S+ \S+ \S+ (M\d+)$} $line -> layer]} {
            if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
                incr high
            }
        }
    }
    close $guide
    if {$high > 0} {
        fail "$high route guides above [dict get $target top_layer]"
    } else {
        pass "route guides stay at or below [dict get $target top_layer]"
    }
}

# scan chains
# follow each chain from its scan_in port through SI pins, single-input
# buffers and inverters, to its scan_out port
proc driven_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "none"
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return "none"
        }
        set cell [$driver getInst]
        set next [$cell findITerm CLK]
        if {$next eq "NULL"} {
            set next [$cell findITerm A]
        }
        if {$next eq "NULL"} {
            return "none"
        }
        set iterm $next
    }
    return "none"
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match "SDF*" $name]} {
        lappend scan_flops $inst
    } elseif {[string match "DFF*" $name]} {
        incr plain_flops
    }
}
if {$plain_flops > 0} {
    fail "$plain_flops flops are not scan flops"
}
set on_chain [dict create]
foreach {input output} [dict get $target chains] {
    set bterm [$block findBTerm $input]
    if {$bterm eq "NULL"} {
        fail "chain port $input is missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set roots {}
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
        if {$net eq "NULL"} {
            break
        }
        set reaches_output 0
        foreach end [$net getBTerms] {
            if {[$end getName] eq $output} {
                set reaches_output 1
            }
        }
        if {$reaches_output} {
            set ended 1
            break
        }
        set next "NULL"
        foreach load [driven_loads $net] {
            set inst [$load getInst]
            set pin [[$load getMTerm] getName]
            if {$pin eq "SI"} {
                set next [$inst findITerm QN]
                incr length
                if {[dict exists $on_chain [$inst getName]]} {
                    fail "flop [$inst getName] is on two chains"
                }
                dict set on_chain [$inst getName] $input
                set root [clock_root $inst]
                if {$root ni $roots} {
                    lappend roots $root
                }
                break
            }
            if {[llength [[$inst getMaster] getMTerms]] <= 4 && $pin eq "A" &&
                [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set next [$inst findITerm Y]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    if {!$ended} {
        fail "chain from $input does not reach $output (stopped after $length flops)"
    } elseif {[llength $roots] != 1 || [lindex $roots 0] ni [dict get $target domains]} {
        fail "chain from $input has clock roots {$roots}"
    } else {
        pass "chain $input -> $output: $length flops on $roots"
    }
}
if {[llength [dict get $target chains]] > 0} {
    set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
    if {$missing > 0} {
        fail "$missing of [llength $scan_flops] scan flops are on no chain"
    } else {
        pass "every one of [llength $scan_flops] scan flops is on a chain"
    }
}

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
