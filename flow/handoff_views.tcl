source flow/handoff_layout.tcl
set spef $out/${level}_$corner_role.spef

# parasitics
# The kit has one set of extraction rules, so the SPEF of the three corners
# agree to rounding and differ only in the order of their coupling entries.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef

# The timer sees the extracted wires only once the SPEF is read back. It is
# read again after the constraints, because a load set after the first read
# does not reach the nets' reduced models.
read_spef $spef
read_sdc $constraints
read_spef $spef

# timing model
# The constraints come without driving cells (NO_DRIVING_CELL), which the
# model would otherwise count into every arc from the clock port.
write_timing_model -library_name ${library}_$corner_role $out/${level}_$corner_role.lib

# abstract and netlist
# The netlist leaves out fill, decap and tap cells, which have no logic and
# no timing view, so that a timer reads it without black boxes.
if {$corner_role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    name_grade $out/$level.lef #
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/$level.v
    name_grade $out/$level.v //
}
