BUILD ?= ../build/models
THREADS ?= 2
LIMIT ?= 300
MESSAGES ?= arb_messages.m
PIPELINE ?= arb_pipeline.m

RUMUR = rumur --threads $(THREADS) --value-type int32_t --deadlock-detection off
CC = cc
CFLAGS = -O2 -mcx16 -pthread

CHECKS = arb_messages_1 arb_messages_2 arb_pipeline

.PHONY: all $(CHECKS)

all: $(CHECKS)

$(BUILD):
	mkdir -p $@

# the message model runs once per scenario: failed frames, then line events
$(BUILD)/arb_messages_%.m: $(MESSAGES) | $(BUILD)
	sed 's/^  SCENARIO: .*/  SCENARIO: $*;/' $< > $@

$(BUILD)/arb_pipeline.m: $(PIPELINE) | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $< -o $@

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) $< -o $@

$(CHECKS): %: $(BUILD)/%.bin
	@echo "checking $*"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -E "cover|states, " $(BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -A3 "error trace for" $(BUILD)/$*.log; \
	  echo "FAIL $* (exit $$status, log $(BUILD)/$*.log)"; exit 1; \
	fi
	@echo "PASS $*"
