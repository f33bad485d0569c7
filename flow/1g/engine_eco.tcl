source flow/libraries.tcl
set out $::env(FLOW_OUT)

read_db $::env(ECO_BASE)/final/engine.odb
set block [ord::get_db_block]

# connections of the plan
# Each gate of the scaling cone takes a spare of its lane's cluster. Its pins
# leave their tie nets for the cone's nets, and each llr_high register's D pin
# leaves the old cone for the new one. Wiring is left as it is: the old nets
# are cut at the pins that left them, and the new nets routed, in the steps
# that follow.
set plan [open $::env(ECO_PLAN)]
set connected 0
set created 0
while {[gets $plan line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "connect"} continue
    lassign $fields kind inst_name pin net_name origin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {$origin ne "new"} {
            error "eco: no net $net_name in the base"
        }
        set net [odb::dbNet_create $block $net_name]
        incr created
    }
    # a spare and its tie net are kept from repair, not from this change
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    incr connected
}
close $plan
puts "eco: $connected pins connected, $created nets created"

write_def $out/eco_patched.def
