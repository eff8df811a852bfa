# PROTOCOL MODELS

MODEL_BUILD   = build/model
MODEL_THREADS = 4
MODEL_TIMEOUT = 300
MODEL_CFLAGS  = -std=c11 -O2 -mcx16
RUMUR        ?= rumur

# Each run is a model file, the constants it overrides and, for the pipeline,
# whether its liveness property is kept. The pipeline's clock rule is always
# enabled, so its deadlocks are caught by its invariants and liveness rather
# than by the checker's deadlock detection.
msg_SOURCE             = model/msg.m
msg_SET                =
msg_DEADLOCK           = stuck

pipe_banks_SOURCE      = model/pipe.m
pipe_banks_SET         = LIVE_LIMIT=3
pipe_banks_LIVENESS    = no

pipe_shared_SOURCE     = model/pipe.m
pipe_shared_SET        = LIVE_LIMIT=3 BANK_COUNT=1 BISNP_ENTRIES=1
pipe_shared_LIVENESS   = no

pipe_stream_SOURCE     = model/pipe.m
pipe_stream_SET        = HOST_COUNT=1 BANK_COUNT=1 FIFO_SLOTS=3 BUFFER_SLOTS=3 LIVE_LIMIT=4
pipe_stream_LIVENESS   = no

pipe_live_SOURCE       = model/pipe.m
pipe_live_SET          = LIVE_LIMIT=2
pipe_live_LIVENESS     = yes

# The decisions as first written, each of which must still give its
# counterexample (tests/cases/model_*.txt) with the message below.
fault_credit_wake_SOURCE   = model/msg.m
fault_credit_wake_SET      = POOL_WAKES_ALL=false
fault_credit_wake_DEADLOCK = stuck
fault_credit_wake_EXPECT   = quiescent implies empty

fault_closed_hit_SOURCE    = model/pipe.m
fault_closed_hit_SET       = LIVE_LIMIT=2 MASK_CLOSED_HITS=false
fault_closed_hit_LIVENESS  = no
fault_closed_hit_EXPECT    = quiescent implies empty

fault_read_squash_SOURCE   = model/pipe.m
fault_read_squash_SET      = HOST_COUNT=1 BANK_COUNT=1 FIFO_SLOTS=3 BUFFER_SLOTS=3 LIVE_LIMIT=3 SQUASH_ALL_READS=false
fault_read_squash_LIVENESS = no
fault_read_squash_EXPECT   = replay of a record that is not its host's head

fault_allocation_SOURCE    = model/pipe.m
fault_allocation_SET       = LIVE_LIMIT=2 ALLOCATION_COMPARE=false
fault_allocation_LIVENESS  = no
fault_allocation_EXPECT    = grant to a line

MODEL_RUNS   = msg pipe_banks pipe_shared pipe_stream pipe_live
MODEL_FAULTS = fault_credit_wake fault_closed_hit fault_read_squash fault_allocation

MODEL_TARGETS = $(addprefix model-,$(MODEL_RUNS))

.PHONY: model model-faults model-tool model-source $(MODEL_TARGETS) $(addprefix model-,$(MODEL_FAULTS))
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.exe

model: $(MODEL_TARGETS)

model-faults: $(addprefix model-,$(MODEL_FAULTS))

model-source:

model-tool:
	@command -v $(RUMUR) >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

# MODEL SOURCE WITH ITS CONSTANTS SET
# Every override must match exactly one constant, so a renamed constant fails
# here rather than leaving the default in place. The source is written on
# every call and replaced only when it differs, so the checker is rebuilt
# exactly when its source or settings change.
$(MODEL_BUILD)/%.m: model-source
	@mkdir -p $(@D)
	cp $($*_SOURCE) $@.next
	for setting in $($*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  test "$$(grep -c "^  $$name: " $@.next)" = 1; \
	  sed -i -E "s/^(  $$name: )[^;]*;/\1$$value;/" $@.next; \
	done
	if [ "$($*_LIVENESS)" = no ]; then sed -i '/^liveness/,/;$$/d' $@.next; fi
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# VERIFIER
$(MODEL_BUILD)/%.exe: $(MODEL_BUILD)/%.m | model-tool
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(or $($*_DEADLOCK),off) \
	  --output $(MODEL_BUILD)/$*.c $<
	$(CC) $(MODEL_CFLAGS) -o $@ $(MODEL_BUILD)/$*.c -lpthread

# CHECKS
$(MODEL_TARGETS): model-%: $(MODEL_BUILD)/%.exe
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	summary=$$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | tail -1 | tr -s ' \t' ' ' || true); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: pass,$$summary"; \
	else \
	  echo "$*: FAIL (exit $$status),$$summary, see $(MODEL_BUILD)/$*.log" >&2; \
	  grep -E 'failed|violated|deadlock|Assertion' $(MODEL_BUILD)/$*.log | head -3 >&2; \
	  exit 1; \
	fi

$(addprefix model-,$(MODEL_FAULTS)): model-%: $(MODEL_BUILD)/%.exe
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -qF "$($*_EXPECT)" $(MODEL_BUILD)/$*.log; then \
	  echo "$*: counterexample found ($($*_EXPECT))"; \
	else \
	  echo "$*: FAIL, expected the counterexample '$($*_EXPECT)' (exit $$status)" >&2; \
	  exit 1; \
	fi
