# ============================================================================
# Makefile  Build and run the ordering models with rumur
# ============================================================================

BUILD_DIR ?= $(abspath ../../build/model)
THREADS   ?= 4
RUMUR     ?= rumur
CC        ?= gcc
CFLAGS    ?= -O2 -mcx16

RUNS := zt_order zt_pipeline zt_pipeline_banks

ORDER_FAULTS    := 1 2 3 4 5 6 7
PIPELINE_FAULTS := 1 2 3 4 5 6 7 8 9 10 11 12

.PHONY: all faults clean
.SECONDARY:

all: $(RUNS:%=$(BUILD_DIR)/%.log)

$(BUILD_DIR):
	mkdir -p $@

# ============================================================================
# Model sources
# ============================================================================

$(BUILD_DIR)/zt_order.m: zt_order.m | $(BUILD_DIR)
	cp $< $@

$(BUILD_DIR)/zt_pipeline.m: zt_pipeline.m | $(BUILD_DIR)
	cp $< $@

# Two banks, which takes one quad fewer to stay within five minutes
$(BUILD_DIR)/zt_pipeline_banks.m: zt_pipeline.m | $(BUILD_DIR)
	sed -e 's/^\(  WORDS *\): 1;/\1: 2;/' -e 's/^\(  QUADS *\): 4;/\1: 3;/' $< > $@
	grep -q 'WORDS *: 2;' $@
	grep -q 'QUADS *: 3;' $@

# ============================================================================
# Checkers
# ============================================================================

$(BUILD_DIR)/%.c: $(BUILD_DIR)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuttering --output $@ $<

$(BUILD_DIR)/%.bin: $(BUILD_DIR)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD_DIR)/%.log: $(BUILD_DIR)/%.bin
	@echo "checking $*"
	@$< > $@.part 2>&1; status=$$?; mv $@.part $@.out; \
	grep -E 'error|states,' $@.out | grep -v 'thread'; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.out; then \
	    echo "$*: FAIL (see $@.out)"; exit 1; fi; \
	mv $@.out $@

# ============================================================================
# Planted faults, each of which must be caught
# ============================================================================

faults: $(ORDER_FAULTS:%=$(BUILD_DIR)/zt_order.fault%.caught) \
        $(PIPELINE_FAULTS:%=$(BUILD_DIR)/zt_pipeline.fault%.caught) \
        $(BUILD_DIR)/zt_order.liveness5.caught

$(BUILD_DIR)/zt_order.fault%.m: zt_order.m | $(BUILD_DIR)
	sed 's/^\(  FAULT *\): 0;/\1: $*;/' $< > $@
	grep -q 'FAULT *: $*;' $@

$(BUILD_DIR)/zt_pipeline.fault%.m: zt_pipeline.m | $(BUILD_DIR)
	sed 's/^\(  FAULT *\): 0;/\1: $*;/' $< > $@
	grep -q 'FAULT *: $*;' $@

# Deadlock detection off, so that the liveness property alone must fail
$(BUILD_DIR)/zt_order.liveness%.c: $(BUILD_DIR)/zt_order.fault%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD_DIR)/%.caught: $(BUILD_DIR)/%.bin
	@$< > $(BUILD_DIR)/$*.out 2>&1; status=$$?; \
	message=$$( (grep -A2 'error trace for the error' $(BUILD_DIR)/$*.out \
	             | tail -1; grep 'violated' $(BUILD_DIR)/$*.out) \
	           | grep . | head -1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 0 ]; then echo "$*: NOT CAUGHT"; exit 1; fi; \
	echo "$*: caught: $$message"; echo "$$message" > $@

clean:
	rm -rf $(BUILD_DIR)
