# Equivalence checks

# Keep the Makefile's own default goal, since this file is read before its first rule
equiv_default_goal := $(.DEFAULT_GOAL)

EQUIV_DIR := $(BUILD)/equiv
EQUIV_THREADS := 4
EQUIV_JOB := $(PYTHON) tools/equiv_job.py
EQUIV_NETLIST_SCRIPT := tools/equiv_netlist.tcl

# Budgets: the search stops at EQUIV_WALL_S and the whole call is cut at EQUIV_TIMEOUT_S
# The search reports no answer at its budget, which fails the target like any other exit but 0.
EQUIV_WALL_S := 900
EQUIV_TIMEOUT_S := 1140

# SS libraries as in synthesis, the SRAM last
# The kit's path is resolved, because the checker refuses a path through a symbolic link.
EQUIV_LIB_DIR := $(realpath $(FLOW_HOME))/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,\
	$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
	$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
	$(EQUIV_LIB_DIR)/fakeram_256x64.lib

# Netlist sources: latest takes the last layout stage that is up to date, else synth.v
# A path to an .odb or a .v file picks that one instead.
LANE_EQUIV_SOURCE ?= latest

# The routed top is proved against the placed top, and the placed top against the RTL.
# Against the RTL at once, the routed netlist left the search with no answer at its budget,
# with and without the pulse rule (run 28).
TOP_EQUIV_SOURCE ?= $(BUILD)/bfu/3_3_detail_place.odb
TOP_ROUTE_EQUIV_SOURCE ?= $(BUILD)/bfu/6_1_final.odb

# $(call equiv_netlist,NAME,BUILD_DIR,SOURCE,FILE): write the netlist of SOURCE to NAME/FILE.v
define equiv_netlist
	@source="$(3)"; \
	if [ "$$source" = latest ]; then source=$$($(EQUIV_JOB) pick $(2)) || exit 1; fi; \
	echo "equiv: $(1) $(4) from $$source"; \
	echo "$$source" > $(EQUIV_DIR)/$(1)/$(4).source; \
	case "$$source" in \
	*.odb) EQUIV_INPUT=$$(realpath $$source) EQUIV_OUTPUT=$(abspath $(EQUIV_DIR))/$(1)/$(4).v \
		$(PNR) -exit $(EQUIV_NETLIST_SCRIPT) > $(EQUIV_DIR)/$(1)/$(4).log 2>&1 \
		|| { echo "equiv: $(1) $(4) not written, see $(EQUIV_DIR)/$(1)/$(4).log"; exit 1; } ;; \
	*.v) cp "$$source" $(EQUIV_DIR)/$(1)/$(4).v ;; \
	*) echo "equiv: $(1) source $$source is neither .odb nor .v"; exit 1 ;; \
	esac
endef

# $(call equiv_check,NAME): run the job of NAME, which passes on exit 0 alone
# The checker runs in the real folder with every input one folder below, which it requires.
define equiv_check
	@cd $$(realpath $(EQUIV_DIR)/$(1)) && start=$$(date +%s) && \
	timeout $(EQUIV_TIMEOUT_S) $(EQUIV) --config job.yaml > check.out 2>&1; \
	status=$$?; \
	grep -h "Verdict\|points that differ" check.out | sed 's/^.*\] //' | cut -c1-240; \
	echo "equiv: $(1) exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

# $(call equiv_run,NAME,TOP,BUILD_DIR,SOURCE,DESIGN_JSON,REFERENCE_OPTIONS,JOB_OPTIONS)
define equiv_run
	@echo "equiv: $(1) start"
	@rm -rf $(EQUIV_DIR)/$(1)
	@mkdir -p $(EQUIV_DIR)/$(1)/in

	@# Pick and write the netlist
	$(call equiv_netlist,$(1),$(3),$(4),netlist)

	@# Take the scan outputs off the netlist
	@$(EQUIV_JOB) strip $(EQUIV_DIR)/$(1)/netlist.v $(EQUIV_DIR)/$(1)/in/net.v --top $(2) --port scan_out

	@# Write the reference from the RTL
	@echo "equiv: $(1) reference"
	@$(SYNTH) ref --top $(2) $(6) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/$(1)/in/ref.findings \
		-o $(EQUIV_DIR)/$(1)/in/ref.v $$($(EQUIV_JOB) files $(5)) > $(EQUIV_DIR)/$(1)/ref.log 2>&1 \
		|| { echo "equiv: $(1) reference not written, see $(EQUIV_DIR)/$(1)/ref.log"; exit 1; }

	@# Copy the synthesis stages as hints
	@cp -r $(3)/synth_stages $(EQUIV_DIR)/$(1)/in/stages

	@# Write the job and run it
	@$(EQUIV_JOB) job $(EQUIV_DIR)/$(1)/job.yaml --top $(2) --reference in/ref.v --netlist in/net.v \
		--lib $(EQUIV_LIBS) --clock clk --zero scan_en --hints in/stages \
		--threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --report report.json --log check.log $(7)
	$(call equiv_check,$(1))
endef

.PHONY: lane-equiv top-equiv top-route-equiv top-chain-equiv

# Lane check without the pulse rule on clocks and clears
# The stitched chains join flops under different clock gates, and the rule then flags flop data pins as
# possible pulses (u_input.in_data[0] first), so with it the search ends with no answer at its budget.
LANE_EQUIV_JOB_OPTIONS ?= --control-rule off

lane-equiv:
	$(call equiv_run,lane,bfu_lane,$(BUILD)/bfu_lane,$(LANE_EQUIV_SOURCE),designs/bfu_lane.json,,$(LANE_EQUIV_JOB_OPTIONS))

top-equiv:
	$(call equiv_run,top,bfu,$(BUILD)/bfu,$(TOP_EQUIV_SOURCE),design.json,--blackbox bfu_lane)

# Routed top against placed top
equiv_comma := ,
EQUIV_LIB_LIST := $(subst ' ','$(equiv_comma) ',$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))
TOP_ROUTE_DIR := $(EQUIV_DIR)/top_route

top-route-equiv:
	@echo "equiv: top_route start"
	@rm -rf $(TOP_ROUTE_DIR)
	@mkdir -p $(TOP_ROUTE_DIR)/in

	@# Write both netlists and take their scan outputs off
	$(call equiv_netlist,top_route,$(BUILD)/bfu,$(TOP_EQUIV_SOURCE),placed)
	$(call equiv_netlist,top_route,$(BUILD)/bfu,$(TOP_ROUTE_EQUIV_SOURCE),routed)
	@# Drop the spare groups from both, since their tied clock pins count as clocks of their own
	@$(EQUIV_JOB) strip $(TOP_ROUTE_DIR)/placed.v $(TOP_ROUTE_DIR)/in/placed.v --top bfu --port scan_out --drop-prefix spare_g
	@$(EQUIV_JOB) strip $(TOP_ROUTE_DIR)/routed.v $(TOP_ROUTE_DIR)/in/routed.v --top bfu --port scan_out --drop-prefix spare_g

	@# Take the lane's box from the RTL, as the placed netlist's check does
	@$(SYNTH) ref --top bfu --blackbox bfu_lane $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--threads $(EQUIV_THREADS) -o $(TOP_ROUTE_DIR)/ref.v $$($(EQUIV_JOB) files design.json) \
		> $(TOP_ROUTE_DIR)/ref.log 2>&1 \
		|| { echo "equiv: top_route box not written, see $(TOP_ROUTE_DIR)/ref.log"; exit 1; }
	@cp $(TOP_ROUTE_DIR)/ref.v.boxes $(TOP_ROUTE_DIR)/in/boxes.v

	@# Write the job in the mode of the placed netlist's check, so that the two claims chain
	@# Registers paired by name need cloned_gates for the clock tree's copies of gates, and a fault then ends
	@# with no answer, while this mode needs no such rule and names the point that differs.
	@{ echo "input_paths:"; \
	echo "  - ['in/placed.v', 'in/boxes.v']"; \
	echo "  - ['in/routed.v', 'in/boxes.v']"; \
	echo "verilog_design1_top: 'bfu'"; \
	echo "verilog_design2_top: 'bfu'"; \
	echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	echo "mode: replace"; \
	echo "clock: ['clk']"; \
	echo "constants: {scan_en: 0}"; \
	echo "control_rule: on"; \
	echo "threads: $(EQUIV_THREADS)"; \
	echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	echo "report_json: 'report.json'"; \
	echo "log_file: 'check.log'"; } > $(TOP_ROUTE_DIR)/job.yaml
	$(call equiv_check,top_route)

# Routed top against the RTL, through the placed top
# The links run one after the other to keep to the thread count, and both must read the same placed netlist.
top-chain-equiv:
	@status=0; \
	$(MAKE) --no-print-directory top-equiv || status=1; \
	$(MAKE) --no-print-directory top-route-equiv || status=1; \
	if [ $$status -eq 0 ] && ! cmp -s $(EQUIV_DIR)/top/netlist.v $(TOP_ROUTE_DIR)/placed.v; then \
		echo "equiv: the two links read different placed netlists"; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "equiv: top chain passes"; else echo "equiv: top chain fails"; fi; \
	exit $$status

.DEFAULT_GOAL := $(equiv_default_goal)
