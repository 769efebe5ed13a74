# Project checks on the release 1.1 ECO

ECO_SIGNOFF_DIR := $(BUILD)/signoff/bfu_eco1
ECO_CHECKS_DIR := $(BUILD)/checks_eco1
ECO_RESET_LIST := $(ECO_BENCH_SRC)/tb/reset_xcheck.f

.PHONY: eco-checks

# The reset check's file list, pointed at the patched RTL
$(ECO_RESET_LIST): $(ECO_BENCH_STAMP) tb/reset_xcheck.f
	awk -v root=$(abspath $(ECO_BENCH_SRC)) '/^[$$\/+-]/ { print; next } NF { print root "/" $$0 }' tb/reset_xcheck.f > $@

# Every project check on the ECO's database and sign-off files, with the lane of 1.0
eco-checks: $(ECO_RESET_LIST)
	$(MAKE) -k checks CHECKS_DIR=$(ECO_CHECKS_DIR) \
		CHECK_TOP_SYNTH=$(ECO_DIR)/synth.v CHECK_TOP_DEF=$(ECO_DIR)/final/bfu.def \
		CHECK_TOP_FINAL=$(ECO_SIGNOFF_DIR)/layout/final.v \
		CHECK_TOP_SPEF='$(ECO_SIGNOFF_DIR)/parasitics/{corner}.spef' \
		CHECK_TOP_REPORT=$(ECO_SIGNOFF_DIR)/report.json CHECK_RESET_LIST=$(ECO_RESET_LIST)
