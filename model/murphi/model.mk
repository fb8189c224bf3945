# Protocol models (rumur), run with `make model`; not part of CI

MODEL_SOURCE := model/murphi
MODEL_BUILD  := build/model
MODEL_NAMES  := messages bank_pipeline
MODEL_LOGS   := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

# A verifier gets 4 threads and 30 minutes. The bank pipeline model needs about
# 20 minutes, nearly all of it in the liveness proof, which runs on one thread.
MODEL_THREADS := 4
MODEL_LIMIT   := 1800

# the message model ends in a quiescent state with its own rest rule, so only
# a state with no rule enabled is a deadlock
MODEL_FLAGS_messages      := --deadlock-detection stuck --pack-state off
MODEL_FLAGS_bank_pipeline := --deadlock-detection stuttering --pack-state off

model_default_goal := $(.DEFAULT_GOAL)

.PHONY: model
model: $(MODEL_LOGS)
	@grep -H -E "states, .* rules fired|No error found" $(MODEL_LOGS)

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) $(MODEL_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a log is kept only for a clean run, so a failed model runs again next time
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_LIMIT) $< > $@.run 2>&1 \
	  || { grep -i -E "failed|violated|not hit|deadlock|read of undefined" $@.run; \
	       echo "trace in $@.run"; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@

.DEFAULT_GOAL := $(model_default_goal)
