MODEL_BUILD ?= build/model
MODEL_THREADS ?= 3
MODELS := update_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.run)

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a model that runs past five minutes fails and must be cut down
$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.verifier
	timeout 300 $< > $@.log 2>&1 || { tail -n 40 $@.log; exit 1; }
	grep -q 'No error found' $@.log
	grep -E 'states, .* rules fired' $@.log
	touch $@
