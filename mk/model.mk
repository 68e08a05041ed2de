# ----------------------------------------------------------------------------
# model.mk  Murphi models of the buffer and the reversal protocol
# ----------------------------------------------------------------------------
MODEL_DIR     := $(BUILD)/bufseq/murphi
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -O2 -mcx16
MODEL_NAMES   := reversal pointers

.PHONY: model
model: $(foreach m,$(MODEL_NAMES),$(MODEL_DIR)/$(m).pass)

# Content stamp of a model, so a verifier is rebuilt only when its text changes
$(MODEL_DIR)/%.sha: model/murphi/%.m FORCE
	@mkdir -p $(dir $@)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt package rumur)"; exit 1; }
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Clean model: no error within the time limit
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.sha
	@rm -f $@
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c model/murphi/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; \
	 status=$$?; \
	 grep -E "states, |No error|error\(s\)" $(MODEL_DIR)/$*.log; \
	 if [ $$status -eq 124 ]; then echo "model $*: time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	 if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	   echo "model $*: FAIL, trace in $(MODEL_DIR)/$*.log"; exit 1; fi
	@touch $@

# Planted faults: each model runs once more with one constant set to true,
# and must stop with the named property
define model_fault
model: $(MODEL_DIR)/fault_$(2).caught
$(MODEL_DIR)/fault_$(2).caught: $(MODEL_DIR)/$(1).sha
	@rm -f $$@
	@sed "s/^  $(2): *false;/  $(2): true;/" model/murphi/$(1).m > $(MODEL_DIR)/fault_$(2).m
	@grep -q "^  $(2): true;" $(MODEL_DIR)/fault_$(2).m || { echo "fault $(2): constant not found"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_DIR)/fault_$(2).c $(MODEL_DIR)/fault_$(2).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/fault_$(2) $(MODEL_DIR)/fault_$(2).c -lpthread
	@timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/fault_$(2) > $(MODEL_DIR)/fault_$(2).log 2>&1; \
	 if grep -q "$(3)" $(MODEL_DIR)/fault_$(2).log; then \
	   echo "fault $(2): caught ($(3))"; \
	 else \
	   echo "fault $(2): NOT caught, log in $(MODEL_DIR)/fault_$(2).log"; exit 1; fi
	@touch $$@
endef

$(eval $(call model_fault,reversal,PLANTED,transition ends))
$(eval $(call model_fault,pointers,JOIN_ANY_FILL,write over an unread word))
$(eval $(call model_fault,pointers,MATCH_ON_SKIP,misaligned))
$(eval $(call model_fault,pointers,FILL_ONLY_MARKS,repeat without a clock offset))
$(eval $(call model_fault,pointers,WRITE_ON_LOSS,misaligned))
$(eval $(call model_fault,pointers,MANUAL_PROGRAMMED,slot written before the lane left))
$(eval $(call model_fault,pointers,DEBT_WHILE_WAITING,joining lane never joins))
$(eval $(call model_fault,pointers,RETURN_OFF_BY_ONE,drop below the low mark))
$(eval $(call model_fault,pointers,FIXED_BOUNDARY,first header misses the restarted boundary))
$(eval $(call model_fault,pointers,HEADER_ONLY_READY,second word misses its read))
$(eval $(call model_fault,pointers,DROP_ANY_CYCLE,boundary pauses the reads beyond its hold))
$(eval $(call model_fault,pointers,DROP_NO_WAIT,join debt kept at a group of two))

# Tests that must fail on an older release's set reader rules, or they do
# not show the fault that they cover: $(1) release tag, $(2) rules,
# $(3) tests, $(4) release, $(5) what the tests are
define model_old_rules
.PHONY: test-model-release$(1)
test-model-release$(1):
	@mkdir -p $(MODEL_DIR)
	@SET_READER_RULES=$(2) $(PYTHON) -m pytest -q -rA -p no:cacheprovider -k "$(3)" \
	   tests/test_model.py > $(MODEL_DIR)/release$(1).log 2>&1; \
	 grep -E "^(PASSED|FAILED|ERROR) " $(MODEL_DIR)/release$(1).log | cut -d' ' -f1-2; \
	 if grep -q "^PASSED " $(MODEL_DIR)/release$(1).log; then \
	   echo "test-model-release$(1): a test passes on release $(4)"; exit 1; fi; \
	 grep -q "^FAILED " $(MODEL_DIR)/release$(1).log || { echo "test-model-release$(1): no test ran"; exit 1; }
	@echo "test-model-release$(1): every $(5) fails on release $(4)"
endef

# Tests of functional ECO 1, on the rules of release 1.1
MODEL_ECO_TESTS := late_join_debt or join_two_words or manual_rejoin or set_starts_with or offset_reads

# Tests of the rules of release 1.5, on the rules kept from functional ECO 1
# to release 1.4
MODEL_R15_TESTS := start_fill_written or outside_three_bits or after_its_last_repeat \
                   or once_enable_rises or while_enable_holds

# Tests of the start of release 1.6, on the rules of release 1.5
MODEL_R16_TESTS := restarted_boundary_with or codeword_zero_on or pulled_in_boundary \
                   or during_a_hold or every_crossing_slow or toggle_cycle

# Tests of the mended start of release 1.6, on the rules of the second
# release 1.6 candidate (1.6b)
MODEL_R16_MENDED_TESTS := slow_second_step or cover_every_slow_step or slow_steps_on_two_lanes

$(eval $(call model_old_rules,11,1.1,$(MODEL_ECO_TESTS),1.1,ECO test))
$(eval $(call model_old_rules,14,1.2,$(MODEL_R15_TESTS),1.4,release 1.5 test))
$(eval $(call model_old_rules,15,1.5,$(MODEL_R16_TESTS),1.5,release 1.6 test))
# Tests of the debt drop of release 1.6 with CREDITS above the reset value,
# on the rules of the third release 1.6 candidate (1.6c)
MODEL_R16_DROP_TESTS := pays_the_debt_at_credits

$(eval $(call model_old_rules,16b,1.6b,$(MODEL_R16_MENDED_TESTS),1.6b,mended release 1.6 test))
$(eval $(call model_old_rules,16c,1.6c,$(MODEL_R16_DROP_TESTS),1.6c,release 1.6 drop test))
