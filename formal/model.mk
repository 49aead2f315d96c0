# ============================================================================
# model.mk
# Model checks of the tree update protocol
# ============================================================================

MODEL_DIR     := build/model
MODEL_NAMES   := tree_messages node_pipeline
MODEL_THREADS := 2
MODEL_LIMIT   := 300

RUMUR ?= rumur
CC    ?= cc

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: formal/%.m
	mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A checker that stops on its time limit or ends without its summary fails,
# as does one that reports an error.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	rm -f $@ $@.part
	timeout $(MODEL_LIMIT) $< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	grep -q '^	No error found' $@.part || { tail -n 40 $@.part; exit 1; }
	grep 'states,' $@.part
	mv $@.part $@
