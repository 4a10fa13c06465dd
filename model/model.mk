# Murphi models of the coherence protocol and of the snoop pipeline

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODELS := messages pipeline
MODEL_SEEDS := $(basename $(notdir $(wildcard $(MODEL_DIR)/seeds/*.patch)))

# An idle cycle of the pipeline model leaves its state unchanged, so rumur's
# deadlock check would stop on every idle engine. Progress is checked in the
# message model instead.
RUMUR_FLAGS_messages := --deadlock-detection stuttering
RUMUR_FLAGS_pipeline := --deadlock-detection off

.PHONY: model model-seeds model-tool

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

model-seeds: $(MODEL_SEEDS:%=$(MODEL_BUILD)/seeds/%.log)

model-tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)" >&2; exit 1; }

# Each verifier writes its log under a temporary name, so that a failed run
# leaves no log for make to take as a pass.
$(MODEL_BUILD)/%.log: $(MODEL_DIR)/%.m | model-tool
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$*) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	$(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.run 2>&1 || { tail -40 $(MODEL_BUILD)/$*.run; echo "model $*: error found, see $(MODEL_BUILD)/$*.run" >&2; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.run
	mv $(MODEL_BUILD)/$*.run $@
	@grep -A2 "State Space Explored" $@ | tail -1

# A seed is a deliberate bug. The checker must stop on it with the message
# named on the seed's Expect line. One thread keeps the search order, and so
# the first error found, the same from run to run. patch refuses to write
# through the build link, so it runs inside the seed folder.
$(MODEL_BUILD)/seeds/%.log: $(MODEL_DIR)/seeds/%.patch $(MODEL_DIR)/messages.m $(MODEL_DIR)/pipeline.m | model-tool
	mkdir -p $(MODEL_BUILD)/seeds
	cd $(MODEL_BUILD)/seeds && patch --quiet --output=$*.m $(CURDIR)/$(MODEL_DIR)/$(firstword $(subst -, ,$*)).m $(CURDIR)/$<
	$(RUMUR) --threads 1 $(RUMUR_FLAGS_$(firstword $(subst -, ,$*))) --output $(MODEL_BUILD)/seeds/$*.c $(MODEL_BUILD)/seeds/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/seeds/$* $(MODEL_BUILD)/seeds/$*.c -lpthread
	if $(MODEL_BUILD)/seeds/$* > $(MODEL_BUILD)/seeds/$*.run 2>&1; then \
	  echo "seed $*: not caught" >&2; exit 1; fi
	expect=$$(sed -n 's/^Expect: //p' $<); \
	grep -qF "$$expect" $(MODEL_BUILD)/seeds/$*.run || { echo "seed $*: stopped, but not on: $$expect" >&2; exit 1; }
	mv $(MODEL_BUILD)/seeds/$*.run $@
	@echo "seed $*: caught"
