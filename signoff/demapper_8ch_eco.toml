include = "signoff/demapper_8ch.limits.toml"
design = "designs/demapper_8ch_eco.json"
# ctrl_clk is clk divided by two outside the block, so the two keep a fixed phase
related_clocks = [["clk", "ctrl_clk"]]

[vars]
layout = "build/8ch/demapper"
eco_layout = "build/8ch/eco/demapper"
engine = "build/1g/eco/engine"
engine_report = "build/signoff/engine_1g_eco/report.json"

# the top's own logic is unchanged and the engine is a macro in its netlist, so the base netlist stands
[files]
synth = "$layout/synth/demapper.v"
def = "$eco_layout/final/demapper.def"
gds = "$eco_layout/final/demapper.gds"

# the top's DEF is the base's byte for byte, which sign-off refuses as a start,
# so the netlist is held here against the base's routed netlist, and the layout
# by make eco-targets
[frozen]
start = "$layout/7_route.v"
keep = ["ports", "netlist", "clock_tree", "logic"]

[[mode]]
name = "func"
sdc = ["constraints/demapper_1g.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/demapper_1g.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "engine"
lef = "$engine/views/engine.lef"
gds = "$engine/final/engine.gds"
lib = { slow = "$engine/views/engine_slow.lib", fast = "$engine/views/engine_fast.lib", typical = "$engine/views/engine_typical.lib" }
report = "$engine_report"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after the first placement"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each through a two-flop synchronizer in its own domain"

[[allow]]
what = "constant_output"
names = ["m_axis_tkeep[0]", "m_axis_tkeep[1]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "every egress beat carries at least four LLRs, so its first two bytes are always kept; the slave answers only OKAY or SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte address bits below the word are not decoded"
