include = "signoff/bfu_lane.limits.toml"
design = "designs/bfu_lane.json"

[files]
synth = "build/bfu_lane/synth/bfu_lane.v"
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
