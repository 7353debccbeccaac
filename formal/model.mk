# ----------------------------------------------------------------------------
# model.mk : build and run the Murphi models
# ----------------------------------------------------------------------------

MODEL_MK      := $(lastword $(MAKEFILE_LIST))
MODEL_SOURCE  := formal
MODEL_BUILD   := build/formal
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CFLAGS  := -O2 -mcx16
RUMUR_FLAGS   := --value-type int32_t --counterexample-trace diff

model_set = -e 's/^\(  $(1) *: \)[a-z0-9]*;/\1$(2);/'

# ============================================================================
# Checked models, each must report no error
# ============================================================================

MODEL_PASS := commands refill_16 refill_32 refill_64

commands_FROM     := channel_commands
commands_DEADLOCK := stuck
commands_SED      :=

refill_16_FROM     := refill_pipeline
refill_16_DEADLOCK := off
refill_16_SED      :=

refill_32_FROM     := refill_pipeline
refill_32_DEADLOCK := off
refill_32_SED      := $(call model_set,ROWS,32) $(call model_set,SEGMENT_ROWS,8) \
                      $(call model_set,WORD_ROWS,4) $(call model_set,REPLAY_MAX,72)

refill_64_FROM     := refill_pipeline
refill_64_DEADLOCK := off
refill_64_SED      := $(call model_set,ROWS,64) $(call model_set,SEGMENT_ROWS,16) \
                      $(call model_set,WORD_ROWS,4) $(call model_set,REPLAY_MAX,136)

# ============================================================================
# Specification as written, or a faulty reading, each must fail as named
# ============================================================================

MODEL_FAIL := refill_low_done refill_in_flight refill_byte_mask refill_low_zero \
              refill_whole_word refill_check_at_read refill_finish_at_read \
              commands_stop_first commands_wait_open commands_hold_drop \
              commands_pointers commands_levels commands_owed \
              commands_ports commands_source

refill_low_done_FROM         := refill_pipeline
refill_low_done_SED          := $(call model_set,FIX_CLEAR_LOW_DONE,false)
refill_low_done_EXPECT       := a valid row holds its true history position

refill_in_flight_FROM        := refill_pipeline
refill_in_flight_SED         := $(call model_set,FIX_DROP_IN_FLIGHT,false)
refill_in_flight_EXPECT      := a valid row holds its true history position

refill_byte_mask_FROM        := refill_pipeline
refill_byte_mask_SED         := $(call model_set,FAULT_NO_BYTE_MASK,true)
refill_byte_mask_EXPECT      := a valid row holds its true history position

refill_low_zero_FROM         := refill_pipeline
refill_low_zero_SED          := $(call model_set,FAULT_LOW_FROM_ZERO,true)
refill_low_zero_EXPECT       := a valid row holds its true history position

refill_whole_word_FROM       := refill_pipeline
refill_whole_word_SED        := $(call model_set,FAULT_WHOLE_WORD,true)
refill_whole_word_EXPECT     := refill overwrites a row the encoder wrote

refill_check_at_read_FROM    := refill_pipeline
refill_check_at_read_SED     := $(call model_set,FAULT_CHECK_AT_READ,true)
refill_check_at_read_EXPECT  := refill overwrites a row the encoder wrote

refill_finish_at_read_FROM   := refill_pipeline
refill_finish_at_read_SED    := $(call model_set,FAULT_FINISH_AT_READ,true)
refill_finish_at_read_EXPECT := a valid row holds its true history position

commands_stop_first_FROM     := channel_commands
commands_stop_first_SED      := $(call model_set,FIX_BIST_STOP_FIRST,false)
commands_stop_first_EXPECT   := BIST never runs with traffic

commands_wait_open_FROM      := channel_commands
commands_wait_open_SED       := $(call model_set,FIX_BIST_WAIT_OPEN,false)
commands_wait_open_EXPECT    := BIST never runs with traffic

commands_hold_drop_FROM      := channel_commands
commands_hold_drop_SED       := $(call model_set,FIX_HOLD_FOR_DROP,false)
commands_hold_drop_EXPECT    := rebuild start reaches a decoder that drops a replay stream

commands_pointers_FROM       := channel_commands
commands_pointers_SED        := $(call model_set,FIX_POINTERS_HOLD,false)
commands_pointers_EXPECT     := never written|LOSS differs from what the reset lost

commands_levels_FROM         := channel_commands
commands_levels_SED          := $(call model_set,FIX_LEVELS_FROZEN,false)
commands_levels_EXPECT       := LOSS differs from what the reset lost

commands_owed_FROM           := channel_commands
commands_owed_SED            := $(call model_set,FIX_DROP_OWED_STREAMS,false)
commands_owed_EXPECT         := rebuild decodes the replay stream of another append

commands_ports_FROM          := channel_commands
commands_ports_SED           := $(call model_set,CHECK_PORTS_LITERAL,true)
commands_ports_EXPECT        := no port is open while either reset is active

commands_source_FROM         := channel_commands
commands_source_SED          := $(call model_set,SOURCE_ENDS_STREAMS,false)
commands_source_EXPECT       := deadlock

channel_commands_DEADLOCK := stuck
refill_pipeline_DEADLOCK  := off
$(foreach name,$(MODEL_FAIL),$(eval $(name)_DEADLOCK := $($($(name)_FROM)_DEADLOCK)))

# ============================================================================
# Targets
# ============================================================================

.PHONY: model model-clean
.PRECIOUS: $(MODEL_BUILD)/%.verifier

model:
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@$(MAKE) --no-print-directory -j1 -f $(MODEL_MK) \
	  $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail)
	@echo "model: $(words $(MODEL_PASS)) models passed, $(words $(MODEL_FAIL)) variants failed as expected"

model-clean:
	rm -rf $(MODEL_BUILD)

# Verifier from a model, with its sizes and switches set by sed
$(MODEL_BUILD)/%.verifier: $(MODEL_MK) $(wildcard $(MODEL_SOURCE)/*.m)
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $($*_SED) $(MODEL_SOURCE)/$($*_FROM).m > $(MODEL_BUILD)/$*.m
	rumur $(RUMUR_FLAGS) --threads $(if $(filter $*,$(MODEL_FAIL)),1,$(MODEL_THREADS)) \
	  --deadlock-detection $($*_DEADLOCK) -o $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	cc $(MODEL_CFLAGS) -o $@ $(MODEL_BUILD)/$*.c -lpthread

# A checked model passes on exit 0 with no error reported
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$*.log); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  printf '%-26s pass  %4d s  %s\n' $* $$seconds "$$states" | tee $@; \
	else \
	  printf '%-26s FAIL  %4d s  exit %d, see %s\n' $* $$seconds $$status $(MODEL_BUILD)/$*.log; \
	  exit 1; \
	fi

# A variant must fail, on a property that its pattern names, before the time limit
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] \
	   && grep -q -E '$($*_EXPECT)' $(MODEL_BUILD)/$*.log; then \
	  printf '%-26s fails as expected: %s\n' $* '$($*_EXPECT)' | tee $@; \
	else \
	  printf '%-26s DID NOT FAIL as expected (exit %d), see %s\n' $* $$status $(MODEL_BUILD)/$*.log; \
	  exit 1; \
	fi
