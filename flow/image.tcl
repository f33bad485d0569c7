set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# display settings
set options {}
if {[info exists ::env(IMAGE_POWER)]} {
    lappend options {Nets/Power true} {Nets/Ground true}
} else {
    lappend options {Nets/Power false} {Nets/Ground false}
}

# congestion map
# The picture routes the placed DEF again, with the engine's layers and the
# same share of each layer left to detailed routing, because the layout
# database of the flow is not readable here.
if {[info exists ::env(IMAGE_CONGESTION)]} {
    source $platform/openRoad/make_tracks.tcl
    set_routing_layers -signal M2-M5 -clock M2-M5
    set_global_routing_layer_adjustment M2-M5 0.25
    global_route -skip_large_fanout_nets 1000 -allow_congestion
    lappend options [list "Heat Maps/Routing Congestion" true]
}

set arguments {}
foreach option $options {
    lappend arguments -display_option $option
}
set area {}
if {[info exists ::env(IMAGE_AREA)]} {
    set area [list -area $::env(IMAGE_AREA)]
}
save_image -resolution 0.1 {*}$area {*}$arguments $::env(IMAGE_PNG)
