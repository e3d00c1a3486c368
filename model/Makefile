MODEL_BUILD ?= ../build/model
MODEL_THREADS ?= 2
MODELS := retry_link sequencer_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: %.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout 300 $< > $@ 2>&1 || (tail -n 40 $@; exit 1)
	grep -q "No error found" $@
