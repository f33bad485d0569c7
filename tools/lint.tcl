# elaboration only, with a constant index past the end of a vector or array an error
read_rtl -index_errors -top $::env(LINT_TOP) {*}$::env(LINT_FILES)
link_design $::env(LINT_TOP)
puts "lint: $::env(LINT_TOP) elaborated"
