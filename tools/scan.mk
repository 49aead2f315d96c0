# ============================================================================
# tools/scan.mk
# Simulator commands: scan shift flush of the final netlists
# ============================================================================

SCAN_BANK_NETLIST ?= $(BUILD)/mtu_bank/layout/final.v
SCAN_TOP_NETLIST  ?= $(BUILD)/mtu_top/layout/final.v
SCAN_BUILD        ?= $(BUILD)/scan
SCAN_THREADS      ?= 3

# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------
# Functions and pins from the typical RVT Liberty, which the other flavours
# share. The kit's own clock gate model is used, so the project's model of
# the same cell is left out.
SCAN_KIT     = $(FLOW_HOME)/platforms/asap7
SCAN_LIBERTY = $(wildcard $(SCAN_KIT)/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*) \
               $(wildcard $(SCAN_KIT)/lib/NLDM/fakeram*.lib)
SCAN_MODELS  = $(wildcard $(SCAN_KIT)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
               $(filter-out sim/ICGx1_ASAP7_75t_R.v,$(wildcard sim/*.v))

# ----------------------------------------------------------------------------
# One flush: level, netlists (top first), folder, generator options
# ----------------------------------------------------------------------------
# Leaves the simulator's exit code in FOLDER/shift.status and the summary in
# FOLDER/shift.log.
scan_flush = \
  [ -n "$(FLOW_HOME)" ] || { echo "scan shift: FLOW_HOME is not set"; exit 1; }; \
  for netlist in $(2); do \
    [ -f $$netlist ] || { echo "scan shift: no netlist $$netlist"; exit 1; }; \
  done; \
  mkdir -p $(3); \
  python3 tests/scan/scan_shift_tb.py --top $(1) $(addprefix --netlist ,$(2)) \
    --sdc sdc/$(1)_shift.sdc $(addprefix --liberty ,$(SCAN_LIBERTY)) \
    $(addprefix --models ,$(SCAN_MODELS)) --out $(3) $(4) \
    > $(3)/generate.log 2>&1 || { tail -n 20 $(3)/generate.log; exit 1; }; \
  poppy sim --threads $(SCAN_THREADS) -nospecify --top scan_shift_tb --seed 1 \
    $(SCAN_MODELS) $(3)/cell_flavours.v $(2) $(3)/scan_shift_tb.sv \
    > $(3)/shift.log 2>&1; \
  echo $$? > $(3)/shift.status; \
  grep -E '^(chain |structure|SCAN SHIFT)' $(3)/shift.log || tail -n 20 $(3)/shift.log

scan_passed = [ "$$(cat $(1)/shift.status)" = 0 ] && grep -q '^SCAN SHIFT PASS' $(1)/shift.log
scan_failed = [ "$$(cat $(1)/shift.status)" != 0 ] && grep -q '^SCAN SHIFT FAIL' $(1)/shift.log

# ----------------------------------------------------------------------------
# Final netlists
# ----------------------------------------------------------------------------
# The top runs with every bank instance as the bank's own netlist, so the
# bank chains are flushed through the top's scan ports.
.PHONY: scan-shift scan-shift-mtu_bank scan-shift-mtu_top
scan-shift: scan-shift-mtu_bank scan-shift-mtu_top

scan-shift-mtu_bank:
	@$(call scan_flush,mtu_bank,$(SCAN_BANK_NETLIST),$(SCAN_BUILD)/mtu_bank)
	@$(call scan_passed,$(SCAN_BUILD)/mtu_bank)

scan-shift-mtu_top:
	@$(call scan_flush,mtu_top,$(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST),$(SCAN_BUILD)/mtu_top)
	@$(call scan_passed,$(SCAN_BUILD)/mtu_top)

# ----------------------------------------------------------------------------
# Negative test on the bank
# ----------------------------------------------------------------------------
# Each case must fail: a wrong polarity expected on chain 2, a flop of
# chain 0 that never shifts, a scan input of chain 1 tied to 0, and two
# flops of chain 3 with their scan inputs swapped. The swap cuts a loop out
# of the chain, which still shifts, so only the check of the chains' cover
# finds it.
SCAN_NEGATIVE = $(SCAN_BUILD)/negative

# Level, case, mutation options
scan_mutate = \
  mkdir -p $(SCAN_NEGATIVE)/$(2); \
  python3 tests/scan/mutate_netlist.py --top $(1) --netlist $(SCAN_BANK_NETLIST) \
    $(addprefix --liberty ,$(SCAN_LIBERTY)) $(3) --out $(SCAN_NEGATIVE)/$(2)/$(1).v

.PHONY: scan-shift-negative-mtu_bank
scan-shift-negative-mtu_bank:
	@echo "case: wrong polarity expected on chain 2"
	@$(call scan_flush,mtu_bank,$(SCAN_BANK_NETLIST),$(SCAN_NEGATIVE)/polarity,--flip-inversion 2)
	@$(call scan_failed,$(SCAN_NEGATIVE)/polarity)
	@echo "case: scan enable tied to 0 on chain 0"
	@$(call scan_mutate,mtu_bank,enable,--no-shift 0:700)
	@$(call scan_flush,mtu_bank,$(SCAN_NEGATIVE)/enable/mtu_bank.v,$(SCAN_NEGATIVE)/enable)
	@$(call scan_failed,$(SCAN_NEGATIVE)/enable)
	@echo "case: scan input tied to 0 on chain 1"
	@$(call scan_mutate,mtu_bank,tie,--tie 1:1000)
	@$(call scan_flush,mtu_bank,$(SCAN_NEGATIVE)/tie/mtu_bank.v,$(SCAN_NEGATIVE)/tie)
	@$(call scan_failed,$(SCAN_NEGATIVE)/tie)
	@echo "case: scan inputs of two flops swapped on chain 3"
	@$(call scan_mutate,mtu_bank,swap,--swap 3:500 3:1500)
	@$(call scan_flush,mtu_bank,$(SCAN_NEGATIVE)/swap/mtu_bank.v,$(SCAN_NEGATIVE)/swap)
	@$(call scan_failed,$(SCAN_NEGATIVE)/swap)
	@echo "SCAN SHIFT NEGATIVE PASS: every faulty case failed"
