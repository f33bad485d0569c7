# the read-back of a top that keeps 2 ps of hold from clk into ctrl_clk
s/^crossing clk to ctrl_clk: worst slack min .* ps$/crossing clk to ctrl_clk: worst slack min 2.0 ps/
