# Murphi models of the unit protocol, checked with rumur (outside CI)

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR := rumur
MODEL_CC := cc -O2 -mcx16 -pthread

# The message model ends in one finished state, so any other state without a
# successor is a deadlock. The sequencer model always has an idle cycle and
# is checked for deadlock by its liveness property instead.
MODEL_FLAGS := --deadlock-detection stuck

.PHONY: model model-messages model-sequencer model-counterexamples

model: model-messages model-sequencer

model-messages model-sequencer: model-%:
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $(MODEL_FLAGS) --output $(MODEL_BUILD)/$*.c models/$*.m
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	@grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log

# Each rejected rule must still fail with its own error: model, switch, the
# value that selects the rejected rule, and a word of the expected message.
# One thread keeps the search breadth-first, so the shortest trace is found.
MODEL_COUNTEREXAMPLE_THREADS := 1
MODEL_COUNTEREXAMPLES := \
	messages:PARK_FIFO:true:deadlock \
	messages:PARK_BY_ADMISSION_ONLY:true:ahead \
	messages:CLOSE_AT_WALKER:true:released \
	messages:COPIES_BEFORE_CUTTER:true:deadlock \
	messages:RELEASE_HOLD:false:reused \
	sequencer:FREE_TAG_FROM_REGISTERS:true:allocated \
	sequencer:RELEASE_ON_NEW_CLOSE:true:outstanding

model-counterexamples:
	@mkdir -p $(MODEL_BUILD)
	@set -e; for case in $(MODEL_COUNTEREXAMPLES); do \
	  model=$${case%%:*}; rest=$${case#*:}; switch=$${rest%%:*}; rest=$${rest#*:}; \
	  value=$${rest%%:*}; word=$${rest#*:}; \
	  name=$(MODEL_BUILD)/$$model-$$switch; \
	  sed -E "s/^(  $$switch: )(true|false);/\1$$value;/" models/$$model.m > $$name.m; \
	  grep -q "^  $$switch: $$value;" $$name.m; \
	  $(RUMUR) --quiet --threads $(MODEL_COUNTEREXAMPLE_THREADS) $(MODEL_FLAGS) --output $$name.c $$name.m; \
	  $(MODEL_CC) -o $$name $$name.c; \
	  if timeout $(MODEL_TIMEOUT) $$name > $$name.log 2>&1; then \
	    echo "$$switch: no error found"; exit 1; \
	  fi; \
	  grep -A2 'error trace for the error' $$name.log | grep -q "$$word" || { \
	    echo "$$switch: unexpected result"; tail -n 20 $$name.log; exit 1; }; \
	  echo "$$switch: $$(grep -A2 'error trace for the error' $$name.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done
