# deliberate faults for the floorplan check: a table turned so its pins face
# a neighbour, an input pin moved to the north edge, a flop taken off its chain
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set turned [expr {[$inst getOrient] in {R0 MX} ? "MY" : "R0"}]
        set before [$inst getBBox]
        set x0 [$before xMin]
        set y0 [$before yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient $turned
        set after [$inst getBBox]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $x0 - [$after xMin]}] [expr {$y + $y0 - [$after yMin]}]
        $inst setPlacementStatus FIRM
        break
    }
}

set bterm [$block findBTerm stall]
foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set die [$block getDieArea]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [expr {[$die xMin] + 1000}] [expr {[$die yMax] - 100}] [expr {[$die xMin] + 1100}] [$die yMax]
}

foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

write_def $::env(BAD_DEF)
