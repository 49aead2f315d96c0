# ============================================================================
# tools/sim.mk
# Simulator commands: four-state reset check
# ============================================================================

RTL_FILES  := rtl/common/mtu_pkg.sv $(sort $(filter-out rtl/common/mtu_pkg.sv,$(wildcard rtl/*/*.sv)))
SIM_MODELS := $(sort $(wildcard sim/*.v))
SIM_THREADS ?= 2

# Four-state run from unknown state; poppy exits 1 on $error
.PHONY: xcheck
xcheck:
	mkdir -p $(BUILD)/xcheck
	poppy sim --threads $(SIM_THREADS) --top mtu_xcheck_tb --seed 1 \
	  $(RTL_FILES) $(SIM_MODELS) tests/xcheck/mtu_xcheck_tb.sv > $(BUILD)/xcheck/xcheck.log 2>&1 \
	  || { tail -n 20 $(BUILD)/xcheck/xcheck.log; exit 1; }
	grep -q "XCHECK PASS" $(BUILD)/xcheck/xcheck.log
	grep "XCHECK" $(BUILD)/xcheck/xcheck.log
