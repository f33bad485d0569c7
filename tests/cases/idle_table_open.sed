# Fault case for make idle-table-intent-fault: the table gate of each lane
# opens whenever the lane is not stalled (release 1.3's enable).
s/assign table_enable = (lookup_valid & ~stall_q) | rst_q | write_q;/assign table_enable = ~stall_q | rst_q | write_q;/
