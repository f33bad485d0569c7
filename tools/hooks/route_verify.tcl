# The wiring is checked as it stands, with nothing mended: the rule check of
# the router and its trace for opens and dead ends. Both counts are printed.
set route_violations [detailed_route -check_only -output_drc $route_report]
puts "route violations: $route_violations"
puts "wiring faults: [check_wiring]"
