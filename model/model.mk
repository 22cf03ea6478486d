# Murphi models of the cell lifetime

MODEL_BUILD := $(or $(BUILD),build)/model
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16

MODEL_RUNS := cell_lifetime refcount_pipeline
MODEL_NEGATIVE := cell_lifetime_early cell_lifetime_queue_forgets_drop \
                  cell_lifetime_reader_forgets_drop cell_lifetime_early_punt \
                  cell_lifetime_reset_keeps_punt refcount_pipeline_early \
                  refcount_pipeline_no_write_bypass refcount_pipeline_no_retired_bypass

.PHONY: model model-negative model-mutants model-force
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass) model-negative

model-negative: $(MODEL_NEGATIVE:%=$(MODEL_BUILD)/%.fail)

# Every check in the models must catch its own mutant. This takes about
# 25 minutes, so the model target does not run it.
model-mutants: | $(MODEL_BUILD)
	python3 model/mutants.py $(MODEL_BUILD)/mutants

$(MODEL_BUILD):
	mkdir -p $@

# Deadlock checks

# The pipeline model checks deadlock with its own drain rule. Its link
# inputs can always toggle, so a stuttering state never occurs there.
$(MODEL_BUILD)/cell_lifetime%: RUMUR_FLAGS := --deadlock-detection stuttering
$(MODEL_BUILD)/refcount_pipeline%: RUMUR_FLAGS := --deadlock-detection off

# Wrong variants, each with the error that it must report

# set one constant of the model the other way, and fail if the line was not found
define flip_constant
	sed 's/^  $(1) : $(2);/  $(1) : $(3);/' $< > $@
	! cmp -s $< $@
endef

$(MODEL_BUILD)/cell_lifetime_early.m: model/cell_lifetime.m | $(MODEL_BUILD)
	$(call flip_constant,EARLY_VISIBLE,false,true)

$(MODEL_BUILD)/cell_lifetime_queue_forgets_drop.m: model/cell_lifetime.m | $(MODEL_BUILD)
	$(call flip_constant,KEEP_QUEUE_DROP,true,false)

$(MODEL_BUILD)/cell_lifetime_reader_forgets_drop.m: model/cell_lifetime.m | $(MODEL_BUILD)
	$(call flip_constant,KEEP_READER_DROP,true,false)

$(MODEL_BUILD)/cell_lifetime_early_punt.m: model/cell_lifetime.m | $(MODEL_BUILD)
	$(call flip_constant,PUNT_WAITS_FOR_GRANT,true,false)

$(MODEL_BUILD)/cell_lifetime_reset_keeps_punt.m: model/cell_lifetime.m | $(MODEL_BUILD)
	$(call flip_constant,RESET_CLEARS_PUNT,true,false)

$(MODEL_BUILD)/refcount_pipeline_early.m: model/refcount_pipeline.m | $(MODEL_BUILD)
	$(call flip_constant,EARLY_VISIBLE,false,true)

$(MODEL_BUILD)/refcount_pipeline_no_write_bypass.m: model/refcount_pipeline.m | $(MODEL_BUILD)
	$(call flip_constant,WRITE_BYPASS,true,false)

$(MODEL_BUILD)/refcount_pipeline_no_retired_bypass.m: model/refcount_pipeline.m | $(MODEL_BUILD)
	$(call flip_constant,RETIRED_BYPASS,true,false)

$(MODEL_BUILD)/cell_lifetime_early.fail: \
  MODEL_EXPECT := RELEASE before the packet's ADMIT has retired
$(MODEL_BUILD)/cell_lifetime_queue_forgets_drop.fail: \
  MODEL_EXPECT := a copy queued before a link drop is sent
$(MODEL_BUILD)/cell_lifetime_reader_forgets_drop.fail: \
  MODEL_EXPECT := a copy queued before a link drop is sent
$(MODEL_BUILD)/cell_lifetime_early_punt.fail: \
  MODEL_EXPECT := punt engine reads a row that is not written
$(MODEL_BUILD)/cell_lifetime_reset_keeps_punt.fail: \
  MODEL_EXPECT := every punted chain is held once by the hand-off queue or the engine
$(MODEL_BUILD)/refcount_pipeline_early.fail: \
  MODEL_EXPECT := refcount underflow
$(MODEL_BUILD)/refcount_pipeline_no_write_bypass.fail: \
  MODEL_EXPECT := a cell is not back on the free list
$(MODEL_BUILD)/refcount_pipeline_no_retired_bypass.fail: \
  MODEL_EXPECT := refcount read collided with a write of the same head

# Verifiers

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier finishes in time and finds no error.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier model-force
	@echo "model: checking $*"
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* did not finish in $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -m 1 -A 2 "error trace for\|not hit\|error(s) found" $(MODEL_BUILD)/$*.log; \
	  echo "model: $* failed, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi
	@grep -A 2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -n 1 \
	  | sed 's/^[[:space:]]*/model: $* passed, /'
	@touch $@

# A wrong variant passes only when it finishes with its own error.
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier model-force
	@echo "model: expecting $* to fail"
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* did not finish in $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -eq 0 ] || ! grep -q "$(MODEL_EXPECT)" $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* did not report \"$(MODEL_EXPECT)\", see $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi
	@echo "model: $* failed as expected with \"$(MODEL_EXPECT)\""
	@touch $@

model-force:
