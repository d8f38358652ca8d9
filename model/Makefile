# ==========================================================================
# Makefile
# Murphi models of the tracker, checked with rumur
# ==========================================================================

MODELS  := sad_order_messages sad_tracker_pipeline
SOURCE  ?= .
BUILD   ?= ../build/model
THREADS ?= 4
LIMIT   ?= 300

RUMUR   ?= rumur
CFLAGS  ?= -O2 -mcx16

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD)/%.c: $(SOURCE)/%.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A verifier exits non-zero on an error or deadlock, and timeout gives 124
$(BUILD)/%.pass: $(BUILD)/%.verifier
	rm -f $@
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -n 60 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log || { tail -n 60 $(BUILD)/$*.log; exit 1; }
	grep "states, " $(BUILD)/$*.log | tee $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) $(MODELS:%=$(BUILD)/%.log) $(MODELS:%=$(BUILD)/%.pass)
