# Extra testbench runs

BENCH_EXTRA_DIR := $(BUILD)/bench_extra
BENCH_EXTRA_SEED ?= 1
BENCH_EXTRA_TESTS := count_clear_load count_clear_result count_clear_read count_clear_reset

.PHONY: bench-extra bench-extra-bad bench-extra-lists

# $(call bench_extra_list,OUT,LIST,REGISTERS): a file list with absolute paths and the cell models of tb/bench.f
# REGISTERS replaces rtl/bfu_hub_registers.sv in the list.
define bench_extra_list
	{ grep '^\$$' tb/bench.f; \
		awk -v root=$(CURDIR) '/^[$$\/+-]/ || !NF { next } { print root "/" $$0 }' $(2); } \
		| sed 's#^$(CURDIR)/rtl/bfu_hub_registers.sv$$#$(abspath $(3))#' > $(1)
endef

# $(call bench_extra_run,LIST,TOP,PLUSARGS,LOG,PASS_LINE): one run, which passes only on exit 0 and its pass line
bench_extra_run = $(call sim_run,$(1),$(2),$(BENCH_EXTRA_SEED)) $(3) > $(4) 2>&1 && grep -qx "$(5)" $(4) && \
	! grep -q "BENCH FAIL\|HUB FAIL" $(4)

# Write the file lists of both benches on the project's register file
bench-extra-lists:
	@mkdir -p $(BENCH_EXTRA_DIR)
	$(call bench_extra_list,$(BENCH_EXTRA_DIR)/bench.f,tb/bench.f,rtl/bfu_hub_registers.sv)
	$(call bench_extra_list,$(BENCH_EXTRA_DIR)/hub.f,tests/unit/hub/files.f,rtl/bfu_hub_registers.sv)

# Run the RESULT_COUNT clear tests on the whole unit, then the hub's own bench
bench-extra: bench-extra-lists
	@failed=0; \
	for test in $(BENCH_EXTRA_TESTS); do \
		log=$(BENCH_EXTRA_DIR)/$$test.log; \
		echo "bench extra: $$test, log $$log"; \
		if $(call bench_extra_run,$(BENCH_EXTRA_DIR)/bench.f,bfu_tb,+test=$$test,$$log,BENCH PASS); then \
			echo "bench extra: $$test pass"; \
		else \
			echo "bench extra: $$test FAIL"; grep -m4 "^ERROR\|^  F0\|%Error" $$log; failed=$$((failed + 1)); \
		fi; \
	done; \
	log=$(BENCH_EXTRA_DIR)/hub.log; \
	echo "bench extra: hub, log $$log"; \
	if $(call bench_extra_run,$(BENCH_EXTRA_DIR)/hub.f,bfu_hub_tb,,$$log,HUB PASS); then \
		grep "RESULT_COUNT reads checked" $$log; echo "bench extra: hub pass"; \
	else \
		echo "bench extra: hub FAIL"; grep -m4 -i "error\|HUB FAIL" $$log; failed=$$((failed + 1)); \
	fi; \
	echo "bench extra: $$failed of $(words $(BENCH_EXTRA_TESTS) hub) runs failed"; \
	test $$failed -eq 0

# The same runs on the 1.1 register file, which counts results but has no clear, so every run must fail
# The file is made by taking release 1.3's register patch, kept in commit b44b408, back off a copy. The
# workload run must still pass, to show that the failures come from the tests and not from a broken list.
BENCH_EXTRA_BAD := $(BENCH_EXTRA_DIR)/bad
BENCH_EXTRA_BAD_REGISTERS := $(BENCH_EXTRA_BAD)/bfu_hub_registers.sv

bench-extra-bad:
	@mkdir -p $(BENCH_EXTRA_BAD)
	cp rtl/bfu_hub_registers.sv $(BENCH_EXTRA_BAD_REGISTERS)
	git show b44b408:eco/r13/rtl.patch > $(BENCH_EXTRA_BAD)/clear.patch
	patch --batch --reverse --no-backup-if-mismatch $(BENCH_EXTRA_BAD_REGISTERS) $(BENCH_EXTRA_BAD)/clear.patch
	! grep -q "count_clear" $(BENCH_EXTRA_BAD_REGISTERS)
	$(call bench_extra_list,$(BENCH_EXTRA_BAD)/bench.f,tb/bench.f,$(BENCH_EXTRA_BAD_REGISTERS))
	$(call bench_extra_list,$(BENCH_EXTRA_BAD)/hub.f,tests/unit/hub/files.f,$(BENCH_EXTRA_BAD_REGISTERS))
	@wrong=0; \
	for test in $(BENCH_EXTRA_TESTS); do \
		log=$(BENCH_EXTRA_BAD)/$$test.log; \
		if $(call bench_extra_run,$(BENCH_EXTRA_BAD)/bench.f,bfu_tb,+test=$$test,$$log,BENCH PASS); then \
			echo "bench extra bad: $$test passes on the 1.1 registers"; wrong=$$((wrong + 1)); \
		elif grep -m1 "count 0 tag 3, expected count 0 tag 3" $$log; then \
			echo "bench extra bad: $$test fails as it must"; \
		else \
			echo "bench extra bad: $$test fails without a RESULT_COUNT miss, log $$log"; wrong=$$((wrong + 1)); \
		fi; \
	done; \
	log=$(BENCH_EXTRA_BAD)/hub.log; \
	if $(call bench_extra_run,$(BENCH_EXTRA_BAD)/hub.f,bfu_hub_tb,,$$log,HUB PASS); then \
		echo "bench extra bad: hub passes on the 1.1 registers"; wrong=$$((wrong + 1)); \
	elif grep -m1 "register block: a clear with a result gives count [1-9]" $$log; then \
		echo "bench extra bad: hub fails as it must"; \
	else \
		echo "bench extra bad: hub fails without the clear miss, log $$log"; wrong=$$((wrong + 1)); \
	fi; \
	log=$(BENCH_EXTRA_BAD)/workload.log; \
	if $(call bench_extra_run,$(BENCH_EXTRA_BAD)/bench.f,bfu_tb,+test=workload,$$log,BENCH PASS); then \
		echo "bench extra bad: workload passes on the 1.1 registers"; \
	else \
		echo "bench extra bad: workload FAIL, log $$log"; wrong=$$((wrong + 1)); \
	fi; \
	echo "bench extra bad: $$wrong of $(words $(BENCH_EXTRA_TESTS) hub workload) runs went the wrong way"; \
	test $$wrong -eq 0

# Operand selection check: the design's bench runs, each with a monitor bound into every lane's scheduler
# that fails an edge at which more than one context matches the plan slot (tests/monitors/bfu_select_check.sv)
SELECT_CHECK_DIR := $(BUILD)/select_check
SELECT_CHECK_TESTS := $(shell $(PYTHON) -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
SELECT_CHECK_MONITOR := tests/monitors/bfu_select_check.sv

.PHONY: select-check select-check-bad

# $(call select_check_list,OUT,SCHEDULER): the bench's file list with the monitor, SCHEDULER in place of the lane's
define select_check_list
	$(call bench_extra_list,$(1),tb/bench.f,rtl/bfu_hub_registers.sv)
	sed -i 's#^$(CURDIR)/rtl/bfu_lane_scheduler.sv$$#$(abspath $(2))#' $(1)
	echo $(abspath $(SELECT_CHECK_MONITOR)) >> $(1)
endef

select-check:
	@mkdir -p $(SELECT_CHECK_DIR)
	$(call select_check_list,$(SELECT_CHECK_DIR)/bench.f,rtl/bfu_lane_scheduler.sv)
	@failed=0; \
	for test in $(SELECT_CHECK_TESTS); do \
		log=$(SELECT_CHECK_DIR)/$$test.log; \
		if $(call bench_extra_run,$(SELECT_CHECK_DIR)/bench.f,bfu_tb,+test=$$test,$$log,BENCH PASS) && \
				grep -qx "SELECT CHECK PASS" $$log; then \
			echo "select check: $$test pass, `grep -m1 'edges with one' $$log | cut -d: -f2`"; \
		else \
			echo "select check: $$test FAIL, log $$log"; grep -m3 "select check\|BENCH FAIL\|%Error" $$log; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "select check: $$failed of $(words $(SELECT_CHECK_TESTS)) runs failed"; \
	test $$failed -eq 0

# The same monitor on a scheduler whose plan ignores the contexts' frames, which must fail it
select-check-bad:
	@mkdir -p $(SELECT_CHECK_DIR)/bad
	sed 's/ & (context_frame\[n\] == slot_frame)//' rtl/bfu_lane_scheduler.sv > $(SELECT_CHECK_DIR)/bad/bfu_lane_scheduler.sv
	! cmp -s rtl/bfu_lane_scheduler.sv $(SELECT_CHECK_DIR)/bad/bfu_lane_scheduler.sv
	$(call select_check_list,$(SELECT_CHECK_DIR)/bad/bench.f,$(SELECT_CHECK_DIR)/bad/bfu_lane_scheduler.sv)
	@log=$(SELECT_CHECK_DIR)/bad/workload.log; \
	$(call sim_run,$(SELECT_CHECK_DIR)/bad/bench.f,bfu_tb,$(BENCH_EXTRA_SEED)) +test=workload > $$log 2>&1; \
	if grep -m1 "selects more than one context" $$log && grep -qx "SELECT CHECK FAIL" $$log; then \
		echo "select check bad: fails as it must"; \
	else \
		echo "select check bad: the monitor missed the frame-blind plan, log $$log"; exit 1; \
	fi
