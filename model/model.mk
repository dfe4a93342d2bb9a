# MODEL CHECKING

MODEL_DIR := build/model
MODELS := tags pipeline_ordered pipeline
MODEL_THREADS := 2
MODEL_SECONDS := 300

.PHONY: model $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

# The pipeline again with every pair arriving after level 1 has taken the vertex behind it, so that the rest of
# the model is explored past the early-pair counterexample.
$(MODEL_DIR)/pipeline_ordered.c: model/pipeline.m
	mkdir -p $(MODEL_DIR)
	sed 's/^  EARLY_PAIRS: true; /  EARLY_PAIRS: false;/' $< > $(MODEL_DIR)/pipeline_ordered.m
	grep -q '^  EARLY_PAIRS: false;' $(MODEL_DIR)/pipeline_ordered.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $(MODEL_DIR)/pipeline_ordered.m

.SECONDARY: $(MODELS:%=$(MODEL_DIR)/%.c)

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits nonzero on an error and timeout gives 124, so both stop make.
$(MODELS:%=model-%): model-%: $(MODEL_DIR)/%.verifier
	timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log 2>&1 || { tail -n 40 $(MODEL_DIR)/$*.log; echo "model $* failed or ran past $(MODEL_SECONDS) s"; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	grep "states," $(MODEL_DIR)/$*.log
