# ============================================================================
# signoff/signoff.mk
# Sign-off runs of each level
# ============================================================================

SIGNOFF_OUT := $(BUILD)/signoff

# The latest DEF of a level's layout, else its synthesized netlist
latest_def  = $(shell ls -v $(BUILD)/$(1)/layout/*.def 2>/dev/null | tail -n 1)
early_input = $(or $(call latest_def,$(1)),$(BUILD)/$(1)/synth/netlist.v)

# ----------------------------------------------------------------------------
# Constraints before routing, on the placed DEF or the netlist
# ----------------------------------------------------------------------------
define signoff_early
.PHONY: signoff-early-$(1)
signoff-early-$(1): $(BUILD)/$(1)/synth/netlist.v
	signoff run signoff/$(1).toml -j $(THREADS) --early $$(call early_input,$(1)) \
	  --out $(SIGNOFF_OUT)/early_$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_early,$(level))))

.PHONY: signoff-early
signoff-early: $(addprefix signoff-early-,$(LEVELS))

# ----------------------------------------------------------------------------
# Sources only: lock, design and bench
# ----------------------------------------------------------------------------
define signoff_quick
.PHONY: signoff-quick-$(1)
signoff-quick-$(1):
	signoff run signoff/$(1).toml -j $(THREADS) --only lock,design,bench \
	  --out $(SIGNOFF_OUT)/quick_$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_quick,$(level))))

.PHONY: signoff-quick
signoff-quick: $(addprefix signoff-quick-,$(LEVELS))

# ----------------------------------------------------------------------------
# Whole runs, the bank before the top, then the project's own checks
# ----------------------------------------------------------------------------
# Every run and check goes on where an earlier one fails, and the target
# fails if any did. The hand-off views are built first, which builds both
# levels to GDS.
OWN_CHECKS := xcheck $(addprefix check-floorplan-,$(LEVELS)) \
  handover $(addprefix check-cells-,$(LEVELS)) \
  $(addprefix scan-shift-,$(LEVELS)) flat-timing bank-supply-drop

# SIGNOFF_FLAGS passes options to the whole runs: --record renews
# runs/signoff.csv, --release applies the release bars
SIGNOFF_FLAGS ?=

.PHONY: signoff own-checks
signoff: handoff
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# ----------------------------------------------------------------------------
# Floorplan and scan targets, on the latest DEF of each level
# ----------------------------------------------------------------------------
define check_floorplan
.PHONY: check-floorplan-$(1)
check-floorplan-$(1):
	LEVEL=$(1) DEF=$$(or $$(call latest_def,$(1)),$(BUILD)/$(1)/layout/none.def) \
	  BUILD_DIR=$(abspath $(BUILD)) openroad -exit -no_init scripts/check_floorplan.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call check_floorplan,$(level))))

.PHONY: check-floorplan
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

# ----------------------------------------------------------------------------
# Static drop at the banks' supply pins: make bank-supply-drop [DEF=FILE]
# ----------------------------------------------------------------------------
# The bank's session maps the bank's power onto its strap crossings, and the
# top's session solves both rails on the top's final DEF with each bank
# drawing its current there. SUPPLY_DROP_LIMIT, in percent of the supply,
# stands in for the top's ir limit.
SUPPLY_DROP         ?= $(BUILD)/supply_drop
SUPPLY_DROP_DEF      = $(or $(DEF),$(BUILD)/mtu_top/layout/final.def)
SUPPLY_DROP_THREADS ?= 2
SUPPLY_DROP_LIMIT   ?=

supply_drop_step = STEP=$(1) DEF=$(abspath $(SUPPLY_DROP_DEF)) OUT_DIR=$(abspath $(SUPPLY_DROP)) \
  BUILD_DIR=$(abspath $(BUILD)) LIMIT_PCT=$(SUPPLY_DROP_LIMIT) THREADS=$(SUPPLY_DROP_THREADS) \
  openroad -exit -no_init -threads $(SUPPLY_DROP_THREADS) scripts/bank_supply_drop.tcl \
  > $(SUPPLY_DROP)/$(1).log 2>&1

.PHONY: bank-supply-drop
bank-supply-drop:
	@rm -rf $(SUPPLY_DROP)
	@mkdir -p $(SUPPLY_DROP)
	@echo "== bank supply drop: $(SUPPLY_DROP_DEF)"
	@status=0; \
	for step in bank top; do \
	  $(call supply_drop_step,$$step) || status=1; \
	  cat $(SUPPLY_DROP)/$$step.rpt 2>/dev/null; \
	  grep -q '^verdict' $(SUPPLY_DROP)/$$step.rpt 2>/dev/null || tail -n 5 $(SUPPLY_DROP)/$$step.log; \
	  [ $$status -eq 0 ] || break; \
	done; \
	tail -n 1 $(SUPPLY_DROP)/top.rpt 2>/dev/null | grep -qx 'verdict PASS' || status=1; \
	if [ $$status -eq 0 ]; then echo "BANK SUPPLY DROP PASS"; else echo "BANK SUPPLY DROP FAIL"; fi; \
	exit $$status
