BUILD := ../build/model
THREADS := 4
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16 -pthread
MODELS := rrm_messages rrm_ring_pipeline

# Each switch is a rule of the specification; with it off the model must fail.
MESSAGE_SWITCHES := HOLD_OFF HOLD_NEEDS_LOW PURGE_ON_TIMEOUT UPSTREAM_DISCARDS REREAD_BOUND \
                    TIMER_ON_EMPTY TIMER_NEEDS_YOUNGER YOUNGEST_NOT_LOST
PIPELINE_SWITCHES := LOOKUP_BYPASS ISSUE_CHECKS_STATE ISSUE_LEAVES ENQUEUE_PURGE CRC_WAIT \
                     HOLD_NEEDS_LOW

.PHONY: model counterexamples tools clean

model: tools
	@mkdir -p $(BUILD)
	@set -e; for name in $(MODELS); do \
	  $(RUMUR) --threads $(THREADS) --output $(BUILD)/$$name.c murphi/$$name.m; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c; \
	  start=$$(date +%s); \
	  status=0; $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1 || status=$$?; \
	  echo "$$name: $$(tail -n 1 $(BUILD)/$$name.log | sed 's/^[[:space:]]*//; s/\.$$//'), $$(( $$(date +%s) - start )) s wall"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$name.log; then \
	    grep -A 2 "error trace for the error" $(BUILD)/$$name.log || tail -n 20 $(BUILD)/$$name.log; \
	    echo "$$name: FAIL, see $(BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "$$name: PASS"; \
	done

counterexamples: tools
	@mkdir -p $(BUILD)/counterexamples
	@set -e; \
	run() { \
	  model=$$1; switch=$$2; out=$(BUILD)/counterexamples/$$model-$$switch; \
	  sed -E "s/^  $$switch: true;/  $$switch: false;/" murphi/$$model.m > $$out.m; \
	  grep -q "^  $$switch: false;" $$out.m || { echo "$$model: no switch $$switch"; exit 1; }; \
	  $(RUMUR) --quiet --threads 1 --output $$out.c $$out.m; \
	  $(CC) $(CFLAGS) -o $$out $$out.c; \
	  if $$out > $$out.log 2>&1; then echo "$$model without $$switch: FAIL, no error found"; exit 1; fi; \
	  grep -q "error trace for the error\|liveness property" $$out.log || { echo "$$model without $$switch: FAIL, no trace"; exit 1; }; \
	  echo "$$model without $$switch: $$(grep -A 2 'error trace for the error' $$out.log | tail -n 1 | sed -E 's/^[[:space:]]*(Assertion failed: )?([^ ]+\.m:[0-9.-]+: )?//'), $$(( $$(grep -c 'fired\.' $$out.log) - 1 )) rules in the trace"; \
	}; \
	for switch in $(MESSAGE_SWITCHES); do run rrm_messages $$switch; done; \
	for switch in $(PIPELINE_SWITCHES); do run rrm_ring_pipeline $$switch; done

tools:
	@command -v $(RUMUR) > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "$(CC) is not installed"; exit 1; }

clean:
	rm -rf $(BUILD)
