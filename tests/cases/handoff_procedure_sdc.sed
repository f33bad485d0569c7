# constraints that still call an installed SDC procedure and use a variable,
# as the project's own SDC does before it is written out plain
/^current_design /a\
source /opt/signoff/sdc.tcl\
set outside [at_mean_arrival clk]
0,/^set_input_delay \([0-9.]*\) -clock \[get_clocks {clk}\] -max -add_delay -reference_pin \[get_pins {[^}]*}\] /s//set_input_delay \1 -max -add_delay {*}$outside /
