include = "signoff/bfu.limits.toml"
design = "design.json"

[vars]
top_dir = "build/bfu"
lane_dir = "build/bfu_lane"

[files]
synth = "$top_dir/synth.v"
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

[[macro]]
name = "bfu_lane"
lef = "$lane_dir/views/bfu_lane.lef"
gds = "$lane_dir/final/bfu_lane.gds"
report = "build/signoff/bfu_lane/report.json"
lib = { slow = "$lane_dir/views/bfu_lane_ss.lib", typical = "$lane_dir/views/bfu_lane_tt.lib", fast = "$lane_dir/views/bfu_lane_ff.lib" }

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

# A bench that the design's own bench cannot be, because that one also runs on the netlists and may not
# bind into the design. It counts for coverage and mutants, not at a release. The other lane counts run
# in the lane's configuration, because the mutated top is flattened at eight lanes.
# Clock gate checks, with the RESULT_COUNT clear runs
[[extra_bench]]
top = "bfu_tb"
files = ["tb/bfu_gate_check.sv", "tb/bfu_tb.sv"]
plusargs = ["+test=backpressure", "+test=hold_phases", "+test=reset", "+test=result_count_pressure",
    "+test=count_clear_load", "+test=count_clear_result", "+test=count_clear_read", "+test=count_clear_reset"]

# Reset and scan edges: a packet offered in the first cycle of a reset, and a shift with evaluations in flight
[[extra_bench]]
top = "bfu_edge_tb"
files = ["tb/bfu_edge_tb.sv"]
plusargs = ["+test=reset_evaluate", "+test=reset_read", "+test=scan"]

# Release 2.0 goals
# The unit's power takes out the fixed 2 mW that the limits add to each of the 128 SRAMs for the IR-drop load,
# which reaches this level through the eight lanes' runs.
[[goal]]
figure = "workload_power_mw"
value = "power_mw - 128 * 2.0"
max = 215.0

# The top's own placed cells without taps, fill, decaps and the 342 spare cells of the hub's 18 groups
[[goal]]
figure = "placed_cells_without_spares"
value = "placed_cells - 342"
max = 29400

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.0
