MODEL_DIR := build/model
MODEL_NAMES := cache_messages cache_pipeline
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-clean

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

# the verifier exits non-zero on an error, and a time-out also fails the target
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	grep -q 'No error found' $@.tmp || { tail -n 40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -A 3 'State Space Explored' $@

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_DIR)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

model-clean:
	rm -rf $(MODEL_DIR)

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%) $(MODEL_NAMES:%=$(MODEL_DIR)/%.c)
