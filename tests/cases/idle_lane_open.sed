s/assign lane_enable = (lane_work & ~stall_q) | rst_q;/assign lane_enable = ~stall_q | rst_q;/
