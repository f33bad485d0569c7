# Markers that the router left are mended, and the wiring is traced for opens
# and dead ends; both counts are printed.
puts "route markers left: [finish_route]"
puts "wiring faults: [check_wiring]"
