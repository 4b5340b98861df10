# Own checks: scan shift through every chain and the four-state reset simulation

CHECKS_HOME ?= build/checks

# Scan shift on each partition's database
#
# The database is not a prerequisite, so that a check never starts the flow. A missing one
# fails the check. SCAN_STAGE=9_detail_place checks the chains as stitched, before the
# clock tree.
SCAN_STAGE ?= 14_eco
SCAN_DATABASE_xbar_tile ?= build/xbar_tile/$(SCAN_STAGE).odb
SCAN_DATABASE_xbar_sched ?= build/xbar_sched/$(SCAN_STAGE).odb

.PHONY: scan-shift-tile scan-shift-sched
scan-shift-tile:
	SCAN_WORK=$(CHECKS_HOME)/scan_xbar_tile scripts/scan_shift.sh xbar_tile $(SCAN_DATABASE_xbar_tile)

scan-shift-sched:
	SCAN_WORK=$(CHECKS_HOME)/scan_xbar_sched scripts/scan_shift.sh xbar_sched $(SCAN_DATABASE_xbar_sched)

# The top's chain 22 and, through the top's ports, every partition's chains
SCAN_DATABASE_xbar_plane ?= build/xbar_plane/9_final.odb

.PHONY: scan-shift-plane
scan-shift-plane:
	SCAN_WORK=$(CHECKS_HOME)/scan_xbar_plane scripts/scan_shift.sh xbar_plane $(SCAN_DATABASE_xbar_plane) \
	  $(SCAN_DATABASE_xbar_tile) $(SCAN_DATABASE_xbar_sched)

# Reset with every flop unknown, at the top and in each partition
.PHONY: reset-x
reset-x:
	RESET_WORK=$(CHECKS_HOME)/reset_x scripts/reset_x.sh

# Stepping B's change 1 tried on the RTL, and the same runs without it
.PHONY: grant-gate grant-gate-bad
grant-gate:
	GRANT_GATE_WORK=$(CHECKS_HOME)/grant_gate scripts/grant_gate.sh

grant-gate-bad:
	mkdir -p $(CHECKS_HOME)
	if GRANT_GATE=0 GRANT_GATE_RUNS=drain GRANT_GATE_WORK=$(CHECKS_HOME)/grant_gate \
	  scripts/grant_gate.sh > $(CHECKS_HOME)/grant_gate_bad.log 2>&1; then \
	  echo "the bench saw no head at a disabled port without the gate"; exit 1; \
	fi
	grep '^drain: BENCH FAIL' $(CHECKS_HOME)/grant_gate_bad.log
	echo "without the gate the bench sees heads at a disabled port"

# Bad cases: each passes only when the check refuses its input for the planted fault.
# A chain that skips a flop must stop the trace. A clock gate without its test enable
# traces cleanly, so the shift simulation must fail the chains behind it.
.PHONY: scan-shift-bad reset-x-bad
scan-shift-bad:
	mkdir -p $(CHECKS_HOME)
	if SCAN_CASE=tests/cases/scan_shift_link.tcl SCAN_WORK=$(CHECKS_HOME)/scan_bad_link \
	  scripts/scan_shift.sh xbar_tile $(SCAN_DATABASE_xbar_tile) > $(CHECKS_HOME)/scan_bad_link.log 2>&1; then \
	  echo "scan_shift.sh accepted a chain that skips a flop"; exit 1; \
	fi
	grep -q '^scan_trace: ERROR chain 1 forks after flop 1' $(CHECKS_HOME)/scan_bad_link.log
	if SCAN_CASE=tests/cases/scan_shift_clock_gate.tcl SCAN_WORK=$(CHECKS_HOME)/scan_bad_clock_gate \
	  scripts/scan_shift.sh xbar_tile $(SCAN_DATABASE_xbar_tile) > $(CHECKS_HOME)/scan_bad_clock_gate.log 2>&1; then \
	  echo "scan_shift.sh accepted a clock gate without its test enable"; exit 1; \
	fi
	grep -q '^scan_trace: .* scan flops on 5 chains' $(CHECKS_HOME)/scan_bad_clock_gate.log
	grep -Eq '^chain [0-9]+: .*: FAIL$$' $(CHECKS_HOME)/scan_bad_clock_gate.log
	grep -h -E '^(bad case|scan_trace: ERROR|chain [0-9]+: .*FAIL)' $(CHECKS_HOME)/scan_bad_link.log $(CHECKS_HOME)/scan_bad_clock_gate.log
	echo "scan_shift.sh refused both bad cases"

reset-x-bad:
	mkdir -p $(CHECKS_HOME)
	if RESET_PATCHES=tests/cases/reset_x_owed.patch RESET_WORK=$(CHECKS_HOME)/reset_x_bad \
	  scripts/reset_x.sh xbar_tile > $(CHECKS_HOME)/reset_x_bad.log 2>&1; then \
	  echo "reset_x.sh accepted credit counters without reset"; exit 1; \
	fi
	grep 'rx_credit: unknown in' $(CHECKS_HOME)/reset_x_bad.log
	echo "reset_x.sh refused the bad case"

# Bus write spacing of the configuration engine, which the ingress scan for stale heads
# relies on: a proof that writes are at least four cycles apart, and a bounded search that
# must find two writes five cycles apart
.PHONY: cfg-spacing
cfg-spacing:
	mkdir -p $(CHECKS_HOME)
	rm -rf $(CHECKS_HOME)/cfg_spacing_proof $(CHECKS_HOME)/cfg_spacing_bad
	timeout 600 sby -f -d $(CHECKS_HOME)/cfg_spacing_proof scripts/cfg_spacing.sby proof \
	  > $(CHECKS_HOME)/cfg_spacing_proof.log 2>&1 || true
	timeout 600 sby -f -d $(CHECKS_HOME)/cfg_spacing_bad scripts/cfg_spacing.sby bad \
	  > $(CHECKS_HOME)/cfg_spacing_bad.log 2>&1 || true
	grep -q '^PASS' $(CHECKS_HOME)/cfg_spacing_proof/status || { echo "spacing of 4 not proved"; exit 1; }
	grep -q '^FAIL' $(CHECKS_HOME)/cfg_spacing_bad/status || { echo "spacing of 5 not refuted"; exit 1; }
	echo "bus writes proved at least 4 cycles apart; 5 refuted"
