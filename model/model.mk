# ============================================================================
# model.mk : reference model self-test, vectors and Murphi models
# ============================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
PYTHON        ?= python3
CC            ?= cc

MURPHI_MODELS := context_protocol window_pipeline

.PHONY: model model-test model-vectors $(addprefix model-,$(MURPHI_MODELS))

model: model-test $(addprefix model-,$(MURPHI_MODELS))

# Reference model
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider $(MODEL_DIR)/test_reference_model.py

model-vectors:
	$(PYTHON) $(MODEL_DIR)/gen_vectors.py

# Murphi models
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MURPHI_MODELS))

$(addsuffix .c,$(MODEL_VERIFIERS)): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_VERIFIERS): %: %.c
	$(CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A verifier past the time limit counts as a failure.
$(addprefix model-,$(MURPHI_MODELS)): model-%: $(MODEL_BUILD)/%
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1; status=$$?; \
	sed -n '/^Status/,$$p' $<.log | grep -v '^$$'; \
	echo "$*: exit $$status after $$(( $$(date +%s) - start )) s, log $<.log"; \
	exit $$status
