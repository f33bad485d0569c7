# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# typical-only macro views
# The macros have a typical view only, so they get 10% each way. At the slow
# corner the late side is also scaled by 1.5, the kit's SS/TT cell ratio, so that
# a macro path closed here still holds once the memories are characterized at SS.
set macro_late 1.10
if {$corner_role eq "slow"} {
    set macro_late [expr {1.10 * 1.5}]
}
foreach macro $macro_cells {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late $macro_late [get_lib_cells */$macro]
    set_timing_derate -cell_check -late $macro_late [get_lib_cells */$macro]
}
