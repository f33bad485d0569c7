read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set out [open $::env(POWER_NETLIST).new w]
puts $out "top\t[$block getName]"

# instances and their masters
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set masters [$master getName] $master
    puts $out "cell\t[string map {\\ {}} [$inst getName]]\t[$master getName]"
}

# a master with a clock pin in its LEF counts as sequential
dict for {name master} $masters {
    set clocked 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    puts $out "master\t$name\t[$master getType]\t$clocked"
}

# signal and clock nets, with their drivers, loads and ports
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
        continue
    }
    puts $out "net\t[string map {\\ {}} [$net getName]]\t$type"
    foreach term [$net getITerms] {
        set master_term [$term getMTerm]
        set kind [expr {[$term getIoType] eq "OUTPUT" ? "out" : "in"}]
        puts $out "$kind\t[string map {\\ {}} [[$term getInst] getName]]\t[$master_term getName]\t[$master_term getSigType]"
    }
    foreach term [$net getBTerms] {
        puts $out "port\t[string map {\\ {}} [$term getName]]\t[$term getIoType]"
    }
}

close $out
file rename -force $::env(POWER_NETLIST).new $::env(POWER_NETLIST)
puts "POWER UNITS netlist written"
