source flow/libraries.tcl
set out $::env(FLOW_OUT)

read_db $::env(ECO_BASE)/final/engine.odb
set ::clock_tree_built 1
read_sdc constraints/engine_1g.sdc
source $platform/setRC.tcl
set_thread_count $::env(FLOW_THREADS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICGx*DC_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
unset_dont_use {HB*xp67_ASAP7_75t_L}
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 600 [get_ports scan_en]
set_max_fanout 24 [get_ports scan_en]
set_routing_layers -signal M2-M5 -clock M2-M5

set db [ord::get_db]
set block [ord::get_db_block]

# base placement
set base_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# patched netlist
# The synthesized netlist is read as text: each cell with its master and
# pin connections, and each net with the cell pin that drives it.
set netlist_cells [dict create]
set netlist_drivers [dict create]
set netlist [open $::env(FLOW_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> master name]} {
        set cell $name
        set pins [dict create]
        set master_object [$db findMaster $master]
        if {$master_object eq "NULL"} {
            error "eco: master $master of $name is not in the libraries"
        }
    } elseif {[regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin connection]} {
        set nets [regexp -all -inline {\\\S+|[^\s,{}]+} $connection]
        if {[string index [string trim $connection] 0] eq "\{"} {
            set bit [llength $nets]
            set bits {}
            foreach net $nets {
                lappend bits "$pin\[[incr bit -1]\]" $net
            }
        } else {
            set bits [list $pin [lindex $nets 0]]
        }
        foreach {bit net} $bits {
            set net [string trimleft $net \\]
            if {[regexp {^\d+'} $net]} {
                error "eco: $cell/$bit is tied to a constant ($net), which the cone copy does not handle"
            }
            dict set pins $bit $net
            if {[[$master_object findMTerm $bit] getIoType] eq "OUTPUT"} {
                dict set netlist_drivers $net [list $cell $bit]
            }
        }
    } elseif {[regexp {^\s+\);$} $line] && [info exists cell]} {
        dict set netlist_cells $cell [list $master_object $pins]
        unset cell
    }
}
close $netlist
puts "eco: [dict size $netlist_cells] cells in the patched netlist"

# changed registers
# Only the combiner's high-bit output registers take new logic. Their names
# are the same in both netlists.
set eco_registers {}
dict for {name record} $netlist_cells {
    if {[string match {*.u_combiner.llr_high\[*} $name]} {
        lappend eco_registers $name
    }
}
if {[llength $eco_registers] == 0} {
    error "eco: no changed register found in the patched netlist"
}
puts "eco: [llength $eco_registers] changed registers"

# new cones
# Each cone is traced back from the register's D pin to register, macro and
# port outputs, which are then found in the database by name.
set cone_cells {}
set boundary [dict create]
set pending {}
foreach name $eco_registers {
    lappend pending [dict get [lindex [dict get $netlist_cells $name] 1] D]
}
set seen [dict create]
set copied [dict create]
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {![dict exists $netlist_drivers $net]} {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} {
            error "eco: net $net has no driver in the patched netlist and is no port"
        }
        dict set boundary $net [$bterm getNet]
        continue
    }
    lassign [dict get $netlist_drivers $net] driver driver_pin
    lassign [dict get $netlist_cells $driver] master pins
    if {[$master isSequential] || [$master isBlock]} {
        set inst [$block findInst $driver]
        if {$inst eq "NULL"} {
            error "eco: $driver is new in the patched netlist; a new register needs a clock leaf and a scan place"
        }
        set db_net [[$inst findITerm $driver_pin] getNet]
        if {$db_net eq "NULL"} {
            error "eco: $driver/$driver_pin is open in the database"
        }
        dict set boundary $net $db_net
        continue
    }
    if {[dict exists $copied $driver]} continue
    dict set copied $driver 1
    lappend cone_cells $driver
    dict for {pin pin_net} $pins {
        if {[[$master findMTerm $pin] getIoType] eq "INPUT"} {
            lappend pending $pin_net
        }
    }
}
puts "eco: [llength $cone_cells] cells in the new cones, [dict size $boundary] boundary nets"

# old cones
# The database cones of the same registers are collected before they are cut
# off, so that the sweep below looks at nothing else.
set old_cells [dict create]
set pending {}
foreach name $eco_registers {
    lappend pending [[[$block findInst $name] findITerm D] getNet]
}
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [dict exists $old_cells [$inst getName]]} continue
        dict set old_cells [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [$input getNet]
            }
        }
    }
}

# copy
set touched_nets [dict create]
set new_insts {}
set new_nets [dict create]
set index 0
foreach cell $cone_cells {
    lassign [dict get $netlist_cells $cell] master pins
    set inst [odb::dbInst_create $block $master eco_cell_[incr index]]
    lappend new_insts $inst
    dict for {pin net} $pins {
        if {[dict exists $boundary $net]} {
            set db_net [dict get $boundary $net]
        } elseif {[dict exists $new_nets $net]} {
            set db_net [dict get $new_nets $net]
        } else {
            set db_net [odb::dbNet_create $block eco_net_[dict size $new_nets]]
            dict set new_nets $net $db_net
        }
        [$inst findITerm $pin] connect $db_net
        dict set touched_nets [$db_net getName] $db_net
    }
}
foreach name $eco_registers {
    set net [dict get [lindex [dict get $netlist_cells $name] 1] D]
    set db_net [expr {[dict exists $new_nets $net] ? [dict get $new_nets $net] : [dict get $boundary $net]}]
    set iterm [[$block findInst $name] findITerm D]
    dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    $iterm connect $db_net
    dict set touched_nets [$db_net getName] $db_net
}

# sweep
# Old cone cells that drive nothing any more go, in rounds, since each
# removal can leave its own drivers unloaded.
set removed 0
set swept 1
while {$swept} {
    set swept 0
    dict for {name inst} $old_cells {
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                set loaded 1
            }
        }
        if {$loaded} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched_nets [$net getName] $net
        }
        odb::dbInst_destroy $inst
        dict unset old_cells $name
        incr removed
        set swept 1
    }
}
dict for {name net} $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
    }
}
puts "eco: [llength $new_insts] cells copied, $removed swept"

# placement of the new cells
# Each new cell goes to the mean of the pins that it connects to. Cells whose
# neighbours are all new wait for a round in which some of them have a place,
# and a few more rounds then spread chains of new cells between their ends.
set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
set located [dict create]
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name eq [$inst getName]} continue
                if {[dict exists $new_names $other_name] && ![dict exists $located $other_name]} continue
                lassign [[$other getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            dict set located [$inst getName] 1
        }
    }
}
if {[dict size $located] != [llength $new_insts]} {
    error "eco: [expr {[llength $new_insts] - [dict size $located]}] new cells have no placed neighbour"
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $new_insts {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# wires
# Every net whose pins changed loses its wires and is routed again.
set rerouted 0
dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [dict size $touched_nets] nets touched, $rerouted wires taken off"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1

# repair on extracted wires
set rules $platform/rcx_patterns.rules
set setup_margin 5
set hold_margin 5
set bottom_layer M2
set top_layer M5
source $::env(FLOW_HOOKS)/routed_repair.tcl

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
source $::env(FLOW_HOOKS)/route_check.tcl
check_antennas

# what changed
set added 0
set moved 0
set final_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    dict set final_cells $name 1
    if {![dict exists $base_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $base_cells $name] master x y orient
    if {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
    }
}
set removed 0
dict for {name record} $base_cells {
    if {![dict exists $final_cells $name]} {
        incr removed
    }
}
puts "eco: cells added $added, removed $removed, moved $moved"

file mkdir $out/final
write_db $out/final/engine.odb
write_def $out/final/engine.def
write_verilog $out/final/engine.v

# timing on extracted wires
set_case_analysis 0 [get_ports scan_en]
extract_parasitics -ext_model_file $rules
write_spef $out/final/engine.spef
report_design_area
report_tns
report_tns -min
foreach role $corner_roles {
    puts "corner $role"
    report_checks -path_delay max -corner $role -format end -group_path_count 1
    report_checks -path_delay min -corner $role -format end -group_path_count 1
}
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/eco_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 > $out/eco_final_hold.rpt
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells eco_cell_*]] -group_path_count 5 -digits 1 > $out/eco_setup.rpt
report_checks -path_delay min -corner fast -through [get_pins -of_objects [get_cells eco_cell_*]] -group_path_count 5 -digits 1 > $out/eco_hold.rpt
