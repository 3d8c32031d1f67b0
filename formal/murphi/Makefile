# Murphi protocol models

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 2
TIME_LIMIT ?= 300
BUILD ?= ../../build/murphi

MODELS := atu_messages atu_messages_2way atu_pipeline

.PHONY: all check broken clean rumur
.SECONDARY:

all: check broken

# Run every model and fail on an error, a time-out or a missing result
check: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

# Break one rule at a time and require each model to fail on it.
# One thread keeps the search breadth-first, so each counterexample is a shortest one.
broken: $(BUILD)/broken.pass

$(BUILD):
	mkdir -p $@

# Stop early when the checker is missing
rumur:
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found: install it with apt-get install rumur"; exit 1; }

# Derive the two-way configuration of the message model
$(BUILD)/atu_messages_2way.m: atu_messages.m | $(BUILD)
	sed -e 's/^  NWAY: 1;/  NWAY: 2;/' $< > $@
	grep -q '^  NWAY: 2;' $@

$(BUILD)/atu_messages.m: atu_messages.m | $(BUILD)
	cp $< $@

$(BUILD)/atu_pipeline.m: atu_pipeline.m | $(BUILD)
	cp $< $@

# Generate the verifier; the pipeline model ticks every edge, so its liveness property replaces the deadlock check
$(BUILD)/%.c: $(BUILD)/%.m | rumur
	$(RUMUR) --threads $(THREADS) --deadlock-detection \
	  $(if $(findstring pipeline,$*),off,stuck) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	@echo "model $*: running, limit $(TIME_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(BUILD)/$*.log | tail -1 | sed -e 's/^[[:space:]]*//'); \
	if [ $$rc -eq 124 ]; then echo "model $*: FAIL, no result after $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -E 'failed|violated|error trace|deadlock' $(BUILD)/$*.log | head -3; \
	  echo "model $*: FAIL (exit $$rc), log in $(BUILD)/$*.log"; exit 1; fi; \
	echo "model $*: pass, $$states, $$seconds s"; \
	echo "$$states, $$seconds s" > $@

# Each line: model, constant to change, expected message
BROKEN := \
  atu_messages:BUG:1:L2 read while a write-back \
  atu_messages:BUG:2:a valid line has no read or fill in flight \
  atu_messages:BUG:3:flush ended with L2 behind \
  atu_messages:BUG:4:L2 holds the serial value \
  atu_pipeline:BUG:1:lost update \
  atu_pipeline:BUG:2:final value equals the serial result \
  atu_pipeline:BUG:3:queue overflow \
  atu_pipeline:BUG:4:bank read finds another line \
  atu_pipeline:BUG:5:every accepted request is answered \
  atu_pipeline:BUG:6:lost update \
  atu_pipeline:BUG:7:every accepted request is answered \
  atu_pipeline:PSIZE:2:admission blocked with an empty queue

$(BUILD)/broken.pass: atu_messages.m atu_pipeline.m | $(BUILD) rumur
	@rm -f $@ $(BUILD)/broken.txt
	@printf '%s\n' "$(BROKEN)" | sed -e 's/ \(atu_[a-z]*:\)/\n\1/g' > $(BUILD)/broken.list
	@while IFS=: read -r model name value message; do \
	  [ -n "$$model" ] || continue; \
	  base=$(BUILD)/$${model}_$${name}$${value}; \
	  echo "model $$model with $$name = $$value: expecting \"$$message\""; \
	  sed -e "s/^  $$name: [0-9]*;/  $$name: $$value;/" $$model.m > $$base.m; \
	  grep -q "^  $$name: $$value;" $$base.m || { echo "  FAIL: constant $$name not found"; exit 1; }; \
	  $(RUMUR) --quiet --threads 1 --deadlock-detection $$( [ $$model = atu_pipeline ] && echo off || echo stuck ) \
	    --output $$base.c $$base.m || exit 1; \
	  $(CC) $(CFLAGS) -o $$base.bin $$base.c -lpthread || exit 1; \
	  timeout $(TIME_LIMIT) $$base.bin > $$base.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] || [ $$rc -eq 124 ] || ! grep -q "$$message" $$base.log; then \
	    echo "  FAIL: the broken rule was not caught (exit $$rc), log in $$base.log"; exit 1; fi; \
	  steps=$$(grep -cE '^Rule ' $$base.log); \
	  echo "  caught, counterexample of $$steps steps"; \
	  echo "$$model $$name=$$value: $$message, $$steps steps" >> $(BUILD)/broken.txt; \
	done < $(BUILD)/broken.list
	@touch $@

clean:
	rm -f $(BUILD)/atu_* $(BUILD)/broken.*
