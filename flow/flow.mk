# ============================================================================
# flow.mk
# Layout stage targets for the bank and the top
# ============================================================================

# The place-and-route tool takes OpenROAD's command line; tools/tools.mk names it
LAYOUT_TOOL  ?= openroad
PICTURE_TOOL ?= openroad
LAYOUT_STAGES := floorplan pdn scan_swap global_place scan_stitch repair_design detail_place

export FLOW_HOME
export QT_QPA_PLATFORM := offscreen

layout_run = BUILD=$(abspath $(BUILD)) THREADS=$(THREADS) \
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
$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_STAGES) picture,\
  $(eval $(call layout_stage,$(stage),$(level)))))

.PHONY: abstract-mtu_bank
abstract-mtu_bank: $(BUILD)/mtu_bank/synth/netlist.v
	$(call layout_run,mtu_bank,abstract)

# ----------------------------------------------------------------------------
# Placement of both levels
# ----------------------------------------------------------------------------
.PHONY: place $(addprefix place-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval place-$(level): picture-$(level)))
