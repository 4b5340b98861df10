# Murphi model of the scheduler's allocation pipeline (rumur)

ROOT := $(abspath $(CURDIR)/../..)
BUILD := $(ROOT)/build/murphi

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300

MODELS := xbar_alloc

.PHONY: model clean
model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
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
