# Murphi model of the scheduler's allocation pipeline (rumur)

ROOT := $(abspath $(CURDIR)/../..)
BUILD := $(ROOT)/build/murphi

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300

# Two sizes of one model: both VCs at ROW_DEPTH 2, and requests only at ROW_DEPTH 3, where one
# input can hold two flits of one output VC.
MODELS := xbar_alloc xbar_alloc_depth3

.PHONY: model clean
.SECONDARY:
model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/xbar_alloc.m: xbar_alloc.m | $(BUILD)
	cp $< $@

$(BUILD)/xbar_alloc_depth3.m: xbar_alloc.m | $(BUILD)
	sed -e 's/^  ROW_DEPTH: 2;/  ROW_DEPTH: 3;/' -e 's/^  RESPONSES: true;/  RESPONSES: false;/' $< > $@
	grep -q '^  ROW_DEPTH: 3;' $@
	grep -q '^  RESPONSES: false;' $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run that hits the time limit or reports an error leaves no log behind, so the next make
# runs it again.
$(BUILD)/%.log: $(BUILD)/%
	rm -f $@
	timeout $(TIME_LIMIT) $< > $@.part 2>&1 || { tail -n 60 $@.part; exit 1; }
	grep -q "No error found" $@.part || { tail -n 60 $@.part; exit 1; }
	mv $@.part $@
	sed -n '/Status:/,$$p' $@

clean:
	rm -rf $(BUILD)
