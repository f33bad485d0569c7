set platform $::env(PLATFORM_DIR)
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
}
set corner [dict get {slow SS typical TT fast FF} $corner_role]
set macro_masters {fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x128}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

# Repair stages load the slow and the fast corner together (FLOW_CORNERS), so
# that setup is repaired at the one and hold at the other. The derates then
# follow the slow corner, which only adds to the macro arcs at the fast one.
set corner_roles [list $corner_role]
if {[info exists ::env(FLOW_CORNERS)]} {
    set corner_roles $::env(FLOW_CORNERS)
}
set corner_option {}
if {[llength $corner_roles] > 1} {
    define_corners {*}$corner_roles
}
foreach role $corner_roles {
    set corner [dict get {slow SS typical TT fast FF} $role]
    if {[llength $corner_roles] > 1} {
        set corner_option [list -corner $role]
    }
    foreach vt {LVT SLVT} {
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    foreach macro $macro_masters {
        read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
    }
}
