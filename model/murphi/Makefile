# Murphi models of the allocation pipeline and of the row-buffer slots (rumur)

ROOT := $(abspath $(CURDIR)/../..)
BUILD := $(ROOT)/build/murphi

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 3
TIME_LIMIT ?= 300

# Each run is a model and the constants that it changes.
RUN_xbar_alloc := xbar_alloc
RUN_xbar_alloc_depth3 := xbar_alloc ROW_DEPTH=3 RESPONSES=false
RUN_xbar_slots_depth2 := xbar_slots ROW_DEPTH=2
RUN_xbar_slots_depth3 := xbar_slots ROW_DEPTH=3
RUN_xbar_slots_depth4 := xbar_slots ROW_DEPTH=4 REQUEST_OUTPUTS=1
RUN_xbar_slots_depth4_short := xbar_slots ROW_DEPTH=4 PACKET_FLITS=2

# Slot rules that must deadlock. The pipeline run leaves out iteration 2 and the stall count,
# with which it needs about four minutes to reach the deadlock.
RUN_xbar_alloc_shared := xbar_alloc ROW_DEPTH=3 SLOT_RULE=SLOT_SHARED RESPONSE_FLITS=2 \
  REQUEST_CREDITS_AFTER_RESPONSES=true REQUEST_OUTPUTS=1 DOWNSTREAM_CREDITS=1 \
  ITERATION_TWO=false STALL_CHECK=false
RUN_xbar_alloc_kept_at_launch := xbar_alloc ROW_DEPTH=2 SLOT_RULE=SLOT_KEPT_AT_LAUNCH \
  RESPONSE_FLITS=2 REQUEST_CREDITS_AFTER_RESPONSES=true
RUN_xbar_slots_shared := xbar_slots ROW_DEPTH=3 SLOT_RULE=SLOT_SHARED
RUN_xbar_slots_shared_depth4 := xbar_slots ROW_DEPTH=4 SLOT_RULE=SLOT_SHARED
RUN_xbar_slots_kept_at_launch := xbar_slots ROW_DEPTH=3 SLOT_RULE=SLOT_KEPT_AT_LAUNCH

PASSING := xbar_alloc xbar_alloc_depth3 xbar_slots_depth2 xbar_slots_depth3 \
  xbar_slots_depth4 xbar_slots_depth4_short
DEADLOCKING := xbar_alloc_shared xbar_alloc_kept_at_launch xbar_slots_shared \
  xbar_slots_shared_depth4 xbar_slots_kept_at_launch

.PHONY: model model-bad clean
.SECONDARY:
model: $(PASSING:%=$(BUILD)/%.log)

# Passes when every run above deadlocks
model-bad: $(DEADLOCKING:%=$(BUILD)/%.deadlock)
	@echo "every refused slot rule deadlocks"

$(BUILD):
	mkdir -p $@

.SECONDEXPANSION:
$(BUILD)/%.m: $$(firstword $$(RUN_$$*)).m | $(BUILD)
	cp $< $@.part
	for setting in $(wordlist 2,99,$(RUN_$*)); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i -E "s/^  $$name: [^;]*;/  $$name: $$value;/" $@.part; \
	  grep -q "^  $$name: $$value;" $@.part || { echo "$<: no constant $$name"; exit 1; }; \
	done
	mv $@.part $@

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

$(BUILD)/%.deadlock: $(BUILD)/%
	rm -f $@
	timeout $(TIME_LIMIT) $< > $@.part 2>&1; test $$? -ne 124
	grep -q 'invariant "no deadlock" failed' $@.part || { tail -n 60 $@.part; exit 1; }
	mv $@.part $@
	sed -n '/Status:/,$$p' $@

clean:
	rm -rf $(BUILD)
