proc fail {message} {
    puts "POWER FAIL $message"
    exit 1
}

foreach name {POWER_DEF POWER_SDC POWER_RESULT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach name {POWER_DEF POWER_SDC POWER_SPEF POWER_SAIF} {
    if {[info exists ::env($name)] && ![file exists $::env($name)]} {
        fail "no file $::env($name) ($name)"
    }
}

# libraries of the flow at the corner asked for
set ::env(SIGNOFF_ROLE) typical
if {[info exists ::env(POWER_CORNER)]} {
    set ::env(SIGNOFF_ROLE) $::env(POWER_CORNER)
}
# The cells' views are the flow's (flow/libraries.tcl, less its memories). The
# memories come as copies of their models from POWER_MACRO_LIBS, with
# clock-launched outputs made combinational (power_reading.py model), since the
# timer keeps no activity on clock-launched outputs of a model nor on the
# cells that they feed up to the next register.
if {![info exists ::env(POWER_MACRO_LIBS)]} {
    fail "POWER_MACRO_LIBS is not set"
}
set platform $::env(PLATFORM_DIR)
set corner [dict get {slow SS typical TT fast FF} $::env(SIGNOFF_ROLE)]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach lib $::env(POWER_MACRO_LIBS) {
    if {![file exists $lib]} {
        fail "no memory model $lib"
    }
    read_liberty $lib
}

# partitions placed in the level, with their pin loads
if {[info exists ::env(POWER_LEFS)]} {
    foreach lef $::env(POWER_LEFS) {
        read_lef $lef
    }
}
if {[info exists ::env(POWER_LIBS)]} {
    foreach lib $::env(POWER_LIBS) {
        read_liberty $lib
    }
}
read_def $::env(POWER_DEF)

# parasitics
# A driver that loads nothing has no wire, so only drivers with loads count.
set limit 0.001
if {[info exists ::env(POWER_UNANNOTATED_MAX)]} {
    set limit $::env(POWER_UNANNOTATED_MAX)
}
set nets [llength [get_nets *]]
if {[info exists ::env(POWER_SPEF)]} {
    read_spef $::env(POWER_SPEF)
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set bare 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            fail "no pin $name of the parasitics report in the design"
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            incr bare
            if {$bare <= 5} {
                puts "unannotated driver: $name"
            }
        }
    }
    puts "power: $bare of $nets nets with loads have no parasitics"
    if {$bare > $limit * $nets} {
        fail "[file tail $::env(POWER_SPEF)] leaves $bare drivers with loads unannotated, above [expr {$limit * 100}]% of $nets nets"
    }
}

# constraints of the mode
set ::env(MODE) func
if {[info exists ::env(POWER_MODE)]} {
    set ::env(MODE) $::env(POWER_MODE)
}
source $::env(POWER_SDC)
# The clocks' activity comes from the simulation like every other net's.
# Defined clocks would run through the memories' outputs, now combinational,
# and give the logic behind them the clock's activity.
foreach clock [all_clocks] {
    puts "power: clock [get_name $clock] left to its simulated activity"
}
delete_clock [all_clocks]

# activity
if {[info exists ::env(POWER_SAIF)]} {
    read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
    sta::redirect_string_begin
    report_activity_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set pins 0
    set missing 0
    foreach line [split $text \n] {
        if {[regexp {^saif\s+(\d+)} $line -> count]} {
            incr pins $count
        } elseif {[regexp {^unannotated\s+(\d+)} $line -> count]} {
            set missing $count
        }
    }
    incr pins $missing
    puts "power: $missing of $pins pins without activity"
    if {$pins == 0 || $missing > 10 * $limit * $pins} {
        fail "[file tail $::env(POWER_SAIF)] leaves $missing of $pins pins without activity"
    }
}

# power by group
# Blocks (macros and placed partitions) are left out of the logic figure, and
# their leakage is given apart for the slow corner.
sta::redirect_string_begin
report_power -digits 8
set text [sta::redirect_string_end]
puts $text
set groups {}
foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        dict set groups $group [list $internal $switching $leakage $total]
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
        fail "no $group row in the power report"
    }
}
proc milliwatts {groups group column} {
    return [expr {1000.0 * [lindex [dict get $groups $group] $column]}]
}
set logic [expr {[milliwatts $groups Total 3] - [milliwatts $groups Macro 3] - [milliwatts $groups Pad 3]}]
set leakage [expr {[milliwatts $groups Total 2] - [milliwatts $groups Macro 2] - [milliwatts $groups Pad 2]}]
if {![string is double -strict $logic] || $logic <= 0} {
    fail "logic power reads $logic mW"
}

# power of each instance, to be set beside sign-off's table
if {[info exists ::env(POWER_INSTANCES)]} {
    set table [open $::env(POWER_INSTANCES) w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    set listed 0
    foreach inst [sta::network_leaf_instances] {
        set figures [sta::instance_power $inst [sta::cmd_scene]]
        if {[llength $figures] != 4} {
            fail "no power of instance [get_full_name $inst]"
        }
        puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$figures] \t]
        incr listed
    }
    close $table
    puts "power: $listed instances listed in [file tail $::env(POWER_INSTANCES)]"
}

set window 0
if {[info exists ::env(POWER_SAIF)]} {
    regexp {DURATION\s+(\d+)} [exec grep -m1 DURATION $::env(POWER_SAIF)] -> ticks
    set window [expr {$ticks / 1000.0}]
}
set result [open $::env(POWER_RESULT) w]
puts $result "corner\t$::env(SIGNOFF_ROLE)"
puts $result "window_ns\t$window"
puts $result "logic_mw\t$logic"
puts $result "logic_leakage_mw\t$leakage"
puts $result "clock_mw\t[milliwatts $groups Clock 3]"
puts $result "sequential_mw\t[milliwatts $groups Sequential 3]"
puts $result "combinational_mw\t[milliwatts $groups Combinational 3]"
puts $result "macro_mw\t[milliwatts $groups Macro 3]"
puts $result "macro_leakage_mw\t[milliwatts $groups Macro 2]"
puts $result "status\tcomplete"
close $result
puts "POWER READ logic [format %.3f $logic] mW, leakage [format %.4f $leakage] mW at $::env(SIGNOFF_ROLE)"
