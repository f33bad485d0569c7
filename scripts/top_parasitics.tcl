set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(FLAT_ENGINE_LEF)
read_def $::env(FLAT_TOP_DEF)

# extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLAT_TOP_SPEF)
