# port registers near their mean
# Sign-off holds the clock of every port register within 5% of the period
# (50 ps at 1 GHz) of their mean arrival. A register on a leaf of its own, such as
# the scan head rst_dist_q[0] behind scan_in, came out 57 ps early once the
# clock nets were routed, though the estimate at the tree had it 8 ps early.
# This step therefore runs on global-route parasitics, and each port register
# more than port_skew_margin ps ahead of the mean gets delay buffers on its
# own clock pin, one at a time. The margin keeps 25 ps of the 50 ps bar for
# the difference between global-route and extracted clock wires.
set port_skew_margin 25.0
set data_inputs {}
foreach port [get_ports *] {
    if {[get_property $port direction] ne "input"} continue
    if {[get_full_name $port] in {clk ctrl_clk rst_n ctrl_rst_n scan_en}} continue
    lappend data_inputs $port
}
set port_cells {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    lappend port_cells [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[llength [get_cells -quiet -of_objects $pin]]} {
        lappend port_cells [get_full_name [get_cells -of_objects $pin]]
    }
}
set port_cells [lsort -unique $port_cells]

proc port_arrivals {port_cells} {
    set arrivals {}
    dict for {pin time} [dict get [::clock_arrival::sinks clk] slow] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {$cell in $port_cells} {
            dict set arrivals $pin $time
        }
    }
    return $arrivals
}

set arrivals [port_arrivals $port_cells]
set mean [::clock_arrival::mean $arrivals]
set delayed 0
dict for {pin time} $arrivals {
    set name [get_full_name $pin]
    set count 0
    while {$time < $mean - $port_skew_margin && $count < 4} {
        incr delayed
        incr count
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
            -buffer_name port_clock_delay_$delayed -net_name port_clock_delay_$delayed
        estimate_parasitics -global_routing
        set time [dict get [port_arrivals [list [get_full_name [get_cells -of_objects $pin]]]] [get_pins $name]]
    }
    if {$count} {
        puts [format "port register %s: %d delay buffers, %.1f ps against a mean of %.1f ps" $name $count $time $mean]
    }
}
# late port registers
# The tree builder can leave a port register at the end of a long chain of
# buffers. The table store's acknowledge register came out 53 ps after the
# mean at sign-off in the first 1 GHz layout. Such a register is moved up its
# branch, to the input net of the buffer that drives it, one level at a time.
set block [ord::get_db_block]
set moved 0
dict for {pin time} [port_arrivals $port_cells] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    set levels 0
    while {$time > $mean + $port_skew_margin && $levels < 4} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set parent [[[$driver getInst] findITerm A] getNet]
        $iterm disconnect
        $iterm connect $parent
        incr levels
        estimate_parasitics -global_routing
        set time [dict get [port_arrivals [list [get_full_name [get_cells -of_objects $pin]]]] [get_pins $name]]
    }
    if {$levels} {
        incr moved
        puts [format "port register %s: %d levels up to %s, %.1f ps against a mean of %.1f ps" $name $levels \
            [[$iterm getNet] getName] $time $mean]
    }
}

set arrivals [port_arrivals $port_cells]
set times [lsort -real [dict values $arrivals]]
puts [format "port registers: %d, clock arrival %.1f to %.1f ps, mean %.1f ps, delay buffers %d, moved %d" \
    [dict size $arrivals] [lindex $times 0] [lindex $times end] [::clock_arrival::mean $arrivals] $delayed $moved]
foreach {pin time} [lrange [lsort -real -stride 2 -index 1 $arrivals] 0 7] {
    puts [format "  early port register %s %.1f ps" [get_full_name $pin] $time]
}

