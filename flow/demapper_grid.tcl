add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The rows of the west strip and the centre region get the engine's own
# scheme of M1 and M2 rails, M3 straps and M5 straps. M6 and M7 straps cover
# the whole strip and carry the supply pins on M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.36 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs M6 to M7 cuts closer than the kit's via spacing, so the pitch of the cuts is set here
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# engines
# Each engine brings its supply on the M5 straps of its own grid, which the
# top's M6 straps cross.
define_pdn_grid -name engines -macro -cells engine -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M5 M6}

# memories
# The memories bring their supply on M4 rails, which the M5 straps cross.
define_pdn_grid -name memories -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1 2 1 2}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
