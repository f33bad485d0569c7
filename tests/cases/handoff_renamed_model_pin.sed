# a timing model whose stall pin has lost its name, as if written from another netlist
s/^    pin("stall") {$/    pin("stall_n") {/
