include = "signoff/bfu_lane.limits.toml"
design = "designs/bfu_lane.json"

[files]
synth = "build/bfu_lane/synth.v"
def = "build/bfu_lane/final/bfu_lane.def"
gds = "build/bfu_lane/final/bfu_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfu_lane.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/bfu_lane.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow"

# Argument link: hub station 90, hub and channel wire 100, 110 per lane crossed
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.52]

[[timing.port]]
name = "hold"
input_ns = [0.0, 0.52]

[[timing.port]]
name = "arg_*"
input_ns = [0.0, 0.52]

# Result link: 110 per lane crossed, channel and hub wire 100, capture setup 30
[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.46]

# Feedthrough slots: 110 from each edge's arrival to the other
[[timing.port]]
name = "ftw_*"
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.413]

[[timing.port]]
name = "fte_*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.353]

# Scan: the top's port delay and 150 of channel wire
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.65]
output_ns = [0.0, 1.65]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0
