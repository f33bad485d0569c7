# a clock period that no layout of this design meets
s/^set period [0-9]*$/set period 600/
