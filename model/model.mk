# MURPHI MODELS
# `make model` checks both models, then checks that each one reports the failure when one of
# its ordering rules is taken out. Runs outside CI.

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

MESSAGE_RULES := FILL_AFTER_WRITE_BACK ALLOCATE_AFTER_BOUND FLUSH_CLEAR_AFTER_BOUNDS COMMAND_AFTER_DRAIN
PIPELINE_RULES := S3_HOLD REPLAY_HOLD PARK_BEHIND_PARKED VICTIM_SKIPS_S3 FILL_AFTER_WRITE_BACK

MODEL_PASSES := $(MODEL_BUILD)/zrop_messages.pass $(MODEL_BUILD)/zrop_pipeline.pass
MODEL_CATCHES := $(MESSAGE_RULES:%=$(MODEL_BUILD)/zrop_messages-no-%.caught) \
                 $(PIPELINE_RULES:%=$(MODEL_BUILD)/zrop_pipeline-no-%.caught) \
                 $(MODEL_BUILD)/zrop_pipeline-no-REPLAY_PER_LINE.caught

.PHONY: model
model: $(MODEL_PASSES) $(MODEL_CATCHES)

$(MODEL_BUILD):
	mkdir -p $@

# build and run
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/zrop_%.m: model/murphi/zrop_%.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.checker
	@echo "model: $*"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	grep -E "error\(s\) found|No error found|states, " $(MODEL_BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* FAILED (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; fi
	@touch $@

# rule taken out: the checker must report an error, not time out or fail to build
$(MODEL_BUILD)/zrop_messages-no-%.m: model/murphi/zrop_messages.m | $(MODEL_BUILD)
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

$(MODEL_BUILD)/zrop_pipeline-no-%.m: model/murphi/zrop_pipeline.m | $(MODEL_BUILD)
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

# With four ways the global replay order needs six table entries to hang, so it is shown on two ways.
$(MODEL_BUILD)/zrop_pipeline-no-REPLAY_PER_LINE.m: model/murphi/zrop_pipeline.m | $(MODEL_BUILD)
	sed -e 's/^  REPLAY_PER_LINE: true;/  REPLAY_PER_LINE: false;/' \
	    -e 's/^  WAY_COUNT: 4;/  WAY_COUNT: 2;/' -e 's/^  TILE_COUNT: 5;/  TILE_COUNT: 3;/' $< > $@
	grep -q '^  REPLAY_PER_LINE: false;' $@
	grep -q '^  WAY_COUNT: 2;' $@

$(MODEL_BUILD)/%.caught: $(MODEL_BUILD)/%.checker
	@echo "model: $* must fail"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	grep -E "Assertion failed|invariant .* failed|deadlock|violated" $(MODEL_BUILD)/$*.log | head -1; \
	if [ $$status -ne 1 ] || ! grep -q "error(s) found" $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* was not caught (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; fi
	@touch $@

.PRECIOUS: $(MODEL_BUILD)/zrop_%.m $(MODEL_BUILD)/zrop_messages-no-%.m $(MODEL_BUILD)/zrop_pipeline-no-%.m \
            $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.checker
