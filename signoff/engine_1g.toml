include = "signoff/engine_1g.limits.toml"
design = "designs/engine_1g.json"

[vars]
layout = "build/1g/engine"

[files]
synth = "$layout/synth/engine.v"
def = "$layout/final/engine.def"
gds = "$layout/final/engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/engine_1g.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/engine_1g.sdc"]
vars = { MODE = "shift" }

[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after the first placement"
