set level $::env(COMPARE_LEVEL)
set base_folder $::env(COMPARE_BASE)
set eco_folder $::env(COMPARE_ECO)
set corners {slow typical fast}
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# an abstract cut into its header, the macro's own statements, each pin and
# the obstructions, every line kept as written
# Comment lines are left out, because the writer puts its own name and build
# there and they say nothing of the abstract. Every other byte must match.
proc abstract_sections {path} {
    set source [open $path]
    set sections {}
    set order {}
    set key header
    while {[gets $source line] >= 0} {
        if {[string index [string trimleft $line] 0] eq "#"} continue
        if {[regexp {^MACRO\s} $line]} {
            set key macro
        } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> name]} {
            set key "pin $name"
        } elseif {[regexp {^\s+OBS\s*$} $line]} {
            set key obstructions
        }
        if {![dict exists $sections $key]} {
            lappend order $key
        }
        dict append sections $key $line "\n"
        if {[regexp {^\s+END\s+(\S+)\s*$} $line -> name] && $key eq "pin $name"} {
            set key macro
        } elseif {$key eq "obstructions" && [string trim $line] eq "END"} {
            set key macro
        }
    }
    close $source
    return [list $sections $order]
}

proc section_name {key} {
    return [dict get {header "the header" macro "the macro statements" obstructions "the obstructions"} $key]
}

# abstract
set base_lef $base_folder/$level.lef
set eco_lef $eco_folder/$level.lef
foreach path [list $base_lef $eco_lef] {
    if {![file readable $path]} {
        fail "no abstract $path"
    }
}
if {![llength $failures]} {
    lassign [abstract_sections $base_lef] base_sections base_order
    lassign [abstract_sections $eco_lef] eco_sections eco_order
    set pins 0
    foreach key [lsort -unique [concat $base_order $eco_order]] {
        set name [expr {[string match "pin *" $key] ? $key : [section_name $key]}]
        if {![dict exists $eco_sections $key]} {
            fail "$name of the base $level abstract is missing from the ECO one"
            continue
        }
        if {![dict exists $base_sections $key]} {
            fail "$name of the ECO $level abstract is not in the base one"
            continue
        }
        set base_lines [split [dict get $base_sections $key] "\n"]
        set eco_lines [split [dict get $eco_sections $key] "\n"]
        if {$base_lines ne $eco_lines} {
            set line 0
            while {[lindex $base_lines $line] eq [lindex $eco_lines $line]} {
                incr line
            }
            fail "$name of the ECO $level abstract differs from the base: \"[string trim [lindex $eco_lines $line]]\"\
                where the base has \"[string trim [lindex $base_lines $line]]\""
        } elseif {[string match "pin *" $key]} {
            incr pins
        }
    }
    if {![llength $failures] && $base_order ne $eco_order} {
        fail "the ECO $level abstract holds the same pins as the base in another order"
    }
    if {![llength $failures]} {
        puts "abstract: header, outline, $pins pins and obstructions equal byte for byte in [file tail $eco_lef]"
    }
}

# timing-model pins
# Both revisions' models carry the same library name, so each cell is told
# apart by the file that it was read from.
proc model_pins {path} {
    set cell {}
    foreach candidate [get_lib_cells -quiet */$::level] {
        if {[get_property $candidate filename] eq $path} {
            set cell $candidate
        }
    }
    if {$cell eq {}} {
        fail "[file tail $path] holds no cell $::level"
        return {}
    }
    set directions {}
    foreach pin [get_lib_pins -of_objects $cell] {
        dict set directions [get_name $pin] [get_property $pin direction]
    }
    set pins {}
    dict for {name direction} $directions {
        set bits [llength [dict keys $directions "$name\\\[*"]]
        dict set pins $name [expr {$bits ? "$direction bus of $bits bits" : $direction}]
    }
    return $pins
}

foreach corner $corners {
    set models {}
    foreach revision {base eco} folder [list $base_folder $eco_folder] {
        set path $folder/${level}_$corner.lib
        if {![file readable $path]} {
            fail "no timing model $path"
            continue
        }
        if {[catch {read_liberty $path} message]} {
            fail "read_liberty $path: $message"
            continue
        }
        dict set models $revision [model_pins $path]
    }
    if {[dict size $models] != 2} continue
    set base_pins [dict get $models base]
    set eco_pins [dict get $models eco]
    if {![dict size $base_pins]} continue
    set differences 0
    foreach name [lsort -unique [concat [dict keys $base_pins] [dict keys $eco_pins]]] {
        if {![dict exists $eco_pins $name]} {
            fail "pin $name of the base ${level}_$corner.lib is missing from the ECO one"
            incr differences
        } elseif {![dict exists $base_pins $name]} {
            fail "pin $name of the ECO ${level}_$corner.lib is not in the base one"
            incr differences
        } elseif {[dict get $base_pins $name] ne [dict get $eco_pins $name]} {
            fail "pin $name is [dict get $eco_pins $name] in the ECO ${level}_$corner.lib,\
                [dict get $base_pins $name] in the base"
            incr differences
        }
    }
    if {!$differences} {
        puts "timing model $corner: [dict size $eco_pins] pins and buses with the same names, directions and widths"
    }
}

if {[llength $failures]} {
    puts "CHECK FAIL [llength $failures] faults"
    exit 1
}
puts "CHECK PASS $level abstract and timing-model pins equal in both revisions"
