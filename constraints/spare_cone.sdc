set_units -time ps -capacitance fF

# clk
# lane_clk is the lane's gated copy of clk, so both ports carry the one clock.
create_clock -name clk -period 1000 [get_ports {clk lane_clk}]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
set_case_analysis 0 [get_ports scan_en]

# ports
# The inputs come from registers of the lane and the outputs are registers,
# so the ports take a register's delay only.
set inputs [get_ports {rst_q stall_q combine_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
set_input_delay -clock clk -max 80 $inputs
set_input_delay -clock clk -min 0 $inputs
set_load 2 [get_ports llr_*]
set_output_delay -clock clk -max 0 [get_ports llr_*]
set_output_delay -clock clk -min 0 [get_ports llr_*]
