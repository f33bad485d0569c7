set level $::env(CHECK_LEVEL)
set folder $::env(CHECK_DIR)
set lef $folder/$level.lef
if {[info exists ::env(CHECK_LEF)]} {
    set lef $::env(CHECK_LEF)
}
set failures 0

set ::env(SIGNOFF_ROLE) slow
source flow/libraries.tcl
if {$level eq "demapper"} {
    read_lef $::env(CHECK_ENGINE)/engine.lef
    read_liberty $::env(CHECK_ENGINE)/engine_slow.lib
}
read_lef $lef
read_verilog $folder/$level.v
link_design $level
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
puts "netlist: [llength $ports] ports, [llength [get_cells *]] instances"

# pins against the netlist's ports
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    puts "FAIL $level.lef holds no macro $level"
    exit 1
}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    } else {
        lappend pins [$mterm getName]
    }
}
set pins [lsort $pins]
foreach port $ports {
    if {$port ni $pins} {
        puts "FAIL $level.lef has no pin $port"
        incr failures
    }
}
foreach pin $pins {
    if {$pin ni $ports} {
        puts "FAIL $level.lef has a pin $pin that $level.v lacks"
        incr failures
    }
}
if {[lsort $supplies] ne {VDD VSS}} {
    puts "FAIL $level.lef has the supply pins [lsort $supplies], not VDD and VSS"
    incr failures
}

# outline against the GDS
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
lassign $::env(CHECK_GDS) gds_name gds_width gds_height
if {$gds_name eq "several"} {
    puts "FAIL the GDS has more than one top cell, so it is no layout of $level alone"
    incr failures
} elseif {$gds_name ne $level || abs($gds_width - $width) > 0.001 || abs($gds_height - $height) > 0.001} {
    puts "FAIL $level.lef is $width x $height um, the GDS top cell $gds_name is $gds_width x $gds_height um"
    incr failures
}
puts "abstract: $width x $height um, [llength $pins] signal pins, [llength $supplies] supply pins"

if {$failures} {
    puts "CHECK FAIL $failures faults"
    exit 1
}
puts "CHECK PASS $level abstract"
