# ============================================================================
# eco/eco.mk
# Release 1.1: the counter tag ECO on the release 1.0 databases
# ============================================================================

# The patches go into a copy of the project under build/eco/src, whose own
# build folder takes the ECO's results, so the 1.0 sources and scripts keep
# rebuilding the 1.0 databases. The copy's files are rewritten only where
# their content changes, so its make and its steps redo only what changed.
ECO      := $(BUILD)/eco
ECO_SRC  := $(ECO)/src
ECO_COPY := Makefile designs doc eco flow formal model rtl runs scripts sdc signoff sim tb tests tools
ECO_PATCHES := eco/rtl_double_error.patch eco/tb_double_error.patch eco/doc_double_error.patch \
  eco/flow_trunk_route.patch

.PHONY: eco-src eco-synth eco-layout eco-signoff eco-own-checks eco-tests
eco-src:
	rm -rf $(ECO)/stage
	mkdir -p $(ECO)/stage $(ECO_SRC)
	cp -r $(ECO_COPY) $(ECO)/stage/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO)/stage -p1 < $$patch || exit 1; done
	cp eco/signoff/mtu_bank.toml eco/signoff/mtu_top.toml eco/signoff/pending $(ECO)/stage/signoff/
	if [ -f eco/signoff.csv ]; then cp eco/signoff.csv $(ECO)/stage/runs/signoff.csv; fi
	rsync -rlc --delete --exclude /build $(ECO)/stage/ $(ECO_SRC)/
	rm -rf $(ECO)/stage
	@# The lock check finds no lock beside the copy, so the locked limits are
	@# compared with the project's own here
	for file in signoff/mtu_bank.limits.toml signoff/mtu_top.limits.toml; do \
	  cmp $$file $(ECO_SRC)/$$file || exit 1; \
	done

# Synthesis of the patched RTL, by the copy's own synthesis target
eco-synth: eco-src
	$(MAKE) -C $(ECO_SRC) BUILD=build synth-mtu_bank

# The released bank and top first, then the ECO's steps on them
eco-layout: eco-synth abstract-mtu_bank final-mtu_top
	cd $(ECO_SRC) && RELEASE_BUILD=$(abspath $(BUILD)) THREADS=$(LAYOUT_THREADS_mtu_bank) \
	  LAYOUT_TOOL="$(LAYOUT_TOOL)" PICTURE_TOOL="$(PICTURE_TOOL)" EXTRACT_TOOL="$(EXTRACT_TOOL)" \
	  LAYOUT_HOOKS=$(abspath $(ECO_SRC))/tools/hooks FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  tclsh eco/run_eco.tcl

# The ECO's whole sign-off runs, the bank before the top, then the project's
# own checks on the changed bank; each goes on where an earlier one fails
eco-signoff: eco-handoff
	status=0; \
	for level in mtu_bank mtu_top; do \
	  (cd $(ECO_SRC) && signoff run signoff/$$level.toml -j $(THREADS) $(SIGNOFF_FLAGS) \
	    --out build/signoff/$$level) || status=1; \
	done; \
	$(MAKE) eco-own-checks || status=1; \
	exit $$status

eco-own-checks:
	$(MAKE) -C $(ECO_SRC) -k BUILD=build THREADS=$(THREADS) own-checks

# Double-error runs on the patched bench and RTL
eco-tests:
	eco/run_tests.sh --rtl --released

# Hand-off views of release 1.1, as those of release 1.0 (flow/flow.mk), from
# the copy's build: the changed bank, and the top's 1.0 database with the
# bank's new GDS and its own views timed through the bank's new Liberty
ECO_HANDOFF := $(ECO)/handoff
ECO_CORNERS := slow typical fast

define eco_handoff
.PHONY: eco-handoff-$(1)
eco-handoff-$(1): eco-layout
	rm -rf $(ECO_HANDOFF)/$(1)
	mkdir -p $(ECO_HANDOFF)/$(1)
	cd $(ECO_SRC)/build/$(1)/layout && \
	  cp final.odb $(abspath $(ECO_HANDOFF))/$(1)/$(1).odb && \
	  cp final.gds $(abspath $(ECO_HANDOFF))/$(1)/$(1).gds && \
	  cp final.v $(abspath $(ECO_HANDOFF))/$(1)/$(1).v && \
	  cp final.spef $(abspath $(ECO_HANDOFF))/$(1)/$(1)_slow.spef && \
	  cp $(1).lef $(foreach corner,$(ECO_CORNERS),$(1)_$(corner).lib) $(abspath $(ECO_HANDOFF))/$(1)/
	$(foreach corner,$(filter-out slow,$(ECO_CORNERS)),\
	  ln $(ECO_HANDOFF)/$(1)/$(1)_slow.spef $(ECO_HANDOFF)/$(1)/$(1)_$(corner).spef;)
	cp $(ECO_SRC)/sdc/$(1).sdc $(ECO_SRC)/sdc/$(1)_func.sdc $(ECO_SRC)/sdc/$(1)_shift.sdc $(ECO_HANDOFF)/$(1)/
	cd $(ECO_HANDOFF)/$(1) && sha256sum * > SHA256SUMS
	ls -l $(ECO_HANDOFF)/$(1)
endef
$(foreach level,mtu_bank mtu_top,$(eval $(call eco_handoff,$(level))))

.PHONY: eco-handoff
eco-handoff: eco-handoff-mtu_bank eco-handoff-mtu_top
