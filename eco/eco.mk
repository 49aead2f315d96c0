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
	cp eco/signoff/mtu_bank.toml eco/signoff/mtu_top.toml $(ECO)/stage/signoff/
	if [ -f eco/signoff.csv ]; then cp eco/signoff.csv $(ECO)/stage/runs/signoff.csv; fi
	rsync -rlc --delete --exclude /build $(ECO)/stage/ $(ECO_SRC)/
	rm -rf $(ECO)/stage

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
eco-signoff: eco-layout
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
