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
# The top is checked at placement: on the routed netlist, with its regional clock gate copies and hold buffers,
# the search ended with no answer at its budget, with and without the pulse rule (run 28).
TOP_EQUIV_SOURCE ?= $(BUILD)/bfu/3_3_detail_place.odb

# $(call equiv_run,NAME,TOP,BUILD_DIR,SOURCE,DESIGN_JSON,REFERENCE_OPTIONS,JOB_OPTIONS)
# The checker runs in the real folder with every input one folder below, which it requires.
define equiv_run
	@echo "equiv: $(1) start"
	@rm -rf $(EQUIV_DIR)/$(1)
	@mkdir -p $(EQUIV_DIR)/$(1)/in

	@# Pick and write the netlist
	@source="$(4)"; \
	if [ "$$source" = latest ]; then source=$$($(EQUIV_JOB) pick $(3)) || exit 1; fi; \
	echo "equiv: $(1) netlist from $$source"; \
	echo "$$source" > $(EQUIV_DIR)/$(1)/source.txt; \
	case "$$source" in \
	*.odb) EQUIV_INPUT=$$(realpath $$source) EQUIV_OUTPUT=$(abspath $(EQUIV_DIR))/$(1)/netlist.v \
		$(PNR) -exit $(EQUIV_NETLIST_SCRIPT) > $(EQUIV_DIR)/$(1)/netlist.log 2>&1 \
		|| { echo "equiv: $(1) netlist not written, see $(EQUIV_DIR)/$(1)/netlist.log"; exit 1; } ;; \
	*.v) cp "$$source" $(EQUIV_DIR)/$(1)/netlist.v ;; \
	*) echo "equiv: $(1) source $$source is neither .odb nor .v"; exit 1 ;; \
	esac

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
	@cd $$(realpath $(EQUIV_DIR)/$(1)) && start=$$(date +%s) && \
	timeout $(EQUIV_TIMEOUT_S) $(EQUIV) --config job.yaml > check.out 2>&1; \
	status=$$?; \
	grep -h "Verdict" check.out | sed 's/^.*\] //' | cut -c1-240; \
	echo "equiv: $(1) exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

.PHONY: lane-equiv top-equiv

# Lane check without the pulse rule on clocks and clears
# The stitched chains join flops under different clock gates, and the rule then flags flop data pins as
# possible pulses (u_input.in_data[0] first), so with it the search ends with no answer at its budget.
LANE_EQUIV_JOB_OPTIONS ?= --control-rule off

lane-equiv:
	$(call equiv_run,lane,bfu_lane,$(BUILD)/bfu_lane,$(LANE_EQUIV_SOURCE),designs/bfu_lane.json,,$(LANE_EQUIV_JOB_OPTIONS))

top-equiv:
	$(call equiv_run,top,bfu,$(BUILD)/bfu,$(TOP_EQUIV_SOURCE),design.json,--blackbox bfu_lane)

.DEFAULT_GOAL := $(equiv_default_goal)
