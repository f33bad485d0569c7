source flow/libraries.tcl
set level $::env(CLASS_LEVEL)
set layout $::env(CLASS_LAYOUT)
set report $::env(CLASS_REPORT)

if {$level eq "demapper"} {
    read_lef $::env(ENGINE_VIEWS)/engine.lef
    source flow/demapper_views.tcl
}
# A placed layout is timed with ideal clocks, a routed one with its tree and
# extracted wires.
read_db $layout
set placed [string match *place* [file tail $layout]]
if {!$placed} {
    set ::clock_tree_built 1
}
read_sdc $::env(CLASS_SDC)
set_case_analysis 0 [get_ports scan_en]
source $platform/setRC.tcl
if {$placed} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules

    # The timer sees the extracted wires only once they are read back as SPEF.
    # Without them the routed readings came out up to 48 ps early at the
    # top's ports.
    write_spef $report.spef
    read_spef $report.spef
}

# path classes by endpoint, first match wins
# Paths that start or end at a port, or cross between clk and ctrl_clk, are
# classed by that before their endpoint.
if {$level eq "engine"} {
    set classes {
        "lane loops"          {*u_forward.alpha_q* *u_backward.beta_q*}
        "combiner"            {*u_combiner.* *u_llr_combiner.*}
        "branch metrics"      {*u_branch_metric.* *u_backward.*}
        "level lookup"        {*u_level_lookup.* *u_table*}
        "lane control"        {g_lane*}
        "engine control"      {*}
    }
} else {
    set classes {
        "ingress"             {u_ingress.*}
        "dispatch"            {u_dispatch.*}
        "table broadcast"     {u_table_store.* u_table_set.*}
        "egress"              {u_egress.* u_slot.* u_output.* u_packer.* u_group_last.* u_buffer.*}
        "AXI4-Lite"           {u_control_registers.*}
        "engine pins"         {u_engine_*}
        "other"               {*}
    }
}

proc class_of {start end start_clock end_clock} {
    global classes
    if {[llength [get_ports -quiet $start]]} {
        return "input ports"
    }
    if {[llength [get_ports -quiet $end]]} {
        return "output ports"
    }
    if {$start_clock ne $end_clock} {
        return "clock crossings"
    }
    foreach {name patterns} $classes {
        foreach pattern $patterns {
            if {[string match $pattern $end]} {
                return $name
            }
        }
    }
    return "other"
}

foreach check {max} {
    set worst {}
    foreach path [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        # a scan input captures nothing while scan_en is low
        if {[string match */SI $end]} continue
        set start_clock [get_property $path startpoint_clock]
        set end_clock [get_property $path endpoint_clock]
        if {$start_clock ne "" && $end_clock ne ""} {
            set start_clock [get_property $start_clock name]
            set end_clock [get_property $end_clock name]
        }
        set class [class_of $start $end $start_clock $end_clock]
        set slack [get_property $path slack]
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack $start $end]
        }
    }
    set out [open $report.$check w]
    foreach class [lsort [dict keys $worst]] {
        lassign [dict get $worst $class] slack start end
        set line [format "%-5s %-18s %8.1f ps  %s -> %s" $check $class $slack $start $end]
        puts $line
        puts $out $line
    }
    close $out
}
