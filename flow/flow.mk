# ============================================================================
# flow.mk
# Layout stage targets for the bank and the top
# ============================================================================

# The place-and-route tool takes OpenROAD's command line; tools/tools.mk names it
LAYOUT_TOOL  ?= openroad
PICTURE_TOOL ?= openroad
LAYOUT_STAGES := floorplan pdn scan_swap global_place scan_stitch repair_design \
  detail_place cts repair_timing global_route detail_route eco final
SIDE_STAGES   := place_check picture

# Stage whose database a level's abstract and timing views are written from
ABSTRACT_STAGE ?= eco

export FLOW_HOME ABSTRACT_STAGE PICTURE_STAGE PLACE_CHECK_STAGE
export QT_QPA_PLATFORM := offscreen

# Each level's layout runs on a fixed number of threads, since the tools
# repeat a result exactly only at the same count
LAYOUT_THREADS_mtu_bank ?= 6
LAYOUT_THREADS_mtu_top  ?= 8

layout_run = BUILD=$(abspath $(BUILD)) THREADS=$(LAYOUT_THREADS_$(1)) \
  LAYOUT_TOOL="$(LAYOUT_TOOL)" PICTURE_TOOL="$(PICTURE_TOOL)" \
  tclsh flow/run_stage.tcl $(1) $(2)

# ----------------------------------------------------------------------------
# Stage targets: STAGE-LEVEL runs every stale stage up to STAGE
# ----------------------------------------------------------------------------
define layout_stage
.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(2)/synth/netlist.v $(if $(filter mtu_top,$(2)),abstract-mtu_bank)
	$$(call layout_run,$(2),$(1))
endef
$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_STAGES) $(SIDE_STAGES),\
  $(eval $(call layout_stage,$(stage),$(level)))))

# The bank's final stage runs first, so that the two never share a stage
.PHONY: abstract-mtu_bank abstract-mtu_top
abstract-mtu_bank: final-mtu_bank
	$(call layout_run,mtu_bank,abstract)

abstract-mtu_top: final-mtu_top
	$(call layout_run,mtu_top,abstract)

# ----------------------------------------------------------------------------
# Hand-off views of each level
# ----------------------------------------------------------------------------
# GDS, abstract, timing views by corner, netlist, parasitics and the
# constraints of each mode
HANDOFF := $(BUILD)/handoff

define handoff
.PHONY: handoff-$(1)
handoff-$(1): abstract-$(1)
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/layout/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/layout/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(BUILD)/$(1)/layout/final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(foreach view,.lef _slow.lib _typical.lib _fast.lib,$(BUILD)/$(1)/layout/$(1)$(view)) \
	  $(HANDOFF)/$(1)/
	cp sdc/$(1).sdc sdc/$(1)_func.sdc sdc/$(1)_shift.sdc $(HANDOFF)/$(1)/
	cd $(HANDOFF)/$(1) && sha256sum * > SHA256SUMS
	ls -l $(HANDOFF)/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff,$(level))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(LEVELS))

# ----------------------------------------------------------------------------
# Placement of both levels
# ----------------------------------------------------------------------------
.PHONY: place $(addprefix place-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval place-$(level): picture-$(level)))

# ----------------------------------------------------------------------------
# Placement gate of continuous integration
# ----------------------------------------------------------------------------
# The bank from its netlist to a legal placement, then the checks of
# constraints, macros and supplies. Four threads, whatever THREADS says.
.PHONY: ci-place
ci-place: $(BUILD)/mtu_bank/synth/netlist.v
	BUILD=$(abspath $(BUILD)) THREADS=4 LAYOUT_TOOL="$(LAYOUT_TOOL)" \
	  tclsh flow/run_stage.tcl mtu_bank place_check

# ----------------------------------------------------------------------------
# Trunk layers, wide-cell padding and reserved M7 tracks
# ----------------------------------------------------------------------------
# On the level's final database, or on DB=FILE
define manufacturability
.PHONY: manufacturability-$(1)
manufacturability-$(1):
	LEVEL=$(1) DB=$$(or $$(DB),$(abspath $(BUILD))/$(1)/layout/final.odb) \
	  REPORT=$$(or $$(REPORT),$(abspath $(BUILD))/$(1)/layout/reports/manufacturability.rpt) \
	  $(LAYOUT_TOOL) -exit -no_init scripts/check_manufacturability.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call manufacturability,$(level))))

.PHONY: manufacturability
manufacturability: $(addprefix manufacturability-,$(LEVELS))
