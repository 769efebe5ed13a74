# Release 1.1 ECO

# Patched sources and the testbench on them, read once even if included again
ifndef ECO_BENCH_MK
ECO_BENCH_MK := 1

ECO_BENCH_SRC := $(BUILD)/eco/src
ECO_BENCH_STAMP := $(BUILD)/eco/src.done
ECO_BENCH_INPUTS := $(BUILD)/eco/src.inputs
ECO_BENCH_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_BENCH_SOURCES = $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*' | sort)

ECO_BENCH_SEED ?= 1
ECO_BENCH_TESTS := workload random_gaps backpressure hold_phases config table2 directed reset min_reset \
	result_count result_count_pressure result_count_reset

.PHONY: eco-src eco-bench eco-bench-bad eco-bench-bad-runs eco-src-force

eco-src: $(ECO_BENCH_STAMP)

eco-src-force:

# Rewrite the input hash only when a patch or a source changed, so dates alone redo nothing
$(ECO_BENCH_INPUTS): eco-src-force
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_BENCH_PATCHES) $(ECO_BENCH_SOURCES) mk/eco.mk > $@.new
	@if cmp -s $@.new $@; then \
		rm $@.new; \
	else \
		mv $@.new $@; echo "eco: patches or sources changed"; \
	fi

# Copy the sources and apply every patch in eco/
$(ECO_BENCH_STAMP): $(ECO_BENCH_INPUTS)
	@rm -f $@
	rm -rf $(ECO_BENCH_SRC)
	mkdir -p $(ECO_BENCH_SRC)
	cp -r rtl model tb tests $(ECO_BENCH_SRC)/
	find $(ECO_BENCH_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_BENCH_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_BENCH_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done

# Regenerate the vectors when the patches change the model, since the vectors come from all of it
	@if diff -rq -x __pycache__ model $(ECO_BENCH_SRC)/model > /dev/null; then \
		echo "eco: model unchanged, vectors kept"; \
	else \
		echo "eco: model changed, generating vectors"; \
		$(PYTHON) $(ECO_BENCH_SRC)/model/gen_vectors.py --out $(ECO_BENCH_SRC)/tests/cases || exit 1; \
	fi

# Point the bench's file list and its vectors into the copy
	awk -v root=$(abspath $(ECO_BENCH_SRC)) '/^[$$\/+-]/ { print; next } NF { print root "/" $$0 }' tb/bench.f \
		> $(ECO_BENCH_SRC)/tb/bench.f
	echo "+cases=$(abspath $(ECO_BENCH_SRC))/tests/cases/" >> $(ECO_BENCH_SRC)/tb/bench.f

# List the hub's own bench in the copy, with the cell models that its clock gates need
	{ grep '^\$$' tb/bench.f; \
		awk -v root=$(abspath $(ECO_BENCH_SRC)) 'NF { print root "/" $$0 }' tests/unit/hub/files.f; } \
		> $(ECO_BENCH_SRC)/tests/unit/hub/bench.f
	touch $@

# $(call eco_bench_runs,SOURCE_DIR,LOG_DIR): every test of the design's bench and the hub's bench on one copy
# A run passes only with exit status 0 and its pass line, so a run that cannot start or hangs fails.
define eco_bench_runs
	@mkdir -p $(2)
	@failed=0; \
	for test in $(ECO_BENCH_TESTS); do \
		log=$(2)/$$test.log; \
		$(call sim_run,$(1)/tb/bench.f,bfu_tb,$(ECO_BENCH_SEED)) +test=$$test > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
			echo "eco bench: $$test pass ($$(grep -o '[0-9]* RESULT_COUNT reads checked' $$log || echo 'no RESULT_COUNT reads'))"; \
		else \
			echo "eco bench: $$test FAIL, status $$status, log $$log"; \
			grep -m4 "^ERROR\|^  F0" $$log; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	log=$(2)/hub.log; \
	$(call sim_run,$(1)/tests/unit/hub/bench.f,bfu_hub_tb,$(ECO_BENCH_SEED)) > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -qx "HUB PASS" $$log; then \
		echo "eco bench: hub pass"; \
	else \
		echo "eco bench: hub FAIL, status $$status, log $$log"; \
		grep -m4 -i "error\|HUB FAIL" $$log; \
		failed=$$((failed + 1)); \
	fi; \
	echo "eco bench: $$failed of $(words $(ECO_BENCH_TESTS) hub) runs failed"; \
	test $$failed -eq 0
endef

eco-bench: $(ECO_BENCH_STAMP)
	$(call eco_bench_runs,$(ECO_BENCH_SRC),$(BUILD)/eco/bench)

# The patched benches on the 1.0 RTL must fail, on UNIT_INFO and RESULT_COUNT
ECO_BENCH_BAD := $(BUILD)/eco/bad

eco-bench-bad: $(ECO_BENCH_STAMP)
	@mkdir -p $(ECO_BENCH_BAD)/tb $(ECO_BENCH_BAD)/tests/unit/hub
	sed 's#^$(abspath $(ECO_BENCH_SRC))/rtl/#$(CURDIR)/rtl/#' $(ECO_BENCH_SRC)/tb/bench.f > $(ECO_BENCH_BAD)/tb/bench.f
	sed 's#^$(abspath $(ECO_BENCH_SRC))/rtl/#$(CURDIR)/rtl/#' $(ECO_BENCH_SRC)/tests/unit/hub/bench.f \
		> $(ECO_BENCH_BAD)/tests/unit/hub/bench.f
	$(MAKE) --no-print-directory eco-bench-bad-runs; test $$? -ne 0
	grep -m1 "count 0 tag 2, expected count 0 tag 2" $(ECO_BENCH_BAD)/logs/result_count.log
	grep -m1 "count 0 tag 3, expected count 0 tag 3" $(ECO_BENCH_BAD)/logs/result_count.log
	grep -m1 "count 0 tag 3, expected count 0 tag 3" $(ECO_BENCH_BAD)/logs/reset.log
	grep -qx "BENCH PASS" $(ECO_BENCH_BAD)/logs/workload.log

eco-bench-bad-runs:
	$(call eco_bench_runs,$(ECO_BENCH_BAD),$(ECO_BENCH_BAD)/logs)

endif
