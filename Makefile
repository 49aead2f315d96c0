# ============================================================================
# Makefile
# Build, check and hand-off targets of the translation unit
# ============================================================================

BUILD   ?= build
THREADS ?= 4
LEVELS  := mtu_bank mtu_top

# Sign-off's SDC helper, found beside the installed command
SIGNOFF_HELPER ?= $(abspath $(dir $(realpath $(shell command -v signoff)))/../sdc.tcl)
export SIGNOFF_HELPER

.PHONY: all help
all: help

help:
	@echo "targets: bench synth place signoff model ci views clean"

include tools/tools.mk
include tools/sim.mk
include tools/scan.mk
include flow/flow.mk
include signoff/signoff.mk
include scripts/timing.mk
include formal/model.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Sources at both levels, the bank through global placement with its gate,
# equivalence of that netlist, early sign-off of every level and the
# floorplan targets. The top's early run has no bank views yet.
.PHONY: ci ci-function ci-early
ci: ci-function xcheck synth ci-place ci-equivalence ci-early check-floorplan-mtu_bank

# Both levels side by side, since each is mostly the testbench's mutant runs.
# Coverage is judged here too, since the RTL is frozen.
ci-function:
	mkdir -p $(BUILD)
	signoff run signoff/mtu_top.toml -j 7 --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/ci_mtu_top > $(BUILD)/ci_mtu_top.log 2>&1 & top=$$!; \
	signoff run signoff/mtu_bank.toml -j 7 --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/ci_mtu_bank > $(BUILD)/ci_mtu_bank.log 2>&1; bank=$$?; \
	wait $$top; top=$$?; \
	cat $(BUILD)/ci_mtu_top.log $(BUILD)/ci_mtu_bank.log; \
	[ $$top -eq 0 ] && [ $$bank -eq 0 ]

ci-early: ci-place
	signoff run signoff/mtu_bank.toml -j $(THREADS) --early $(call latest_def,mtu_bank) \
	  --out $(BUILD)/signoff/ci_early_mtu_bank
	signoff run signoff/mtu_top.toml -j $(THREADS) -D bank_views=$(BUILD)/mtu_bank/unbuilt \
	  --early $(BUILD)/mtu_top/synth/netlist.v --out $(BUILD)/signoff/ci_early_mtu_top

.PHONY: clean
clean:
	rm -rf $(BUILD)/mtu_bank $(BUILD)/mtu_top $(BUILD)/signoff
