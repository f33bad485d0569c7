# loads of a net through buffers and inverters, by the value that each sees
proc scan_enable_loads {net value} {
    set loads [dict create 0 {} 1 {}]
    if {![llength $net]} {
        return $loads
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_hierarchical]} {
            set inner [scan_enable_loads [get_nets [get_full_name $pin]] $value]
            foreach held {0 1} {
                dict lappend loads $held {*}[dict get $inner $held]
            }
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -of_objects $cell]
        if {[llength $master] && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
            set next [expr {[get_property $master is_inverter] ? !$value : $value}]
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set inner [scan_enable_loads [get_nets -of_objects $output] $next]
            foreach held {0 1} {
                dict lappend loads $held {*}[dict get $inner $held]
            }
        } elseif {![string match ICG* [get_property $cell ref_name]]} {
            dict lappend loads $value [get_full_name $pin]
        }
    }
    return $loads
}
