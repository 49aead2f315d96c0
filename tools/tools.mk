# ============================================================================
# tools/tools.mk
# Synthesis and equivalence targets, and the tools of each step
# ============================================================================

# Place and route takes OpenROAD's command line; pictures stay with OpenROAD.
# laypnr's extraction splits long straight wires into short pieces, where
# sign-off's extractor lumps each wire's capacitance at one end, so the top's
# ECO reads its routed wires with OpenROAD's extractor too (309 ps of slew
# against sign-off's 384 ps on one net across a north bank).
LAYOUT_TOOL  := laypnr
PICTURE_TOOL := openroad
EXTRACT_TOOL := openroad

# Steps that use the layout tool's own commands
LAYOUT_HOOKS := $(abspath tools/hooks)

SYNTH_RTL := $(wildcard rtl/*/*.sv)

# Synthesis runs on a fixed number of threads, whatever THREADS says, so that
# every build gives the netlist that the layouts were made from
SYNTH_THREADS := 4

# ----------------------------------------------------------------------------
# Synthesis: build/LEVEL/synth/netlist.v and its reports
# ----------------------------------------------------------------------------
define synth_level
.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/netlist.v

$(BUILD)/$(1)/synth/netlist.v: tools/synth.tcl sdc/$(1).sdc $(SYNTH_RTL)
	mkdir -p $(BUILD)/$(1)/synth
	gatesyn tools/synth.tcl $(1) $(BUILD)/$(1)/synth $(SYNTH_THREADS) \
	  > $(BUILD)/$(1)/synth.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(BUILD)/$(1)/synth.log
	cat $(BUILD)/$(1)/synth/cell_summary.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

.PHONY: synth
synth: $(addprefix synth-,$(LEVELS))

# ----------------------------------------------------------------------------
# Equivalence against the RTL: make eqcheck [LEVEL=..] [NETLIST=..]
# ----------------------------------------------------------------------------
# NETLIST defaults to the level's synthesized netlist
define eqcheck_level
.PHONY: eqcheck-$(1)
eqcheck-$(1): $(BUILD)/$(1)/synth/netlist.v
	tools/eqcheck.sh $(1) $(or $(NETLIST),$(BUILD)/$(1)/synth/netlist.v) \
	  $(BUILD)/$(1)/synth $(BUILD)/$(1)/eqcheck $(THREADS)
endef
$(foreach level,$(LEVELS),$(eval $(call eqcheck_level,$(level))))

.PHONY: eqcheck
eqcheck: $(addprefix eqcheck-,$(or $(LEVEL),$(LEVELS)))

# The latest layout DEF of a level, written out as Verilog and proved
# against the RTL that the synthesized netlist came from
define eqcheck_layout
.PHONY: eqcheck-layout-$(1)
eqcheck-layout-$(1):
	@def=$$$$(ls -v $(BUILD)/$(1)/layout/*.def 2>/dev/null | tail -n 1); \
	[ -n "$$$$def" ] || { echo "no layout DEF of $(1)"; exit 1; }; \
	[ "$$$$def" -nt $(BUILD)/$(1)/synth/netlist.v ] || { echo "$$$$def is older than the synthesized netlist"; exit 1; }; \
	mkdir -p $(BUILD)/$(1)/eqcheck_layout; \
	echo "layout: $$$$def"; \
	LEVEL=$(1) DEF=$$$$def NETLIST=$(BUILD)/$(1)/eqcheck_layout/layout.v BUILD_DIR=$(abspath $(BUILD)) \
	  openroad -exit -no_init tools/def_netlist.tcl > $(BUILD)/$(1)/eqcheck_layout/netlist.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/eqcheck_layout/netlist.log; exit 1; }; \
	tools/eqcheck.sh $(1) $(BUILD)/$(1)/eqcheck_layout/layout.v $(BUILD)/$(1)/synth \
	  $(BUILD)/$(1)/eqcheck_layout/run $(THREADS)
endef
$(foreach level,$(LEVELS),$(eval $(call eqcheck_layout,$(level))))

# Equivalence of the bank's latest layout, as continuous integration runs it
.PHONY: ci-equivalence
ci-equivalence: eqcheck-layout-mtu_bank
