include = "signoff/bfu.limits.toml"
design = "eco/design.json"

[vars]
top_dir = "build/bfu_r12"
start_dir = "build/bfu_eco1"
lane_dir = "build/bfu_lane_r12"
source_dir = "build/eco/src"

[files]
synth = "$start_dir/synth.v"
def = "$top_dir/final/bfu.def"
gds = "$top_dir/final/bfu.gds"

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

# The lane of release 1.2, with its spare groups
[[macro]]
name = "bfu_lane"
lef = "$lane_dir/views/bfu_lane.lef"
gds = "$lane_dir/final/bfu_lane.gds"
report = "build/signoff/bfu_lane_r12/report.json"
lib = { slow = "$lane_dir/views/bfu_lane_ss.lib", typical = "$lane_dir/views/bfu_lane_tt.lib", fast = "$lane_dir/views/bfu_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow, and by the ECO for its new registers"

# In func mode scan_en holds every scan flop on its functional input, so scan_in is never captured there.
# The SDC makes it a false path for that reason, and the equivalence check with scan_en at 0 proves it.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan input, captured only in shift mode; static in func mode"

# Clock gate checks on the patched RTL, as in the 1.0 configuration
[[extra_bench]]
top = "bfu_tb"
files = ["$source_dir/tb/bfu_gate_check.sv", "$source_dir/tb/bfu_tb.sv"]
plusargs = ["+test=backpressure +cases=build/eco/src/tests/cases/", "+test=hold_phases +cases=build/eco/src/tests/cases/",
    "+test=reset +cases=build/eco/src/tests/cases/", "+test=result_count_pressure +cases=build/eco/src/tests/cases/"]

# Release 1.2 adds spare groups to the hub of the routed 1.1 top, and moves none of its cells, ports or pins
[frozen]
start = "$start_dir/final/bfu.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The spare flops are new cells on the clock pins' list, but their clock pins are tied low, so the tree
# gains no sink until a fix uses one
except = ["spare_g*_sdfhx1_*"]
reason = "release 1.2 adds spare cells to the hub of the routed 1.1 top, with their tie cells and tie nets only; the spare flops are listed because the clock_tree check counts every new flop"

[[goal]]
figure = "cells_moved"
max = 0

# 18 groups of 14 spares, 4 tie-low cells and 1 tie-high cell
[[goal]]
figure = "cells_added"
max = 342
