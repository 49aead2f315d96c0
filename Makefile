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
include flow/flow.mk
include signoff/signoff.mk
include formal/model.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)/mtu_bank $(BUILD)/mtu_top $(BUILD)/signoff
