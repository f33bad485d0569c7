# a clock period that no layout of this design meets
s/^set period 1111$/set period 600/
