# ============================================================================
# scripts/timing.mk
# Flat timing, clock tree and cell checks
# ============================================================================

FLAT := $(BUILD)/flat

# ----------------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------------
# The layout's own netlist and parasitics where the final stage wrote them,
# else written here from the database, the parasitics once per corner
FLAT_DB_mtu_bank ?= $(BUILD)/mtu_bank/layout/final.odb
FLAT_DB_mtu_top  ?= $(BUILD)/mtu_top/layout/final.odb
FLAT_NETLIST_mtu_bank ?= $(or $(wildcard $(BUILD)/mtu_bank/layout/final.v),$(FLAT)/mtu_bank.v)
FLAT_NETLIST_mtu_top  ?= $(or $(wildcard $(BUILD)/mtu_top/layout/final.v),$(FLAT)/mtu_top.v)
FLAT_SPEF_mtu_bank ?= $(wildcard $(BUILD)/mtu_bank/layout/final.spef)
FLAT_SPEF_mtu_top  ?= $(wildcard $(BUILD)/mtu_top/layout/final.spef)

flat_spef = $(or $(FLAT_SPEF_$(1)),$(FLAT)/$(1)_$(2).spef)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Setup and hold in both modes at the slow and fast corners, and the clock
# figures alone at typical, where the clock slew limit is set. Two sessions
# run side by side, each with half of THREADS.
FLAT_SESSIONS := func_slow shift_slow func_fast shift_fast func_typical
FLAT_CORNERS  := slow fast typical
FLAT_JOBS     := $(if $(filter 1,$(THREADS)),1,2)
FLAT_THREADS  := $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) / 2 : 1 )))

flat_checks = $(if $(filter typical,$(2)),clock,timing clock)

FLAT_TIMING_FIGURES := \
  setup_wns setup_tns hold_wns hold_tns port_reference_mean setup_failing_endpoints \
  hold_failing_endpoints setup_path_1 hold_path_1 unread_inputs unconstrained_endpoints
FLAT_CLOCK_FIGURES := registers_top registers_u_bank_0 registers_u_bank_1 \
  registers_u_bank_2 registers_u_bank_3 registers_unclocked insertion_max insertion_min \
  bank_pin_skew bank_register_skew bank_mean_spread top_bank_mean_gap top_bank_spread \
  clock_pin_slew
flat_figures = unlinked_cells spef_unmatched unannotated_loaded_nets sdc_unmatched \
  $(if $(filter timing,$(call flat_checks,$(1),$(2))),$(FLAT_TIMING_FIGURES)) $(FLAT_CLOCK_FIGURES)

# A report passes only with every figure named, every line read and a verdict
# of PASS, written by a session that ended with 0
check_report = awk -v need="$(2)" ' \
  BEGIN { count = split(need, names, " "); bad = 0 } \
  /^(pass|info|MISS|FAIL) / { seen[$$2] = 1; if ($$1 == "MISS" || $$1 == "FAIL") bad = 1; next } \
  /^verdict (PASS|FAIL)$$/ { verdict = $$2; next } \
  /^(session|clock|level) / { next } \
  { print FILENAME ": unread line: " $$0; bad = 1 } \
  END { \
    for (i = 1; i <= count; i++) if (!(names[i] in seen)) { print FILENAME ": no figure " names[i]; bad = 1 } \
    if (verdict == "") { print FILENAME ": no verdict"; bad = 1 } \
    if (verdict != "PASS") bad = 1; \
    exit bad }' $(1)

# ----------------------------------------------------------------------------
# Netlists and parasitics written from the databases
# ----------------------------------------------------------------------------
flat_views = FLAT_STEP=views THREADS=$(FLAT_THREADS) \
  $(LAYOUT_TOOL) -exit -no_init -threads $(FLAT_THREADS) scripts/flat_timing.tcl

define flat_level
$(FLAT)/$(1).v: $(FLAT_DB_$(1)) scripts/flat_timing.tcl
	mkdir -p $(FLAT)
	DB=$$< NETLIST_OUT=$$@ $(flat_views) > $(FLAT)/$(1)_netlist.log 2>&1 \
	  || { tail -n 20 $(FLAT)/$(1)_netlist.log; exit 1; }

$(foreach corner,$(FLAT_CORNERS),
$(FLAT)/$(1)_$(corner).spef: $(FLAT_DB_$(1)) scripts/flat_timing.tcl
	mkdir -p $(FLAT)
	DB=$$< SPEF_OUT=$$@ $(flat_views) > $(FLAT)/$(1)_$(corner)_spef.log 2>&1 \
	  || { tail -n 20 $(FLAT)/$(1)_$(corner)_spef.log; exit 1; }
)
endef
$(foreach level,$(LEVELS),$(eval $(call flat_level,$(level))))

# ----------------------------------------------------------------------------
# One session: make flat-timing-MODE_CORNER
# ----------------------------------------------------------------------------
# The session's exit status is kept beside its report, so that the other
# sessions still run when one misses
flat_inputs = $(FLAT_NETLIST_mtu_top) $(FLAT_NETLIST_mtu_bank) \
  $(call flat_spef,mtu_top,$(1)) $(call flat_spef,mtu_bank,$(1))

flat_run = ( rm -rf $(FLAT)/$(1)_$(2); mkdir -p $(FLAT)/$(1)_$(2); \
  MODE=$(1) CORNER=$(2) CHECKS="$(call flat_checks,$(1),$(2))" THREADS=$(FLAT_THREADS) \
  TOP_NETLIST=$(FLAT_NETLIST_mtu_top) BANK_NETLIST=$(FLAT_NETLIST_mtu_bank) \
  TOP_SPEF=$(call flat_spef,mtu_top,$(2)) BANK_SPEF=$(call flat_spef,mtu_bank,$(2)) \
  OUT_DIR=$(FLAT)/$(1)_$(2) BUILD_DIR=$(abspath $(BUILD)) \
  $(LAYOUT_TOOL) -exit -no_init -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
  > $(FLAT)/$(1)_$(2)/session.log 2>&1; echo $$? > $(FLAT)/$(1)_$(2)/exit_status )

flat_verdict = \
  report=$(FLAT)/$(1)_$(2)/timing.rpt; \
  echo "== $(1) $(2)"; \
  grep -E '^(MISS|FAIL)' $$report 2>/dev/null; \
  $(call check_report,$$report,$(call flat_figures,$(1),$(2))) || status=1; \
  [ "$$(cat $(FLAT)/$(1)_$(2)/exit_status 2>/dev/null)" = 0 ] \
    || { echo "$(1) $(2): session ended with status $$(cat $(FLAT)/$(1)_$(2)/exit_status 2>/dev/null || echo none)"; status=1; };

define flat_session
.PHONY: flat-timing-$(1)_$(2)
flat-timing-$(1)_$(2): $(call flat_inputs,$(2))
	@$$(call flat_run,$(1),$(2))
	@status=0; $$(call flat_verdict,$(1),$(2)) exit $$$$status
endef
$(foreach session,$(FLAT_SESSIONS),\
  $(eval $(call flat_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))))))

# ----------------------------------------------------------------------------
# All sessions, two at a time, and their verdict
# ----------------------------------------------------------------------------
.PHONY: flat-timing
flat-timing: $(foreach corner,$(FLAT_CORNERS),$(call flat_inputs,$(corner)))
	@echo "flat timing: $(FLAT_JOBS) sessions at a time, $(FLAT_THREADS) threads each"
	@$(call flat_run,func,slow) & $(if $(filter 1,$(FLAT_JOBS)),wait;) $(call flat_run,shift,slow) & wait
	@$(call flat_run,func,fast) & $(if $(filter 1,$(FLAT_JOBS)),wait;) $(call flat_run,shift,fast) & wait
	@$(call flat_run,func,typical)
	@status=0; \
	$(foreach session,$(FLAT_SESSIONS),$(call flat_verdict,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))))) \
	if [ $$status -eq 0 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Cell checks: make check-cells-LEVEL
# ----------------------------------------------------------------------------
CELLS_FIGURES := core_area standard_cells utilisation slvt_share unknown_flavour

define check_cells
.PHONY: check-cells-$(1)
check-cells-$(1):
	mkdir -p $(FLAT)
	rm -f $(FLAT)/cells_$(1).rpt
	@LEVEL=$(1) DB=$(FLAT_DB_$(1)) REPORT=$(FLAT)/cells_$(1).rpt \
	  $(LAYOUT_TOOL) -exit -no_init scripts/check_cells.tcl > $(FLAT)/cells_$(1).log 2>&1; \
	  status=$$$$?; \
	  cat $(FLAT)/cells_$(1).rpt 2>/dev/null || tail -n 20 $(FLAT)/cells_$(1).log; \
	  $$(call check_report,$(FLAT)/cells_$(1).rpt,$(CELLS_FIGURES)) && [ $$$$status -eq 0 ]
endef
$(foreach level,$(LEVELS),$(eval $(call check_cells,$(level))))

.PHONY: check-cells
check-cells: $(addprefix check-cells-,$(LEVELS))

# ----------------------------------------------------------------------------
# Bank views against flat timing: make compare-views
# ----------------------------------------------------------------------------
# At each corner the top is timed once through the bank's Liberty of that
# corner and once flat with the bank's netlist, both in the functional mode
# on the same parasitics. The two sessions of a corner run side by side.
COMPARE := $(BUILD)/compare
COMPARE_CORNERS := slow typical fast

compare_inputs = $(BUILD)/mtu_bank/layout/mtu_bank_$(1).lib $(call flat_inputs,$(1))

compare_run = VIEW=$(1) CORNER=$(2) THREADS=$(FLAT_THREADS) \
  TOP_NETLIST=$(FLAT_NETLIST_mtu_top) BANK_NETLIST=$(FLAT_NETLIST_mtu_bank) \
  TOP_SPEF=$(call flat_spef,mtu_top,$(2)) BANK_SPEF=$(call flat_spef,mtu_bank,$(2)) \
  BANK_LIB=$(BUILD)/mtu_bank/layout/mtu_bank_$(2).lib FIGURES=$(COMPARE)/$(1)_$(2).fig \
  BUILD_DIR=$(abspath $(BUILD)) \
  $(LAYOUT_TOOL) -exit -no_init -threads $(FLAT_THREADS) scripts/compare_views.tcl \
  > $(COMPARE)/$(1)_$(2).log 2>&1 || tail -n 5 $(COMPARE)/$(1)_$(2).log

.PHONY: compare-views
compare-views: $(foreach corner,$(COMPARE_CORNERS),$(call compare_inputs,$(corner)))
	rm -rf $(COMPARE)
	mkdir -p $(COMPARE)
	@echo "compare views: $(FLAT_JOBS) sessions at a time, $(FLAT_THREADS) threads each"
	@$(foreach corner,$(COMPARE_CORNERS),\
	  ( $(call compare_run,liberty,$(corner)) ) & $(if $(filter 1,$(FLAT_JOBS)),wait;) \
	  ( $(call compare_run,flat,$(corner)) ) & wait;)
	@VIEW=compare OUT_DIR=$(COMPARE) CORNERS="$(COMPARE_CORNERS)" tclsh scripts/compare_views.tcl
	@cat $(COMPARE)/compare.rpt
