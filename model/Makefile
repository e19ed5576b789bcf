SOURCE ?= .
BUILD ?= ../build/model
MODELS ?= envelope_order merger_pipeline
THREADS ?= 4
TIME_LIMIT ?= 300
MEMORY_KB ?= 8388608

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --pack-state off
CFLAGS_MODEL := -std=c11 -O2 -mcx16

.PHONY: model clean

# Every model runs on each call.  A model passes only when its verifier exits
# cleanly within the time limit and reports that it found no error.
model: $(MODELS:%=$(BUILD)/%)
	@status=0; \
	for name in $(MODELS); do \
	  echo "model $$name"; \
	  ( ulimit -v $(MEMORY_KB); /usr/bin/time -f "elapsed %e s, peak %M kB" \
	      timeout $(TIME_LIMIT) $(BUILD)/$$name ) > $(BUILD)/$$name.log 2>&1; \
	  result=$$?; \
	  grep -E "states, .* rules fired|elapsed" $(BUILD)/$$name.log; \
	  if [ $$result -eq 124 ]; then \
	    echo "FAIL $$name: no result within $(TIME_LIMIT) s"; status=1; \
	  elif [ $$result -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$name.log; then \
	    grep -A2 "error trace for" $(BUILD)/$$name.log; \
	    echo "FAIL $$name: see $(BUILD)/$$name.log"; status=1; \
	  else \
	    echo "PASS $$name"; \
	  fi; \
	done; \
	exit $$status

$(BUILD)/%.c: $(SOURCE)/%.m
	@mkdir -p $(@D)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

clean:
	rm -rf $(BUILD)
