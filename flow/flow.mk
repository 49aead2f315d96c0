# ============================================================================
# flow.mk
# Layout stage targets for the bank and the top
# ============================================================================

# The place-and-route tool takes OpenROAD's command line; tools/tools.mk names it
# and the folder of its hooks
LAYOUT_TOOL  ?= openroad
LAYOUT_HOOKS ?=
PICTURE_TOOL ?= openroad
EXTRACT_TOOL ?= openroad
LAYOUT_STAGES := floorplan pdn scan_swap global_place scan_stitch repair_design \
  detail_place cts repair_timing global_route detail_route eco trunk_route final
SIDE_STAGES   := place_check picture

# Stage whose database a level's abstract and timing views are written from
ABSTRACT_STAGE ?= trunk_route

export FLOW_HOME ABSTRACT_STAGE PICTURE_STAGE PLACE_CHECK_STAGE
export QT_QPA_PLATFORM := offscreen

# Each level's layout runs on a fixed number of threads, since the tools
# repeat a result exactly only at the same count
LAYOUT_THREADS_mtu_bank ?= 6
LAYOUT_THREADS_mtu_top  ?= 4

layout_run = BUILD=$(abspath $(BUILD)) THREADS=$(LAYOUT_THREADS_$(1)) \
  LAYOUT_TOOL="$(LAYOUT_TOOL)" PICTURE_TOOL="$(PICTURE_TOOL)" EXTRACT_TOOL="$(EXTRACT_TOOL)" \
  LAYOUT_HOOKS="$(LAYOUT_HOOKS)" tclsh flow/run_stage.tcl $(1) $(2)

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
# Routed database, GDS, abstract, timing views by corner, netlist,
# parasitics by corner and the constraints of each mode
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast

# The kit has one set of extraction rules, so every corner's parasitics are
# the one extraction of the routed database, linked under each corner's name
define handoff
.PHONY: handoff-$(1)
handoff-$(1): abstract-$(1)
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/layout/final.odb $(HANDOFF)/$(1)/$(1).odb
	cp $(BUILD)/$(1)/layout/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/layout/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(BUILD)/$(1)/layout/final.spef $(HANDOFF)/$(1)/$(1)_slow.spef
	$(foreach corner,$(filter-out slow,$(HANDOFF_CORNERS)),\
	  ln $(HANDOFF)/$(1)/$(1)_slow.spef $(HANDOFF)/$(1)/$(1)_$(corner).spef;)
	cp $(BUILD)/$(1)/layout/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/layout/$(1)_$(corner).lib) \
	  $(HANDOFF)/$(1)/
	cp sdc/$(1).sdc sdc/$(1)_func.sdc sdc/$(1)_shift.sdc $(HANDOFF)/$(1)/
	cd $(HANDOFF)/$(1) && sha256sum * > SHA256SUMS
	ls -l $(HANDOFF)/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff,$(level))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(LEVELS))

# ----------------------------------------------------------------------------
# Handover report: make handover-LEVEL [DB=FILE]
# ----------------------------------------------------------------------------
# The manufacturability check on the level's routed database, then its report
# judged section by section. Each of the three sections must end on its count
# line with no fault, so a check that stopped halfway fails too.
# make handover-check-LEVEL REPORT=FILE judges a report that already exists.
HANDOVER := $(BUILD)/handover

handover_judge = awk -v level=$(2) ' \
  /^1 Clock trunk layers/ { section = "trunk layers" } \
  /^2 Padding of cells/   { section = "padding" } \
  /^3 Reserved M7 tracks/ { section = "reserved M7 tracks" } \
  /^ *FAIL / && section != "" { faults[section]++ } \
  /^  (trunk nets|wide cells|M7 shapes) [0-9]+, / && section != "" { summary[section] = $$0; count[section] = $$NF } \
  END { \
    bad = 0; split("trunk layers|padding|reserved M7 tracks", names, "|"); \
    for (i = 1; i <= 3; i++) { \
      name = names[i]; \
      if (!(name in summary)) { printf "FAIL  %-18s no section or no count line\n", name; bad = 1; continue } \
      verdict = (count[name] == 0 && faults[name] == 0) ? "pass" : "FAIL"; \
      if (verdict == "FAIL") bad = 1; \
      sub(/^ +/, "", summary[name]); \
      printf "%-4s  %-18s %s\n", verdict, name, summary[name] } \
    printf "handover %s: %s\n", level, bad ? "FAIL" : "pass"; \
    exit bad }' $(1)

handover_run = \
  db=$(or $(DB),$(abspath $(BUILD))/$(1)/layout/final.odb); \
  report=$(abspath $(HANDOVER))/$(1).rpt; \
  mkdir -p $(HANDOVER); rm -f $$report; \
  echo "== handover $(1): $$db"; \
  if [ ! -f "$$db" ]; then echo "FAIL  no database $$db"; status=1; else \
    LEVEL=$(1) DB=$$db REPORT=$$report $(LAYOUT_TOOL) -exit -no_init \
      scripts/check_manufacturability.tcl > $(HANDOVER)/$(1).log 2>&1 \
      || [ $$? -eq 1 ] || { tail -n 5 $(HANDOVER)/$(1).log; status=1; }; \
    [ -f $$report ] || { echo "FAIL  no report $$report"; status=1; }; \
    $(call handover_judge,$$report,$(1)) || status=1; \
  fi;

define handover
.PHONY: handover-$(1) handover-check-$(1)
handover-$(1):
	@status=0; $$(call handover_run,$(1)) exit $$$$status

handover-check-$(1):
	@$$(call handover_judge,$$(or $$(REPORT),$(HANDOVER)/$(1).rpt),$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call handover,$(level))))

.PHONY: handover
handover:
	@status=0; $(foreach level,$(LEVELS),$(call handover_run,$(level))) \
	if [ $$status -eq 0 ]; then echo "HANDOVER PASS"; else echo "HANDOVER FAIL"; fi; \
	exit $$status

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
	BUILD=$(abspath $(BUILD)) THREADS=4 LAYOUT_TOOL="$(LAYOUT_TOOL)" LAYOUT_HOOKS="$(LAYOUT_HOOKS)" \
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
