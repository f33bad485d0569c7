# engine timing views, one for each corner that the stage loads
foreach role $corner_roles {
    if {[llength $corner_roles] > 1} {
        read_liberty -corner $role $::env(ENGINE_VIEWS)/engine_$role.lib
    } else {
        read_liberty $::env(ENGINE_VIEWS)/engine_$role.lib
    }
}
