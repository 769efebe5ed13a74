# Release 1.3 top
include = "signoff/bfu.limits.toml"
design = "eco/r13/design.json"

[vars]
eco_dir = "build/bfu_r13"
start_dir = "build/bfu_r12"
lane_dir = "build/bfu_lane_r12"
source_dir = "build/r13/src"

[files]
synth = "$eco_dir/synth.v"
def = "$eco_dir/final/bfu.def"
gds = "$eco_dir/final/bfu.gds"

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

# The lane of release 1.2, with its spare groups, signed off at its own level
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
reason = "scan flops and chains are added by the layout flow, and by the release 1.1 ECO for its new registers"

# In func mode scan_en holds every scan flop on its functional input, so scan_in is never captured there.
# The SDC makes it a false path for that reason, and the equivalence check with scan_en at 0 proves it.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan input, captured only in shift mode; static in func mode"

# Clock gate checks on the 1.3 copy, with the RESULT_COUNT clear runs
[[extra_bench]]
top = "bfu_tb"
files = ["$source_dir/tb/bfu_gate_check.sv", "$source_dir/tb/bfu_tb.sv"]
plusargs = ["+test=backpressure +cases=build/r13/src/tests/cases/", "+test=hold_phases +cases=build/r13/src/tests/cases/",
    "+test=reset +cases=build/r13/src/tests/cases/", "+test=result_count_pressure +cases=build/r13/src/tests/cases/",
    "+test=count_clear_load +cases=build/r13/src/tests/cases/", "+test=count_clear_result +cases=build/r13/src/tests/cases/",
    "+test=count_clear_read +cases=build/r13/src/tests/cases/", "+test=count_clear_reset +cases=build/r13/src/tests/cases/"]

# Release 1.3 is a metal-only change on the routed 1.2 top: it rewires spare cells and keeps every cell in place
[frozen]
start = "$start_dir/final/bfu.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# List the spare cells that the change rewires, by the names that the frozen check prints, once the layout exists
except = []
reason = "release 1.3 rewires spare cells of the routed 1.2 hub in metal only, and adds, removes, resizes or moves no cell"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
