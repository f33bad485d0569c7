# deliberate faults for the placed-design check: a constraint on a port that
# does not exist, read after the real constraints
source constraints/engine.sdc
set_input_delay 10 -clock clk [get_ports no_such_port]
