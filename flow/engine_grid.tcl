add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# Rails follow the rows on M1, doubled on M2 as the cell library expects. M3
# straps shorten the rails between the M5 straps, which carry the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.36 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}

# macro grid
# The macros bring their supply on M4 rails, which the M5 straps cross.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# every macro and row reaches both supplies
check_power_grid -net VDD
check_power_grid -net VSS
