set level $::env(CHECK_LEVEL)
set folder $::env(CHECK_DIR)
set mode $::env(CHECK_MODE)
set corner_role $::env(CHECK_CORNER)
set sdc $folder/${level}_${mode}_$corner_role.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
}
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# warnings and errors that a command printed
proc complaints {command} {
    close [file tempfile log]
    log_begin $log
    set failed [catch {uplevel #0 $command} message]
    log_end
    set source [open $log]
    set text [read $source]
    close $source
    file delete $log
    set found [lsearch -all -inline -regexp [split $text "\n"] {WARNING|ERROR|[Ww]arning|[Ee]rror}]
    if {$failed} {
        lappend found $message
    }
    return $found
}

# plain SDC
# Every command must be one of SDC's own, with no variable and no command
# substitution other than an object query, so that any timer reads the file
# as it stands.
set sdc_commands {
    current_design set_units create_clock create_generated_clock group_path set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty
    set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network set_ideal_transition
    set_input_delay set_output_delay set_max_delay set_min_delay set_max_time_borrow set_min_pulse_width
    set_multicycle_path set_propagated_clock set_case_analysis set_drive set_driving_cell set_fanout_load
    set_input_transition set_load set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance
    set_max_fanout set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number
    set_resistance set_timing_derate set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
    set_wire_load_selection_group set_voltage
}
set queries {list get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
    all_inputs all_outputs all_clocks all_registers}
set source [open $sdc]
set line_number 0
set command ""
set plain 1
while {[gets $source line] >= 0} {
    incr line_number
    append command $line "\n"
    if {![info complete $command]} continue
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} continue
    set name [lindex [regexp -inline {^\S+} $text] 0]
    if {$name ni $sdc_commands} {
        fail "not plain SDC, line $line_number: $name is no SDC command"
        set plain 0
    }
    regsub -all {\\.} $text "" bare
    while {[regsub -all {\{[^{}]*\}} $bare "" bare]} {}
    if {[string first "\$" $bare] >= 0} {
        fail "not plain SDC, line $line_number: variable in $name"
        set plain 0
    }
    foreach {all query} [regexp -all -inline {\[\s*(\S*)} $bare] {
        if {$query ni $queries} {
            fail "not plain SDC, line $line_number: \[$query\] in $name"
            set plain 0
        }
    }
}
close $source
if {$plain} {
    puts "plain SDC: $line_number lines of SDC commands"
}

# design and views
set platform $::env(PLATFORM_DIR)
set corner [dict get {slow SS typical TT fast FF} $corner_role]
foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
if {$level eq "demapper"} {
    read_liberty $::env(CHECK_ENGINE)/engine_$corner_role.lib
}
read_verilog $folder/$level.v
link_design $level
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
puts "netlist: [llength $ports] ports, [llength [get_cells *]] instances"

# parasitics
set spef $folder/${level}_$corner_role.spef
if {[info exists ::env(CHECK_SPEF)]} {
    set spef $::env(CHECK_SPEF)
}
foreach complaint [complaints [list read_spef $spef]] {
    fail "read_spef: $complaint"
}
close [file tempfile log]
log_begin $log
report_parasitic_annotation -report_unannotated
log_end
set source [open $log]
set text [read $source]
close $source
file delete $log
set loaded 0
set dangling 0
foreach line [split $text "\n"] {
    if {[regexp {partially} $line]} break
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $pin]
    # get_nets -of_objects refuses a port, so a port's net is found by its name
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
        set net [get_nets -quiet $name]
    }
    if {![llength $pin]} {
        fail "unannotated driver $name is not in $level.v"
        continue
    }
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1 : 0}]
    if {$loads > 0} {
        incr loaded
        if {$loaded <= 5} {
            fail "[file tail $spef] leaves the driver $name unannotated"
        }
    } else {
        incr dangling
    }
}
if {$loaded > 5} {
    fail "[file tail $spef] leaves [expr {$loaded - 5}] more drivers with loads unannotated"
}
if {!$loaded} {
    puts "parasitics: every driver with a load annotated, $dangling drivers without a load"
}

# constraints
foreach complaint [complaints [list read_sdc $sdc]] {
    fail "read_sdc: $complaint"
}
# The SPEF is read again, because loads set after the first read do not reach
# the nets' reduced models.
read_spef $spef

# timing
foreach side {max min} {
    report_worst_slack -$side -digits 3
}

# clocked registers
# A register clock pin must see a clock and both of its edges. A clock gate
# whose clock arcs are settled by a case value passes one edge only, and
# every register behind it is then left untimed.
set clock_pins [all_registers -edge_triggered -clock_pins]
set unclocked {}
foreach pin $clock_pins {
    set clocked [llength [get_property $pin clocks]]
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
            set clocked 0
        }
    }
    if {!$clocked} {
        lappend unclocked [get_full_name $pin]
    }
}
if {![llength $clock_pins]} {
    fail "no register clock pin found"
} elseif {[llength $unclocked]} {
    fail "[llength $unclocked] of [llength $clock_pins] register clock pins see no clock or only one of its edges, first [lindex $unclocked 0]"
} else {
    puts "clocks: every one of [llength $clock_pins] register clock pins sees both clock edges"
}

# constrained endpoints
# check_setup must list nothing but ports and endpoints that an exception
# alone times, such as the asynchronous resets under set_max_delay, which
# have a timed path all the same.
close [file tempfile log]
log_begin $log
check_setup -verbose
log_end
set source [open $log]
set text [read $source]
close $source
file delete $log
set warning ""
set direction ""
set untimed 0
set exception_timed 0
foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:are|is) (\d+) (.*)\.$} $line -> count warning]} {
        if {[regexp {^unconstrained endpoints?$} $warning]} {
            set direction -to
        } elseif {[regexp {^input ports? missing set_input_delay$} $warning]} {
            set direction -from
        } elseif {[regexp {^output ports? missing set_output_delay$} $warning]} {
            set direction -to
        } else {
            set direction ""
            fail "check_setup: $count $warning"
        }
        continue
    }
    if {$warning eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
        fail "check_setup: unparsed line: $line"
        continue
    }
    if {$direction eq ""} continue
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports -quiet $name]
    }
    if {[llength $object] && [llength [find_timing_paths $direction $object -path_delay max]]} {
        incr exception_timed
    } else {
        incr untimed
        if {$untimed <= 5} {
            fail "[dict get {-to endpoint -from input} $direction] $name is not timed ($warning)"
        }
    }
}
if {$untimed > 5} {
    fail "[expr {$untimed - 5}] more ports and endpoints are not timed"
}
if {!$untimed} {
    puts "constrained: every port and endpoint timed, $exception_timed of them by an exception alone"
}

# clock crossings
foreach from [all_clocks] {
    foreach to [all_clocks] {
        if {$from eq $to} continue
        foreach side {max min} {
            set paths [find_timing_paths -from $from -to $to -path_delay $side]
            if {[llength $paths]} {
                set slack [get_property [lindex $paths 0] slack]
                puts "crossing [get_name $from] to [get_name $to]: worst slack $side [format %.1f $slack] ps"
            }
        }
    }
}

# The router's timer read the project's constraints and the plain ones in
# sessions of their own, and both must give the same worst slacks.
proc worst_slacks {path} {
    set source [open $path]
    set text [read $source]
    close $source
    set found {}
    foreach side {max min} {
        if {[regexp "worst slack $side (\\S+)" $text -> value]} {
            dict set found $side $value
        }
    }
    return $found
}
set written [worst_slacks $::env(CHECK_WRITER_LOG)]
set read_back [worst_slacks $::env(CHECK_PLAIN_LOG)]
foreach side {max min} {
    if {![dict exists $written $side] || ![dict exists $read_back $side]} {
        fail "no worst slack $side in [file tail $::env(CHECK_WRITER_LOG)] or [file tail $::env(CHECK_PLAIN_LOG)]"
    } elseif {abs([dict get $written $side] - [dict get $read_back $side]) > 0.5} {
        fail "worst slack $side is [dict get $read_back $side] ps with the plain constraints, [dict get $written $side] ps with the project's"
    } else {
        puts "worst slack $side [dict get $written $side] ps with both constraints in the router's timer"
    }
}

# The open timer reads the plain constraints, the SPEF and the netlist or
# views, and its worst slacks must agree with those that the router's timer
# logged with the project's constraints when it wrote them.
set tolerance 1.0
foreach side {max min} {
    set own [worst_slack -$side]
    if {![string is double -strict $own] || abs($own) > 1e20} {
        fail "the open timer gives no worst slack $side"
    } elseif {![dict exists $written $side]} {
        continue
    } elseif {abs($own - [dict get $written $side]) > $tolerance} {
        fail [format "worst slack %s is %.3f ps in the open timer and %s ps in the writer's session, more than %.1f ps apart" \
            $side $own [dict get $written $side] $tolerance]
    } else {
        puts [format "worst slack %s %.3f ps in the open timer, %s ps in the writer's session, within %.1f ps" \
            $side $own [dict get $written $side] $tolerance]
    }
}

# timing model
set liberty $folder/${level}_$corner_role.lib
if {[info exists ::env(CHECK_LIBERTY)]} {
    set liberty $::env(CHECK_LIBERTY)
}
foreach complaint [complaints [list read_liberty $liberty]] {
    fail "read_liberty: $complaint"
}
# a grade other than the 900 MHz release names itself in the library
set library ${level}_$corner_role
if {[info exists ::env(CHECK_GRADE)] && $::env(CHECK_GRADE) ne ""} {
    set library ${level}_$::env(CHECK_GRADE)_$corner_role
}
set model [get_lib_cells -quiet $library/$level]
if {![llength $model]} {
    fail "[file tail $liberty] holds no cell $level in library $library"
} else {
    # a bus is listed once whole and once by its bits
    set model_pins {}
    foreach pin [get_lib_pins -of_objects $model] {
        set name [get_name $pin]
        if {[lsearch -glob $ports "$name\\\[*"] < 0} {
            lappend model_pins $name
        }
    }
    set model_pins [lsort $model_pins]
    foreach port $ports {
        if {$port ni $model_pins} {
            fail "[file tail $liberty] has no pin $port"
        }
    }
    foreach pin $model_pins {
        if {$pin ni $ports} {
            fail "[file tail $liberty] has a pin $pin that $level.v lacks"
        }
    }
    puts "timing model: [llength $model_pins] pins"
}

if {[llength $failures]} {
    puts "CHECK FAIL [llength $failures] faults"
    exit 1
}
puts "CHECK PASS $level $mode $corner_role"
