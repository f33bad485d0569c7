source flow/libraries.tcl
set out $::env(FLOW_OUT)

# A session of its own, started from the patched DEF, routes the changed nets
# alone. The router moves neighbouring wires and clock trunks whatever their
# wire type, so every other net is made special, with its wiring as special
# shapes, and is held.
read_def $out/eco_cut.def
set block [ord::get_db_block]
set_thread_count $::env(FLOW_THREADS)

# branches
# A net of the base that gains cone pins is routed again whole where its
# wiring lies on the free layers. Otherwise it keeps its wiring, and the pins
# join it by a branch from its pin nearest the cluster, routed as a net of its
# own here and added to the base net's wiring afterwards.
set route_nets [dict create]
set branches [dict create]
set rerouted [open $::env(ECO_REROUTED)]
foreach net_name [split [read $rerouted]] {
    if {$net_name ne ""} {
        dict set route_nets $net_name 1
    }
}
close $rerouted
set plan [open $::env(ECO_PLAN)]
set joins {}
while {[gets $plan line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        connect {
            lassign $fields kind inst_name pin net_name origin
            if {$origin eq "new"} {
                dict set route_nets $net_name 1
            } elseif {![dict exists $route_nets $net_name]} {
                lappend joins [list $net_name $inst_name $pin]
            }
        }
        tap {
            lassign $fields kind net_name inst_name pin
            if {[dict exists $route_nets $net_name]} continue
            set branch_name eco_tap_[string trim [regsub -all {[^A-Za-z0-9]+} $net_name _] _]
            set branch [odb::dbNet_create $block $branch_name]
            dict set branches $net_name $branch
            dict set route_nets $branch_name 1
            set iterm [[$block findInst $inst_name] findITerm $pin]
            $iterm disconnect
            $iterm connect $branch
        }
    }
}
close $plan
foreach join $joins {
    lassign $join net_name inst_name pin
    if {![dict exists $branches $net_name]} {
        error "eco: $net_name gains $inst_name/$pin but has no tap"
    }
    set iterm [[$block findInst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect [dict get $branches $net_name]
}
puts "eco: [dict size $route_nets] nets to route, [dict size $branches] of them branches"

# held nets
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
    if {[dict exists $route_nets [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            error "eco: [$net getName] is to be routed but has wiring"
        }
        continue
    }
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                if {[$shape getTechVia] ne "NULL"} {
                    odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getVia] $x $y NONE
                }
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco: $held nets held"

# route
set top_layer $::env(ECO_TOP_LAYER)
source $platform/setRC.tcl
set_routing_layers -signal M2-$top_layer
global_route
detailed_route -output_drc $out/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
write_def $out/eco_route_out.def
