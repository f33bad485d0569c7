set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(ENGINE_VIEWS)/engine.lef
read_def $::env(IMAGE_DEF)

set options [list {Nets/Power false} {Nets/Ground false}]
if {[info exists ::env(IMAGE_POWER)]} {
    set options [list {Nets/Power true} {Nets/Ground true}]
}

set arguments {}
foreach option $options {
    lappend arguments -display_option $option
}
save_image -resolution 0.25 {*}$arguments $::env(IMAGE_PNG)
