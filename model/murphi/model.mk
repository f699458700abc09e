# MURPHI MODELS OF THE PENDING-WRITE TRACKER
MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16 -pthread
MODEL_DEADLOCK := off

MODEL_RUNS := tracker_messages tracker_pipeline tracker_pipeline_wide tracker_pipeline_faults

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)

# Wider pipeline configurations. They leave out the liveness property,
# because its proof outlasts the time limit at these sizes.
$(MODEL_BUILD)/tracker_pipeline_wide.m: $(MODEL_SOURCE)/tracker_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  WRITE_COUNT: 3;/  WRITE_COUNT: 4;/' \
	    -e 's/^  CANDIDATE_COUNT: 2;/  CANDIDATE_COUNT: 3;/' \
	    -e '/^liveness/,$$d' $< > $@

$(MODEL_BUILD)/tracker_pipeline_faults.m: $(MODEL_SOURCE)/tracker_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  CANDIDATE_COUNT: 2;/  CANDIDATE_COUNT: 3;/' \
	    -e 's/^  FAULT_COUNT: 0;/  FAULT_COUNT: 1;/' \
	    -e '/^liveness/,$$d' $< > $@

$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# The message model has a final idle state, so a state with no enabled
# rule is a deadlock. The pipeline model always has an idle cycle.
$(MODEL_BUILD)/tracker_messages.c: MODEL_DEADLOCK := stuck

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) --colour off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $<

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1 > $@
	@echo "$*: `cat $@`"
