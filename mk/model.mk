# ============================================================================
# model.mk : Murphi models of the ordering rules
# ============================================================================

MODEL_DIR     := build/model
MODEL_NAMES   := sfe_messages sfe_bank_pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_FAULT   := 0
RUMUR         ?= rumur

# The message model runs asynchronously, so a state with no enabled rule is a
# deadlock. The pipeline model always has a clock rule, so it looks for states
# that only step back to themselves.
DEADLOCK_sfe_messages      := stuck
DEADLOCK_sfe_bank_pipeline := stuttering

.PHONY: model

model: $(addprefix model-,$(MODEL_NAMES))

# FAULT other than 0 rebuilds a known-bad rule set, which must fail
model-%: models/%.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  FAULT  *: 0;/  FAULT       : $(MODEL_FAULT);/' $< > $(MODEL_DIR)/$*.m
	$(RUMUR) --deadlock-detection $(DEADLOCK_$*) --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	$(CC) -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 \
	  || { grep -v 'thread [0-9]*:' $(MODEL_DIR)/$*.log | tail -60; echo "MODEL FAIL $*"; exit 1; }
	grep -E 'cover|states, ' $(MODEL_DIR)/$*.log
	@echo "MODEL PASS $*"
