# Release 1.3 sources and bench

include mk/eco.mk

R13_SRC := $(BUILD)/r13/src
R13_STAMP := $(BUILD)/r13/src.done
R13_INPUTS := $(BUILD)/r13/src.inputs
R13_BENCH := $(BUILD)/r13/bench
R13_BAD := $(BUILD)/r13/bad
R13_PATCHES = $(sort $(wildcard eco/r13/*.patch))
R13_TESTS := $(ECO_BENCH_TESTS) count_clear_load count_clear_result count_clear_read count_clear_reset

.PHONY: eco13-src eco13-bench eco13-bench-bad eco13-bench-bad-runs eco13-src-force

eco13-src: $(R13_STAMP)

eco13-src-force:

# Rewrite the input hash only when the 1.1 copy's inputs or a 1.3 patch changed, so dates alone redo nothing
$(R13_INPUTS): eco13-src-force | $(ECO_BENCH_STAMP)
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_BENCH_INPUTS) $(R13_PATCHES) mk/eco13.mk > $@.new
	@if cmp -s $@.new $@; then \
		rm $@.new; \
	else \
		mv $@.new $@; echo "eco13: 1.1 copy or patches changed"; \
	fi

# Copy the 1.1 copy and apply every patch in eco/r13/
$(R13_STAMP): $(R13_INPUTS) | $(ECO_BENCH_STAMP)
	@rm -f $@
	rm -rf $(R13_SRC)
	mkdir -p $(R13_SRC)
	cp -r $(ECO_BENCH_SRC)/rtl $(ECO_BENCH_SRC)/model $(ECO_BENCH_SRC)/tb $(ECO_BENCH_SRC)/tests $(R13_SRC)/
	find $(R13_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(R13_PATCHES); do \
		echo "eco13: applying $$patch"; \
		patch -p1 --batch --forward --no-backup-if-mismatch -d $(R13_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done

# Regenerate the vectors when the patches change the model
	@if diff -rq -x __pycache__ $(ECO_BENCH_SRC)/model $(R13_SRC)/model > /dev/null; then \
		echo "eco13: model unchanged, vectors kept"; \
	else \
		echo "eco13: model changed, generating vectors"; \
		$(PYTHON) $(R13_SRC)/model/gen_vectors.py --out $(R13_SRC)/tests/cases || exit 1; \
	fi

# Point the file lists and the vectors into this copy, since the copied lists name the 1.1 copy
	awk -v root=$(abspath $(R13_SRC)) '/^[$$\/+-]/ { print; next } NF { print root "/" $$0 }' tb/bench.f \
		> $(R13_SRC)/tb/bench.f
	echo "+cases=$(abspath $(R13_SRC))/tests/cases/" >> $(R13_SRC)/tb/bench.f
	{ grep '^\$$' tb/bench.f; \
		awk -v root=$(abspath $(R13_SRC)) 'NF { print root "/" $$0 }' tests/unit/hub/files.f; } \
		> $(R13_SRC)/tests/unit/hub/bench.f
	awk -v root=$(abspath $(R13_SRC)) '/^[$$\/+-]/ { print; next } NF { print root "/" $$0 }' tb/reset_xcheck.f \
		> $(R13_SRC)/tb/reset_xcheck.f
	touch $@

# Run the 1.1 tests, the clear tests and the hub bench on the 1.3 copy
eco13-bench: ECO_BENCH_TESTS := $(R13_TESTS)
eco13-bench: $(R13_STAMP)
	$(call eco_bench_runs,$(R13_SRC),$(R13_BENCH))

# The 1.3 benches on the 1.1 RTL must fail, on UNIT_INFO and on RESULT_COUNT after a clear
eco13-bench-bad: $(R13_STAMP)
	@mkdir -p $(R13_BAD)/tb $(R13_BAD)/tests/unit/hub
	sed 's#^$(abspath $(R13_SRC))/rtl/#$(abspath $(ECO_BENCH_SRC))/rtl/#' $(R13_SRC)/tb/bench.f > $(R13_BAD)/tb/bench.f
	sed 's#^$(abspath $(R13_SRC))/rtl/#$(abspath $(ECO_BENCH_SRC))/rtl/#' $(R13_SRC)/tests/unit/hub/bench.f \
		> $(R13_BAD)/tests/unit/hub/bench.f
	$(MAKE) --no-print-directory eco13-bench-bad-runs; test $$? -ne 0
	grep -m1 "count 0 tag 2, expected count 0 tag 2" $(R13_BAD)/logs/config.log
	grep -m1 "count 0 tag 3, expected count 0 tag 3" $(R13_BAD)/logs/result_count.log
	grep -m1 "count 0 tag 3, expected count 0 tag 3" $(R13_BAD)/logs/count_clear_load.log
	grep -m1 "count 0 tag 3, expected count 0 tag 3" $(R13_BAD)/logs/count_clear_result.log
	grep -m1 "count 0 tag 3, expected count 0 tag 3" $(R13_BAD)/logs/count_clear_read.log
	grep -m1 "count 0 tag 3, expected count 0 tag 3" $(R13_BAD)/logs/count_clear_reset.log
	grep -m1 "register block: a clear with a result gives count 4, expected 0" $(R13_BAD)/logs/hub.log
	grep -qx "BENCH PASS" $(R13_BAD)/logs/workload.log

eco13-bench-bad-runs: ECO_BENCH_TESTS := $(R13_TESTS)
eco13-bench-bad-runs:
	$(call eco_bench_runs,$(R13_BAD),$(R13_BAD)/logs)
