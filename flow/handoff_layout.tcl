source flow/libraries.tcl
set level $::env(HANDOFF_LEVEL)
set out $::env(FLOW_OUT)

# speed grade
# Both grades ship cells named engine and demapper, so the views of a grade
# other than the 900 MHz release name it in their library and first line.
set grade ""
if {[info exists ::env(HANDOFF_GRADE)]} {
    set grade $::env(HANDOFF_GRADE)
}
set constraints constraints/$level.sdc
set library $level
set grade_line ""
if {$grade ne ""} {
    set constraints constraints/${level}_$grade.sdc
    set library ${level}_$grade
    set grade_line [dict get {
        1g "1 GHz grade, clk 1.000 ns"
        8ch "eight-channel derivative, 1 GHz, clk 1.000 ns"
        8ch_eco "eight-channel derivative, ECO revision, 1 GHz, clk 1.000 ns"
    } $grade]
    if {$level eq "demapper"} {
        append grade_line " and ctrl_clk 2.000 ns"
    }
}
# the derivative's top is timed with the 1 GHz top's constraints
if {[info exists ::env(HANDOFF_SDC)]} {
    set constraints $::env(HANDOFF_SDC)
}

proc name_grade {path comment} {
    global level grade_line
    if {$grade_line eq ""} {
        return
    }
    set file [open $path]
    set text [read $file]
    close $file
    set file [open $path w]
    puts $file "$comment $level, $grade_line"
    puts -nonewline $file $text
    close $file
}

# The top is read from its routed DEF with the engine's abstract and timing
# views of the same revision, so that the ECO top needs no database of its own.
if {$level eq "demapper"} {
    read_lef $::env(ENGINE_VIEWS)/engine.lef
    source flow/demapper_views.tcl
    read_def $::env(HANDOFF_LAYOUT)
} else {
    read_db $::env(HANDOFF_LAYOUT)
}
set ::clock_tree_built 1
set_thread_count $::env(FLOW_THREADS)
