# =============================================================================
# model.mk  Murphi ordering models, checked with rumur
# =============================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 600
MODEL_NAMES   := messages pipeline

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

# =============================================================================
# Verifiers
# =============================================================================

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_NAMES:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# =============================================================================
# Runs
# =============================================================================

# A run passes only when the verifier exits 0 and reports no error. A timeout
# or a crash fails the target as well.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.out 2>&1; \
	status=$$?; \
	grep -v -e 'states explored' -e 'further liveness' -e '^[[:space:]]*$$' $(MODEL_BUILD)/$*.out | tail -n 30; \
	test $$status -eq 0 && grep -q 'No error found' $(MODEL_BUILD)/$*.out
