# the first NOR2 becomes an OR2, on the same pins
0,/\bNOR2x1_ASAP7_75t_L\b/s/\bNOR2x1_ASAP7_75t_L\b/OR2x2_ASAP7_75t_L/
