source flow/libraries.tcl
set layout $::env(LOOP_LAYOUT)
set report $::env(LOOP_REPORT)

read_def $layout/final/engine.def
set sdc constraints/engine.sdc
if {[info exists ::env(LOOP_SDC)]} {
    set sdc $::env(LOOP_SDC)
}
read_sdc $sdc
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
set macro_cells {fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46}
source constraints/derates.sdc
read_spef $layout/final/engine.spef

# data pins of one lane's loop registers
proc loop_pins {loop register lane} {
    global loop_cells
    set loop_cells {}
    set pins {}
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        if {[string first "g_lane\[$lane\].u_lane.u_$loop.$register\[" $name] != 0} continue
        lappend loop_cells $cell
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq "D"} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# worst path into each loop, by lane
set failures 0
set out [open $report w]
foreach loop {forward backward} {
    set register [dict get {forward alpha_q backward beta_q} $loop]
    foreach lane {0 1 2} {
        set pins [loop_pins $loop $register $lane]
        if {![llength $pins]} {
            puts "LOOP FAIL no $register registers found in lane $lane"
            incr failures
            continue
        }
        set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts [format "loop %s lane %d: %d endpoints, worst slack %.1f ps, %s -> %s" $loop $lane [llength $pins] $slack $start $end]
        puts $out [format "%s %d %.1f %s %s" $loop $lane $slack $start $end]
        set around [lindex [find_timing_paths -path_delay max -from $loop_cells -to $pins -group_path_count 1] 0]
        set around_slack [get_property $around slack]
        puts [format "loop %s lane %d: register to register %.1f ps" $loop $lane $around_slack]
        puts $out [format "%s %d around %.1f" $loop $lane $around_slack]
        if {$lane == 1} {
            report_checks -path_delay max -to $pins -format full_clock_expanded -digits 1 > $report.$loop.rpt
        }
    }
}
close $out

if {$failures} {
    puts "LOOP FAIL $failures lanes without loop registers"
    exit 1
}
puts "LOOP DONE"
exit 0
