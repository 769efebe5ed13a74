include = "signoff/bfu_lane.limits.toml"
design = "designs/bfu_lane.json"

[vars]
lane_dir = "build/bfu_lane"

[files]
synth = "$lane_dir/synth.v"
def = "$lane_dir/final/bfu_lane.def"
gds = "$lane_dir/final/bfu_lane.gds"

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

# Argument link: hub station 90, hub and channel wire 100, 180 per lane crossed
[[timing.port]]
name = "rst_n"
input_ns = [0.06, 0.73]

[[timing.port]]
name = "hold"
input_ns = [0.06, 0.73]

[[timing.port]]
name = "arg_*"
input_ns = [0.06, 0.73]

# Result link: 180 per lane crossed, channel and hub wire 100, capture setup 30
[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.67]

# Feedthrough slots: 220 from each edge's arrival to the other (180 at the top and the clock pessimism of a lane-level arc)
[[timing.port]]
name = "ftw_*"
input_ns = [0.06, 0.55]
output_ns = [0.0, 0.163]

[[timing.port]]
name = "fte_*"
input_ns = [0.06, 0.49]
output_ns = [0.0, 0.103]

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

# Benches that the design's own bench cannot be, because it also runs on the netlists: it may neither
# override LANES nor bind into the design. They count for coverage and mutants, not at a release.
# Clock gate checks at eight lanes
[[extra_bench]]
top = "bfu_tb"
files = ["rtl/bfu.sv", "rtl/bfu_hub*.sv", "tb/bfu_gate_check.sv", "tb/bfu_tb.sv"]
plusargs = ["+test=backpressure", "+test=hold_phases", "+test=reset"]

# Five and seven lanes, whose uneven dispatch slots let hold start in cycles of a lane's frame that the
# four-cycle slots of eight lanes never give
[[extra_bench]]
top = "bfu_tb"
files = ["rtl/bfu.sv", "rtl/bfu_hub*.sv", "tb/bfu_gate_check.sv", "tb/bfu_tb.sv"]
defines = ["BENCH_LANES=5"]
plusargs = ["+test=workload", "+test=random_gaps", "+test=backpressure", "+test=hold_phases"]

[[extra_bench]]
top = "bfu_tb"
files = ["rtl/bfu.sv", "rtl/bfu_hub*.sv", "tb/bfu_gate_check.sv", "tb/bfu_tb.sv"]
defines = ["BENCH_LANES=7"]
plusargs = ["+test=workload", "+test=random_gaps", "+test=backpressure", "+test=hold_phases"]

# Release 2.0 goals
# Power goes without the fixed 2 mW that the limits add to each of the 16 SRAMs for the IR-drop load, so that
# the goal reads the workload and the IR drop keeps the full-rate load.
[[goal]]
figure = "workload_power_mw"
value = "power_mw - 16 * 2.0"
max = 26.0

# Placed cells without taps, fill, decaps and the 285 spare cells of the lane's 15 groups
[[goal]]
figure = "placed_cells_without_spares"
value = "placed_cells - 285"
max = 50300

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.0
