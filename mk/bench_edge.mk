# Reset and scan edge testbench runs

BENCH_EDGE_DIR := $(BUILD)/bench_edge
BENCH_EDGE_SEED ?= 1
BENCH_EDGE_LANES := 8 5
BENCH_EDGE_RESET_TESTS := reset_evaluate reset_read
BENCH_EDGE_SCAN_TESTS := scan
BENCH_EDGE_TESTS := plain $(BENCH_EDGE_RESET_TESTS) $(BENCH_EDGE_SCAN_TESTS)
BENCH_EDGE_FILES := tb/bfu_edge_tb.sv tb/bfu_edge_lanes_tb.sv

# Eight lanes run the bench as its own top, as the sign-off does. Five lanes run it inside
# tb/bfu_edge_lanes_tb.sv, which sets the unit's LANES, because the simulator sets parameters of a top only.
bench_edge_top = $$( [ $(1) = 8 ] && echo bfu_edge_tb || echo bfu_edge_lanes_tb )

# RTL before the two mends, and the files of each
BENCH_EDGE_OLD := c45c7b4
BENCH_EDGE_RESET_FILES := rtl/bfu_hub_input.sv
BENCH_EDGE_SCAN_FILES := rtl/bfu_hub.sv rtl/bfu_hub_capture_station.sv rtl/bfu_hub_dispatch.sv \
	rtl/bfu_hub_result_fifo.sv rtl/bfu_lane_result.sv rtl/bfu_lane_scheduler.sv rtl/bfu_lane_table.sv

# Messages of the old assertion blocks that a shift with evaluations in flight sets off
BENCH_EDGE_SCAN_MISS := capture station loaded it\|plans in the capture cycle of its context

.PHONY: bench-edge bench-edge-bad

# $(call bench_edge_list,OUT,DIR,FILES): tb/bench.f with absolute paths and the edge bench in place of the
# design's bench, with FILES taken from DIR
define bench_edge_list
	@{ grep '^\$$' tb/bench.f; \
		awk -v root=$(CURDIR) '/^[$$\/+-]/ || !NF || $$0 == "tb/bfu_tb.sv" { next } { print root "/" $$0 }' tb/bench.f; \
		for file in $(BENCH_EDGE_FILES); do echo $(CURDIR)/$$file; done; } > $(1)
	@$(foreach file,$(3),sed -i 's#^$(CURDIR)/$(file)$$#$(abspath $(2))/$(notdir $(file))#' $(1);)
	@$(if $(3),test $$(grep -c '^$(abspath $(2))/' $(1)) -eq $(words $(3)))
	@echo "bench edge: file list $(1)$(if $(3), with $(words $(3)) files of $(2))"
endef

# $(call bench_edge_run,LIST,LANES,TEST,LOG): one run, which passes only on exit 0 and its pass line
bench_edge_run = $(call sim_run,$(1),$(call bench_edge_top,$(2)),$(BENCH_EDGE_SEED)) +test=$(3) > $(4) 2>&1 && \
	grep -qx "BENCH PASS" $(4) && ! grep -q "BENCH FAIL" $(4)

# Milliseconds since the shell variable START
bench_edge_ms = $$(( ($$(date +%s%N) - $(1)) / 1000000 ))

# Run every test at eight and five lanes
bench-edge:
	@mkdir -p $(BENCH_EDGE_DIR)
	$(call bench_edge_list,$(BENCH_EDGE_DIR)/bench.f)
	@failed=0; \
	for lanes in $(BENCH_EDGE_LANES); do \
		for test in $(BENCH_EDGE_TESTS); do \
			log=$(BENCH_EDGE_DIR)/$$test.$$lanes.log; \
			start=$$(date +%s%N); \
			echo "bench edge: $$test at $$lanes lanes, log $$log"; \
			if $(call bench_edge_run,$(BENCH_EDGE_DIR)/bench.f,$$lanes,$$test,$$log); then \
				echo "bench edge: $$test at $$lanes lanes pass in $(call bench_edge_ms,$$start) ms," \
					"`grep -m1 '^bfu_edge_tb: [0-9]' $$log | sed 's/^bfu_edge_tb: //'`"; \
			else \
				echo "bench edge: $$test at $$lanes lanes FAIL in $(call bench_edge_ms,$$start) ms"; \
				grep -m4 "^ERROR\|BENCH FAIL" $$log; \
				failed=$$((failed + 1)); \
			fi; \
		done; \
	done; \
	echo "bench edge: $$failed of $(words $(foreach lanes,$(BENCH_EDGE_LANES),$(BENCH_EDGE_TESTS))) runs failed"; \
	test $$failed -eq 0

# The same tests on the files of the commit before the mends, one mend at a time. Every reset test must fail
# on the old input stage, and the scan test on the old assertion blocks, while the plain run passes on both.
BENCH_EDGE_BAD := $(BENCH_EDGE_DIR)/bad

bench-edge-bad:
	@mkdir -p $(BENCH_EDGE_BAD)/reset $(BENCH_EDGE_BAD)/scan
	for file in $(BENCH_EDGE_RESET_FILES); do \
		git show $(BENCH_EDGE_OLD):$$file > $(BENCH_EDGE_BAD)/reset/$${file##*/} || exit 1; \
	done
	for file in $(BENCH_EDGE_SCAN_FILES); do \
		git show $(BENCH_EDGE_OLD):$$file > $(BENCH_EDGE_BAD)/scan/$${file##*/} || exit 1; \
	done
	@for file in $(BENCH_EDGE_RESET_FILES) $(BENCH_EDGE_SCAN_FILES); do \
		if cmp -s $$file $(BENCH_EDGE_BAD)/*/$${file##*/}; then \
			echo "bench edge bad: $$file is the same at $(BENCH_EDGE_OLD)"; exit 1; \
		fi; \
	done
	$(call bench_edge_list,$(BENCH_EDGE_BAD)/reset.f,$(BENCH_EDGE_BAD)/reset,$(BENCH_EDGE_RESET_FILES))
	$(call bench_edge_list,$(BENCH_EDGE_BAD)/scan.f,$(BENCH_EDGE_BAD)/scan,$(BENCH_EDGE_SCAN_FILES))
	@wrong=0; runs=0; \
	for lanes in $(BENCH_EDGE_LANES); do \
		for mend in reset scan; do \
			if [ $$mend = reset ]; then \
				tests="$(BENCH_EDGE_RESET_TESTS)"; miss="with rst_n low"; \
			else \
				tests="$(BENCH_EDGE_SCAN_TESTS)"; miss="$(BENCH_EDGE_SCAN_MISS)"; \
			fi; \
			for test in $$tests plain; do \
				log=$(BENCH_EDGE_BAD)/$$test.$$mend.$$lanes.log; \
				start=$$(date +%s%N); \
				runs=$$((runs + 1)); \
				echo "bench edge bad: $$test at $$lanes lanes on the old $$mend files, log $$log"; \
				if $(call bench_edge_run,$(BENCH_EDGE_BAD)/$$mend.f,$$lanes,$$test,$$log); then \
					if [ $$test = plain ]; then \
						echo "bench edge bad: plain at $$lanes lanes passes as it must," \
							"in $(call bench_edge_ms,$$start) ms"; \
					else \
						echo "bench edge bad: $$test at $$lanes lanes PASSES on the old $$mend files"; \
						wrong=$$((wrong + 1)); \
					fi; \
				elif [ $$test = plain ]; then \
					echo "bench edge bad: plain at $$lanes lanes FAIL on the old $$mend files"; \
					grep -m4 "^ERROR\|BENCH FAIL" $$log; \
					wrong=$$((wrong + 1)); \
				elif grep -m1 "$$miss" $$log; then \
					echo "bench edge bad: $$test at $$lanes lanes fails as it must," \
						"in $(call bench_edge_ms,$$start) ms, `grep -c "$$miss" $$log` lines like the one above"; \
				else \
					echo "bench edge bad: $$test at $$lanes lanes fails without the expected miss"; \
					grep -m4 "^ERROR\|BENCH FAIL" $$log; \
					wrong=$$((wrong + 1)); \
				fi; \
			done; \
		done; \
	done; \
	echo "bench edge bad: $$wrong of $$runs runs went the wrong way"; \
	test $$wrong -eq 0
