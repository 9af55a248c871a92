# MODEL CHECKING

MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_NAMES := voq_queue voq_pipeline

# The message model has no rule that always fires, so a stuck state is a
# deadlock. The pipeline model clocks every state and relies on its drain property.
$(MODEL_BUILD)/voq_queue.c: MODEL_DEADLOCK := stuck
$(MODEL_BUILD)/voq_pipeline.c: MODEL_DEADLOCK := off

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: model/%.m model/model.mk
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run that errs, misses a cover or passes the time limit leaves no log.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_SECONDS) $< > $@.running 2>&1 || { tail -n 60 $@.running; echo "model $* failed or ran out of time"; exit 1; }
	grep -q "No error found" $@.running || { tail -n 60 $@.running; exit 1; }
	grep -E "^[[:space:]]+[0-9]+ states, " $@.running
	mv $@.running $@
