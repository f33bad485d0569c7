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

# ctrl_clk
# ctrl_clk is divided from clk outside the block and rises with every other
# rising edge of clk. It enters on its own port, so it is a second primary
# clock, timed synchronous with clk.
set control_period [expr {2 * $period}]
if {$mode eq "shift"} {
    set control_period $period
}
create_clock -name ctrl_clk -period $control_period -waveform [list 0 [expr {$control_period / 2}]] [get_ports ctrl_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {![info exists ::env(NO_DRIVING_CELL)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ctrl_clk}]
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

set macro_cells {fakeram_256x128}
source constraints/derates.sdc

# ports
set inputs [get_ports {rst_n ctrl_rst_n scan_in* s_axis_t* m_axis_tready s_axil_*}]
set outputs [all_outputs]
if {![info exists ::env(NO_DRIVING_CELL)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
}
set_load 10 $outputs
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set control_side [at_mean_arrival ctrl_clk]

# resets
# rst_n and ctrl_rst_n are asynchronous and each enters a two-flop synchronizer
# in its own domain, so no clock relation holds on them. The bound keeps each
# within one core period of the synchronizer, so the stated minimum reset
# lengths count from the pin, and hold is not checked on an asynchronous edge.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]

# scan
# The tester drives and samples the scan ports only while the chains shift.
# In functional mode they carry nothing that is used, but they stay timed
# within one core cycle, with a small outside share, because the chains of the
# east engines cross the whole strip to the west edge.
set scan_budget 500
if {$mode eq "func"} {
    set scan_budget 100
}
set_input_delay {*}$core_side -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_side -min 0 [get_ports scan_in*]
set_output_delay {*}$core_side -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_out*]

# scan enable in shift mode
# The clock gates' test enables are left free of case values, so scan_en is
# timed to them like the scan data.
if {$mode eq "shift"} {
    if {![info exists ::env(NO_DRIVING_CELL)]} {
        set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports scan_en]
    }
    set_input_delay {*}$core_side -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core_side -min 0 [get_ports scan_en]
}

# ingress from the flash channel fabric
set_input_delay {*}$core_side -max 500 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$core_side -min 0 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_output_delay {*}$core_side -max 500 [get_ports s_axis_tready]
set_output_delay {*}$core_side -min 0 [get_ports s_axis_tready]

# egress to the LDPC decoder cluster
set_input_delay {*}$core_side -max 445 [get_ports m_axis_tready]
set_input_delay {*}$core_side -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_side -max 445 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_side -min 0 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast}]

# control
set control_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$control_side -max 1100 $control_inputs
set_input_delay {*}$control_side -min 0 $control_inputs
set_output_delay {*}$control_side -max 1100 $control_outputs
set_output_delay {*}$control_side -min 0 $control_outputs
