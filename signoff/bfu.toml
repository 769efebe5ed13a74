include = "signoff/bfu.limits.toml"
design = "design.json"

[files]
synth = "build/bfu/synth.v"
def = "build/bfu/final/bfu.def"
gds = "build/bfu/final/bfu.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfu.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/bfu.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "bfu_lane"
lef = "build/bfu_lane/views/bfu_lane.lef"
gds = "build/bfu_lane/final/bfu_lane.gds"
lib = { slow = "build/bfu_lane/views/bfu_lane_ss.lib", typical = "build/bfu_lane/views/bfu_lane_tt.lib", fast = "build/bfu_lane/views/bfu_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow"

# In func mode scan_en holds every scan flop on its functional input, so scan_in is never captured there.
# The SDC makes it a false path for that reason, and the equivalence check with scan_en at 0 proves it.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan input, captured only in shift mode; static in func mode"
