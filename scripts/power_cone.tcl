# Fan-out of memory outputs in a placed level, for the power reading's
# location of a difference: every cell reached from an output pin of the
# listed memory instances, through combinational cells and through up to
# CONE_REGISTERS ranks of registers (default 1: the registers that capture the
# read data, and the logic behind them), ending at memories and partitions.
# One line a cell and memory it is reached from, with the register ranks
# crossed to reach it.
#   CONE_DEF     the level's DEF
#   CONE_LEFS    abstracts of the partitions it places (optional)
#   CONE_MACROS  glob patterns of memory instance names
#   CONE_OUT     TSV written: instance, cell, memory, rank
#   CONE_REGISTERS  register ranks to cross (optional)
proc fail {message} {
    puts "CONE FAIL $message"
    exit 1
}
foreach name {CONE_DEF CONE_MACROS CONE_OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set ranks 1
if {[info exists ::env(CONE_REGISTERS)]} {
    set ranks $::env(CONE_REGISTERS)
}
source flow/libraries.tcl
if {[info exists ::env(CONE_LEFS)]} {
    foreach lef $::env(CONE_LEFS) {
        read_lef $lef
    }
}
read_def $::env(CONE_DEF)
set block [ord::get_db_block]

set out [open $::env(CONE_OUT) w]
puts $out "instance\tcell\tmemory\trank"
set memories 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set listed 0
    foreach pattern $::env(CONE_MACROS) {
        if {[string match $pattern $name]} {
            set listed 1
        }
    }
    if {!$listed} continue
    if {![[$inst getMaster] isBlock]} {
        fail "$name matches but is no memory"
    }
    incr memories
    set seen [dict create]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [list [$iterm getNet] 0]
        }
    }
    set reached 0
    while {[llength $nets]} {
        lassign [lindex $nets 0] net rank
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            set master [$cell getMaster]
            set cell_name [string map {\\ ""} [$cell getName]]
            if {[dict exists $seen $cell_name]} continue
            dict set seen $cell_name 1
            # a memory, a partition or a register past the last rank ends the
            # cone but draws power from it
            puts $out "$cell_name\t[$master getName]\t$name\t$rank"
            incr reached
            if {[$master isBlock]} continue
            set next $rank
            if {[$master isSequential]} {
                if {$rank >= $ranks} continue
                incr next
            }
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] $next]
                }
            }
        }
    }
    puts "cone: $name reaches $reached cells"
}
close $out
if {$memories == 0} {
    fail "no memory matches $::env(CONE_MACROS)"
}
puts "CONE DONE $memories memories"
