MODEL_BUILD ?= ../build/model
MODEL_THREADS ?= 4

# LINK MODEL SIZES
# Each size overrides constants of retry_link.m.
link_any := BOUNDED=false RELATIVE=true
link_resets4 := RESETS=4 RELATIVE=true
link_resets5 := RESETS=5 RELATIVE=true
link_cold_any := BOUNDED=false COLD_STARTS=1 RELATIVE=true
link_cold := RESETS=1 COLD_STARTS=1
link_1_0_wrap := EPOCH_1_1=false COLD_DRAIN=false RESETS=4
link_1_0_cold := EPOCH_1_1=false COLD_DRAIN=false RESETS=0 COLD_STARTS=1 COLD_PORT=0
link_no_quiet := COLD_DRAIN=false RESETS=1 COLD_STARTS=1

# Release 1.0 rules must still fail, and so must release 1.1 without its quiet time, so that the
# checks are seen to work.
link_1_0_wrap_error := flit lost or reordered
link_1_0_cold_error := liveness property "every flit sent is acknowledged" violated
link_no_quiet_error := flit lost or reordered

FAILING := link_1_0_wrap link_1_0_cold link_no_quiet
PASSING := sequencer_pipeline link_any link_resets4 link_resets5 link_cold_any link_cold

.PHONY: model
model: $(FAILING:%=$(MODEL_BUILD)/%.trace) $(PASSING:%=$(MODEL_BUILD)/%.log)

.SECONDARY:

$(MODEL_BUILD)/sequencer_pipeline.m: sequencer_pipeline.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/link_%.m: retry_link.m Makefile
	mkdir -p $(MODEL_BUILD)
	cp $< $@.new
	for setting in $($(notdir $(basename $@))); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name: *[a-z0-9]*;/  $$name: $$value;/" $@.new; \
	  grep -q "^  $$name: $$value;" $@.new || { echo "$$name not found in $<"; exit 1; }; \
	done
	mv $@.new $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout 300 $< > $@.run 2>&1 || (tail -n 40 $@.run; exit 1)
	grep -q "No error found" $@.run
	mv $@.run $@

$(MODEL_BUILD)/%.trace: $(MODEL_BUILD)/%
	test -n '$($*_error)'
	if timeout 300 $< > $@.run 2>&1; then echo "$*: no error found, a counterexample was expected"; exit 1; fi
	grep -qF '$($*_error)' $@.run || (tail -n 40 $@.run; exit 1)
	mv $@.run $@
