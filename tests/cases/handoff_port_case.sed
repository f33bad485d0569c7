# shift-mode constraints in their old form, with scan_en held at its port,
# which holds the clock gates' test enables too
/^set_case_analysis 1 \[get_pins /d
/^set_timing_derate -early /i\
set_case_analysis 1 [get_ports {scan_en}]
