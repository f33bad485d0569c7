set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner_role $::env(SIGNOFF_ROLE)
set corner [dict get {slow SS fast FF} $corner_role]
set check [dict get {slow max fast min} $corner_role]
set out $::env(FLAT_OUT)
set session $mode.$corner_role
file mkdir $out
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FLAT FAIL $message"
}

proc finish {} {
    global failures session
    if {[llength $failures]} {
        puts "FLAT FAIL $session: [llength $failures] failures"
        exit 1
    }
    puts "FLAT PASS $session"
    exit 0
}

proc require {path} {
    if {![file readable $path]} {
        fail "missing file $path"
        finish
    }
    return $path
}

set top_netlist [require $::env(FLAT_TOP_NETLIST)]
set top_spef [require $::env(FLAT_TOP_SPEF)]
set engine_netlist [require $::env(FLAT_ENGINE_NETLIST)]
set engine_spef [require $::env(FLAT_ENGINE_SPEF)]
set sdc [require $::env(FLAT_SDC)]

# libraries of the corner
# Fill, decap and tap cells have no timing view and are left as black boxes.
suppress_msg 1212 198
foreach vt {LVT SLVT} {
    read_liberty [require $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    read_liberty [require $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
    read_liberty [require $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
    read_liberty [require $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz]
    read_liberty [require $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
}
set engine_macros {fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46}
foreach macro [concat fakeram_256x128 $engine_macros] {
    read_liberty [require $platform/lib/NLDM/$macro.lib]
}

# netlists
# The engine enters as its routed netlist, so no Liberty view of it is read.
read_verilog $engine_netlist
read_verilog $top_netlist
link_design demapper
set engines [lsort [lmap cell [get_cells u_engine_*] {get_full_name $cell}]]
set engines_expected 4
if {[info exists ::env(FLAT_ENGINES)]} {
    set engines_expected $::env(FLAT_ENGINES)
}
if {[llength $engines] != $engines_expected} {
    fail "[llength $engines] engine instances found, $engines_expected expected"
    finish
}

# parasitics
read_spef $top_spef
foreach engine $engines {
    read_spef -path $engine $engine_spef
}
# A driver whose net has no load, such as an unused macro output bit or an
# unused adder output, is not extracted and times nothing, so it is left out.
proc has_load {name} {
    if {[llength [get_ports -quiet $name]]} {
        set nets [get_nets -quiet $name]
    } elseif {[llength [get_pins -quiet $name]]} {
        set nets [get_nets -quiet -of_objects [get_pins $name]]
    } else {
        return 1
    }
    foreach net $nets {
        if {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            return 1
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "input"} {
                return 1
            }
        }
    }
    return 0
}

report_parasitic_annotation -report_unannotated > $out/annotation.$session.rpt
set annotation [open $out/annotation.$session.rpt]
set unannotated {}
set dangling 0
set summary 0
while {[gets $annotation line] >= 0} {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
        incr summary
    } elseif {[string trim $line] ne ""} {
        if {[has_load [string trim $line]]} {
            lappend unannotated [string trim $line]
        } else {
            incr dangling
        }
    }
}
close $annotation
if {!$summary} {
    fail "no annotation summary in $out/annotation.$session.rpt"
    finish
}
puts "parasitics: [llength $unannotated] loaded nets unannotated, $dangling drivers without a load"
if {[llength $unannotated]} {
    fail "[llength $unannotated] nets without full parasitics, first [lindex $unannotated 0], listed in $out/annotation.$session.rpt"
}

# constraints
# The top's SDC measures its port budgets against the mean clock arrival of a
# built tree. The engine's macros get the same derates as the top's.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set macro_cells $engine_macros
source constraints/derates.sdc

# whole design
set worst [worst_slack -$check]
set total [total_negative_slack -$check]
puts [format "%s %s: WNS %.1f ps, TNS %.1f ps" $session [dict get {max setup min hold} $check] $worst $total]
report_checks -path_delay $check -group_path_count 10 -format full_clock_expanded -digits 1 > $out/worst.$session.rpt
if {$worst < 0} {
    fail "[dict get {max setup min hold} $check] slack $worst ps, worst paths in $out/worst.$session.rpt"
}

# paths across an engine boundary
set boundary [get_pins u_engine_*/*]
set crossing [find_timing_paths -path_delay $check -through $boundary -group_path_count 10 -sort_by_slack]
if {![llength $crossing]} {
    fail "no timed path crosses an engine boundary"
}
set boundary_worst [get_property [lindex $crossing 0] slack]
puts [format "worst slack across an engine boundary %.1f ps" $boundary_worst]
report_checks -path_delay $check -through $boundary -group_path_count 10 -sort_by_slack -format end -digits 1
report_checks -path_delay $check -through $boundary -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -digits 1 > $out/boundary.$session.rpt

# clock arrival at the port registers of each level
# A port register is the first register after an input port or pin, or the
# last before an output. Each arrival is taken midway between early and late.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    return [expr {($early + $late) / 2.0}]
}

proc clock_pin {pin} {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        return ""
    }
    foreach other [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin]] {
        if {[get_property $other is_register_clock]} {
            return $other
        }
    }
    return ""
}

proc port_registers {level direction paths} {
    set rows {}
    foreach path $paths {
        if {$direction eq "in"} {
            if {![$path is_check] || [$path is_gated_clock] || [$path is_data_check]} {
                continue
            }
            set pin [clock_pin [$path pin]]
        } else {
            set pin ""
            foreach step [lreverse [[$path path] pins]] {
                if {![llength [get_ports -quiet [get_full_name $step]]] && [get_property $step is_register_clock]} {
                    set pin $step
                    break
                }
            }
        }
        if {$pin in {"" NULL} || ![get_property $pin is_register_clock]} {
            continue
        }
        dict set rows [get_full_name $pin] [list $level $direction]
    }
    return $rows
}

set registers {}
set paths [find_timing_paths -path_delay max -from [get_ports {s_axis_t* m_axis_tready}] -group_path_count 5000 -endpoint_path_count 1]
set registers [dict merge $registers [port_registers demapper in $paths]]
set paths [find_timing_paths -path_delay max -to [get_ports {m_axis_t* s_axis_tready}] -group_path_count 5000 -endpoint_path_count 1]
set registers [dict merge $registers [port_registers demapper out $paths]]
foreach engine $engines {
    set pins [get_pins $engine/* -filter "direction == input"]
    set paths [find_timing_paths -path_delay max -through $pins -group_path_count 5000 -endpoint_path_count 1]
    set registers [dict merge $registers [port_registers $engine in $paths]]
    set pins [get_pins $engine/* -filter "direction == output"]
    set paths [find_timing_paths -path_delay max -through $pins -group_path_count 5000 -endpoint_path_count 1]
    set registers [dict merge $registers [port_registers $engine out $paths]]
}
# Arrivals are read only once every path is collected, because a new timing
# query frees the path ends of an earlier one.
dict for {name row} $registers {
    dict lappend registers $name [arrival [get_pins $name]]
}
set table [open $out/clock_arrival.$session.tsv w]
puts $table "level\tdirection\tclock_pin\tarrival_ps"
dict for {pin row} $registers {
    lassign $row level direction time
    puts $table [format "%s\t%s\t%s\t%.2f" $level $direction $pin $time]
}
close $table

puts "clock arrival at port registers (ps)"
foreach level [concat demapper $engines] {
    set times [lmap row [dict values $registers] { if {[lindex $row 0] ne $level} continue; lindex $row 2 }]
    if {![llength $times]} {
        fail "no port registers found for $level"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "  %-11s %4d registers  min %6.1f  mean %6.1f  max %6.1f" $level [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

finish
