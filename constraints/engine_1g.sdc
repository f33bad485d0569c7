set_units -time ps -capacitance fF

set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
}

# clk
set period 1000
if {$mode eq "shift"} {
    set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {![info exists ::env(NO_DRIVING_CELL)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

# scan enable
# scan_en is static in each mode: low in functional mode, high while the chains shift.
if {$mode eq "shift"} {
    source constraints/scan_enable.sdc
    # Every load of scan_en behind its buffer tree is held at 1, but the clock
    # gates' test enables (SE) are left free. A case value on SE settles the
    # conditions of the gate's clock arcs, and the timer then passes no rising
    # edge to GCLK and leaves every register behind the gate unclocked.
    dict for {value pins} [scan_enable_loads [get_nets -quiet scan_en] 1] {
        if {[llength $pins]} {
            set_case_analysis $value [get_pins $pins]
        }
    }
} else {
    set_case_analysis 0 [get_ports scan_en]
}

set macro_cells {fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46}
source constraints/derates.sdc

# ports
# The top keeps 60% of the core period on each side of the engine pins.
set inputs [get_ports {rst stall scan_in* cell_* table_*}]
set outputs [get_ports {scan_out* llr_*}]
if {![info exists ::env(NO_DRIVING_CELL)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
}
set_load 4 $outputs
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 600

# control and scan
set_input_delay {*}$outside -max $budget [get_ports {rst stall scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst stall scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan enable in shift mode
# The clock gates' test enables are left free of case values, so scan_en is
# timed to them like the other control inputs.
if {$mode eq "shift"} {
    if {![info exists ::env(NO_DRIVING_CELL)]} {
        set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports scan_en]
    }
    set_input_delay {*}$outside -max $budget [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# group input
set_input_delay {*}$outside -max $budget [get_ports cell_*]
set_input_delay {*}$outside -min 0 [get_ports cell_*]

# table broadcast
set_input_delay {*}$outside -max $budget [get_ports table_*]
set_input_delay {*}$outside -min 0 [get_ports table_*]

# llr output
set_output_delay {*}$outside -max $budget [get_ports llr_*]
set_output_delay {*}$outside -min 0 [get_ports llr_*]
