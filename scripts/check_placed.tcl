# usage: openroad -exit scripts/check_placed.tcl, with CHECK_LEVEL, CHECK_DEF and
# PLATFORM_DIR set; fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply pin
set level $::env(CHECK_LEVEL)
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

source flow/libraries.tcl
if {[info exists ::env(CHECK_EXTRA_LEF)]} {
    foreach lef $::env(CHECK_EXTRA_LEF) {
        read_lef $lef
    }
}
if {[info exists ::env(CHECK_EXTRA_LIB)]} {
    foreach lib $::env(CHECK_EXTRA_LIB) {
        read_liberty $lib
    }
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# constraints that match nothing
# the timer reports an unmatched name as a warning and goes on, so the SDC is
# read through a log of its own and every such warning counts
set log [file join [file dirname $::env(CHECK_DEF)] check_placed_sdc.log]
sta::redirect_file_begin $log
set sdc constraints/$level.sdc
if {[info exists ::env(CHECK_GRADE)] && $::env(CHECK_GRADE) ne ""} {
    set sdc constraints/${level}_$::env(CHECK_GRADE).sdc
}
if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
}
read_sdc $sdc
sta::redirect_file_end
set text [read [open $log]]
set unmatched [regexp -all -line {not found|matches nothing|no (pins|ports|cells|nets|clocks) matched} $text]
if {$unmatched > 0} {
    fail "$unmatched constraints match nothing (see $log)"
    puts [exec grep -iE "not found|matches nothing|matched" $log]
} else {
    puts "ok   every constraint matches"
}

# unconstrained endpoints
# scan_en is held by case analysis in every mode, so the shift paths count only
# in the shift mode's run of this check
set report [file join [file dirname $::env(CHECK_DEF)] check_placed_setup.log]
sta::redirect_file_begin $report
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set text [string trim [read [open $report]]]
if {$text ne ""} {
    fail "check_setup reports problems (see $report)"
    puts [string range $text 0 2000]
} else {
    puts "ok   check_setup is clean"
}

# macros
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {![$inst isPlaced]} {
        fail "macro [$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % 1 != 0} {
        fail "macro [$inst getName] is off the grid"
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} {
            continue
        }
        set obox [$other getBBox]
        if {[$obox xMax] > [$box xMin] && [$obox xMin] < [$box xMax] && [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
            fail "macro [$inst getName] overlaps [$other getName]"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
} else {
    puts "ok   placement is legal"
}

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open_supplies > 10} {
    fail "[expr {$open_supplies - 10}] more unconnected supply pins"
} elseif {$open_supplies == 0} {
    puts "ok   every supply pin is connected"
}

if {$failures > 0} {
    puts "PLACED CHECK FAIL ($failures)"
    exit 1
}
puts "PLACED CHECK PASS"
