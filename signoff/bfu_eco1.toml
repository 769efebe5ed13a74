include = "signoff/bfu.limits.toml"
design = "eco/design.json"

[vars]
eco_dir = "build/bfu_eco1"
start_dir = "build/bfu"
lane_dir = "build/bfu_lane"
source_dir = "build/eco/src"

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

# The lane of release 1.0, unchanged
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

# The ECO starts from the routed 1.0 top and may add cells, but moves none of its cells, ports or pins
[frozen]
start = "$start_dir/final/bfu.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # The new registers and their clock gate, which join the hub's clock tree as new sinks
    "u_hub.u_registers.result_count*", "u_hub.u_registers.u_count_gate*",
    # Cells of the 1.0 cones that the patch replaces and that drive nothing after it
    # Listed as build/bfu_eco1/frozen_except.toml by scripts/eco_patch.py.
    "_30606_", "_30639_", "_30642_", "_30645_", "_30646_", "_30647_", "_30648_", "_30649_",
    "_30650_", "_30651_", "_30652_", "_30656_", "_30662_", "_30663_", "_30664_", "_30665_",
    "_30666_", "_30667_", "_30668_", "_30669_", "_30670_", "_30678_", "_30679_", "_30680_",
    "_30682_", "_30685_", "_30693_", "_30694_", "_30695_", "_30696_", "_30699_", "_30700_",
    "_30701_", "_30702_", "_30703_", "_30704_", "_30705_", "_30706_", "_30707_", "_30715_",
    "_30716_", "_30717_", "_30718_", "_30726_", "_30727_", "_30728_", "_30731_", "_30732_",
    "_30733_", "_30734_", "_30735_", "_30736_", "_30737_", "_30738_", "_30740_", "_30742_",
    "_30743_", "_30744_", "_30745_", "_30746_", "_30747_", "_30750_", "_30751_", "_30752_",
    "_30754_", "_30757_", "_30758_", "_30759_", "_30762_", "_30763_", "_30764_", "_30766_",
    "_30769_", "_30770_", "_30771_", "_30774_", "_30775_", "_30776_", "_30778_", "_30781_",
    "_30782_", "_30783_", "_30786_", "_30787_", "_30788_", "_30790_", "_30793_", "_30794_",
    "_30795_", "_30798_", "_30799_", "_30800_", "_30802_", "_30805_", "_30806_", "_30807_",
    "_30810_", "_30811_", "_30812_", "_30814_", "_30817_", "_30818_", "_30819_", "_30822_",
    "_30823_", "_30824_", "_30826_", "_30829_", "_30830_", "_30831_", "_30834_", "_30835_",
    "_30836_", "_30838_", "_30841_", "_30842_", "_30843_", "_30845_", "_30846_", "_30847_",
    "_30848_", "_30850_", "_30853_", "_30854_", "_30855_", "_30857_", "_30858_", "_30859_",
    "_30860_", "_30862_", "_30865_", "_30866_", "_30867_", "_30869_", "_30870_", "_30871_",
    "_30872_", "_30874_", "_30877_", "_30878_", "_30879_", "_30881_", "_30882_", "_30883_",
    "_30884_", "_30886_", "_30889_", "_30890_", "_30891_", "_30894_", "_30895_", "_30896_",
    "_30898_", "_30901_", "_30902_", "_30903_", "_30905_", "_30906_", "_30907_", "_30908_",
    "_30910_", "_30913_", "_30914_", "_30915_", "_30917_", "_30918_", "_30919_", "_30920_",
    "_30922_", "_30925_", "_30926_", "_30927_", "_30929_", "_30930_", "_30931_", "_30932_",
    "_30934_", "_30937_", "_30938_", "_30939_", "_30941_", "_30942_", "_30943_", "_30944_",
    "_30946_", "_30949_", "_30950_", "_30951_", "_30954_", "_30955_", "_30956_", "_30958_",
    "_30961_", "_30962_", "_30963_", "_30965_", "_30966_", "_30967_", "_30968_", "_30970_",
    "_30973_", "_30974_", "_30975_", "_30977_", "_30978_", "_30979_", "_30980_", "_30982_",
    "_30985_", "_30986_", "_30987_", "_30989_", "_30990_", "_30991_", "_30992_", "_30994_",
    "_30997_", "_30998_", "_30999_", "_31001_", "_31002_", "_31003_", "_31004_", "_31006_",
    "_31009_", "_31010_", "_31011_", "_31014_", "_31015_", "_36405_", "_36406_", "_36407_",
    "_36408_", "_36409_", "_36410_", "_36411_", "_36412_", "_36413_", "hold14954", "hold14955",
    "hold14965", "hold15024", "hold15203", "load_slew3989", "load_slew3990", "load_slew3992", "load_slew3994", "load_slew3995",
    "load_slew3996", "load_slew3997", "load_slew4957", "load_slew4958", "load_slew4959", "load_slew5110", "load_slew5111", "load_slew5114",
    "load_slew5117", "load_slew5118", "load_slew5310", "load_slew5311", "load_slew5314", "load_slew5317", "load_slew5318", "load_slew5764",
    "load_slew5765", "load_slew5770", "load_slew5774", "load_slew5776", "load_slew6952", "load_slew6957", "load_slew6959", "load_slew6963",
    "load_slew6964", "load_slew6965", "load_slew6966", "load_slew6968", "load_slew6975", "load_slew6976", "load_slew6977", "load_slew6978",
    "rebuffer2450", "rebuffer2451", "rebuffer2453", "rebuffer2454", "rebuffer2455", "rebuffer2456", "rebuffer2685", "rebuffer2686",
    "rebuffer2687", "rebuffer2689", "rebuffer2690", "rebuffer2691", "rebuffer2692", "rebuffer2937", "rebuffer3663", "rebuffer3664",
    "rebuffer3665", "rebuffer3744", "rebuffer3745", "rebuffer3746", "rebuffer3747", "rebuffer3748", "rebuffer3749", "rebuffer3750",
    "rebuffer3751", "rebuffer3752", "rebuffer3753", "rebuffer3754", "rebuffer3755", "rebuffer3756", "rebuffer3757", "rebuffer3758",
    "rebuffer3796", "rebuffer3817", "rebuffer3818", "rebuffer3820", "rebuffer3823", "rebuffer3824", "rebuffer3825", "rebuffer3826",
    "rebuffer3827", "rebuffer7613", "rebuffer7666", "rebuffer8055", "rebuffer8086", "rebuffer8265", "rebuffer8556", "rebuffer8557",
    "rebuffer8606", "rebuffer8635", "rebuffer8636", "rebuffer8637", "rebuffer8671", "rebuffer8696", "rebuffer8697", "rebuffer8698",
    "rebuffer8699", "remap8167", "remap8168", "remap8278", "remap8279",
]
reason = "release 1.1 patch on the routed 1.0 top: new registers and gate join the clock tree, replaced cones are removed"

[[goal]]
figure = "cells_moved"
max = 0

# The patched netlist's cones hold 363 cells and touch 701 nets, each of which may take one repair buffer
[[goal]]
figure = "cells_added"
max = 1064
