set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# libraries
# Spares are LVT, so the other thresholds are not read at all.
set libs {}
foreach group {SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_$group
}
read_liberty {*}$libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# spare types only
# Every cell is barred and then the spare types are freed, beside the flop and
# the clock gate of the engine netlist and the tie cells that every cluster has.
set_dont_use *
unset_dont_use [concat $::env(SYNTH_SPARES) DFFHQNx1_ASAP7_75t_L ICGx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L]

# registers
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top -include rtl {*}$::env(SYNTH_FILES)
read_sdc -read_dir constraints $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_checks -path_count 12 -to [get_pins {llr_high*/D}] > $out/cone_paths.rpt
