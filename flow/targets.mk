# Targets that sign-off does not measure, flat timing of the plane, and their bad cases
#
# None of these rules names a database as a prerequisite, so none of them starts a stage
# of the flow. Build the stage first (make place-tile) and then judge it.

FLOW_HOME ?= /opt/orfs/flow
PLANE_TILE_VIEWS ?= build/views/xbar_tile
PLANE_SCHED_VIEWS ?= build/xbar_plane/estimate
SIGNOFF_RUNS ?= build/signoff
export FLOW_HOME PLANE_TILE_VIEWS PLANE_SCHED_VIEWS SIGNOFF_RUNS

TARGETS_HOME ?= build/targets
TARGETS_OPENROAD = openroad -no_splash -exit -threads 1

# Databases judged: the placed ones unless given
TARGETS_DATABASE_tile ?= build/xbar_tile/9_detail_place.odb
TARGETS_DATABASE_sched ?= build/xbar_sched/9_detail_place.odb
TARGETS_DATABASE_plane ?= build/xbar_plane/5_place.odb
TARGETS_TREE_DATABASE ?= build/xbar_tile/10_cts.odb

# Runs the script on one database and prints its result lines; the log keeps the rest
# (level, database, log)
targets_run = mkdir -p $(dir $(3)) && status=0 && \
  LEVEL=$(1) DATABASE=$(2) $(TARGETS_OPENROAD) scripts/targets.tcl > $(3) 2>&1 || status=$$?; \
  sed -n '/^targets of /,$$p' $(3) | grep -v '^\['; exit $$status

.PHONY: targets-tile targets-sched targets-plane
targets-tile:
	$(call targets_run,xbar_tile,$(TARGETS_DATABASE_tile),$(TARGETS_HOME)/xbar_tile.log)
targets-sched:
	$(call targets_run,xbar_sched,$(TARGETS_DATABASE_sched),$(TARGETS_HOME)/xbar_sched.log)
targets-plane:
	$(call targets_run,xbar_plane,$(TARGETS_DATABASE_plane),$(TARGETS_HOME)/xbar_plane.log)

# Bad cases
#
# Each case damages a database in memory, or points at sign-off reports kept with it, and
# one line must then fail. A case is named CASE.DATABASE.LINE, where DATABASE is tile,
# tree (a tile with its clock tree) or plane.
TARGETS_BAD_CASES = utilization.tile.utilization slvt.tile.slvt spare_area.tile.spare_area \
  spare_reach.tile.spare_reach clock.tree.clock_skew_SS channel.plane.channel_u_sched-u_tile2 \
  ir_over.tile.ir_VDD ir_over.plane.ir_sum_VDD ir_missing.plane.ir_VDD ir_missing.plane.ir_sum_VSS
TARGETS_DATABASE_tree = $(TARGETS_TREE_DATABASE)
TARGETS_LEVEL_tile = xbar_tile
TARGETS_LEVEL_tree ?= xbar_tile
TARGETS_LEVEL_plane = xbar_plane
bad_word = $(word $(1),$(subst ., ,$*))

targets-bad-%:
	mkdir -p $(TARGETS_HOME)/bad
	LEVEL=$(TARGETS_LEVEL_$(call bad_word,2)) DATABASE=$(TARGETS_DATABASE_$(call bad_word,2)) \
	  TARGETS_CASE=tests/cases/targets_$(call bad_word,1).tcl $(TARGETS_OPENROAD) scripts/targets.tcl \
	  > $(TARGETS_HOME)/bad/$*.log 2>&1 || true
	grep -q "^targets: .* FAILED" $(TARGETS_HOME)/bad/$*.log
	grep "^$(call bad_word,3) .* FAIL " $(TARGETS_HOME)/bad/$*.log || { echo "missed: $*"; exit 1; }

.PHONY: targets-bad flat-timing-bad
targets-bad: $(addprefix targets-bad-,$(TARGETS_BAD_CASES)) flat-timing-bad
	echo "every bad case was refused"

# Flat timing of the plane
#
# FLAT_FROM = signoff reads the routed netlists and extracted parasitics of the sign-off
# runs, with propagated clocks. FLAT_FROM = placed writes netlists and wires estimated
# from the placed databases and times them with ideal clocks, since none holds a tree.
FLAT_FROM ?= placed
FLAT_HOME ?= build/flat_timing
FLAT_SESSIONS = func_SS func_FF shift_SS shift_FF
FLAT_STA = sta -no_splash -exit -threads 1

ifeq ($(FLAT_FROM),signoff)
FLAT_RUN_plane ?= $(SIGNOFF_RUNS)/xbar_plane
FLAT_RUN_tile ?= $(SIGNOFF_RUNS)/xbar_tile
FLAT_RUN_sched ?= $(SIGNOFF_RUNS)/xbar_sched
FLAT_PARASITICS = extracted by sign-off
FLAT_CLOCKS = propagated
FLAT_INPUTS =
else
FLAT_RUN_plane = $(FLAT_HOME)/inputs/xbar_plane
FLAT_RUN_tile = $(FLAT_HOME)/inputs/xbar_tile
FLAT_RUN_sched = $(FLAT_HOME)/inputs/xbar_sched
FLAT_PARASITICS = estimated from placement
FLAT_CLOCKS = ideal
FLAT_INPUTS = flat-input-plane flat-input-tile flat-input-sched
endif
flat_environment = TOP_RUN=$(FLAT_RUN_plane) TILE_RUN=$(FLAT_RUN_tile) SCHED_RUN=$(FLAT_RUN_sched) \
  PARASITICS="$(FLAT_PARASITICS)" CLOCKS=$(FLAT_CLOCKS) REPORTS=$(FLAT_HOME)/$(FLAT_FROM)

flat-input-%:
	mkdir -p $(FLAT_HOME)/logs
	LEVEL=xbar_$* DATABASE=$(TARGETS_DATABASE_$*) OUT=$(FLAT_RUN_$*) \
	  $(TARGETS_OPENROAD) scripts/placed_parasitics.tcl > $(FLAT_HOME)/logs/input_$*.log 2>&1

.PHONY: flat-timing
flat-session-%: $(FLAT_INPUTS)
	mkdir -p $(FLAT_HOME)/logs
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(flat_environment) \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_HOME)/logs/$(FLAT_FROM)_$*.log 2>&1 || \
	  { tail -n 3 $(FLAT_HOME)/logs/$(FLAT_FROM)_$*.log; exit 1; }

flat-timing: $(addprefix flat-session-,$(FLAT_SESSIONS))
	echo "xbar_plane flat timing, parasitics $(FLAT_PARASITICS), clocks $(FLAT_CLOCKS)"
	cat $(foreach session,$(FLAT_SESSIONS),$(FLAT_HOME)/$(FLAT_FROM)/$(session).summary) | sed 's/  (.*)$$//'

# Bad cases of flat timing
#
# The missing case points at a scheduler run that does not exist, and the untimed case
# reads an empty SDC, so that no path is constrained. The setup and hold cases
# write small levels in the plane's hierarchy that miss only that side, and each must print
# both summaries and then fail on that side alone.
FLAT_BAD_CASES = missing untimed setup hold

flat-timing-bad: $(addprefix flat-timing-bad-,$(FLAT_BAD_CASES))

flat-timing-bad-missing:
	mkdir -p $(FLAT_HOME)/logs
	if MODE=func CORNER=SS $(flat_environment) FLAT_CASE=tests/cases/flat_timing_missing.tcl \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_HOME)/logs/missing.log 2>&1; then exit 1; fi
	grep "^flat_timing: FAILED, missing .*no_scheduler_run" $(FLAT_HOME)/logs/missing.log

flat-timing-bad-untimed:
	mkdir -p $(FLAT_HOME)/logs
	if MODE=func CORNER=SS $(flat_environment) REPORTS=$(FLAT_HOME)/bad/untimed \
	  FLAT_CASE=tests/cases/flat_timing_untimed.tcl $(FLAT_STA) scripts/flat_timing.tcl \
	  > $(FLAT_HOME)/logs/bad_untimed.log 2>&1; then echo "passed: untimed"; exit 1; fi
	grep -x "flat_timing: FAILED, nothing timed for setup and hold in func at SS" \
	  $(FLAT_HOME)/logs/bad_untimed.log || { echo "missed: untimed"; exit 1; }

flat-timing-bad-%:
	mkdir -p $(FLAT_HOME)/logs
	if MODE=func CORNER=SS $(flat_environment) REPORTS=$(FLAT_HOME)/bad/$* \
	  FLAT_CASE=tests/cases/flat_timing_$*.tcl $(FLAT_STA) scripts/flat_timing.tcl \
	  > $(FLAT_HOME)/logs/bad_$*.log 2>&1; then echo "passed: $*"; exit 1; fi
	grep "^func  *setup  *SS  *WNS" $(FLAT_HOME)/logs/bad_$*.log
	grep "^func  *hold  *SS  *WNS" $(FLAT_HOME)/logs/bad_$*.log
	grep -x "flat_timing: FAILED, negative slack in func at SS: $* -[0-9.]* ps on [0-9]* endpoints" \
	  $(FLAT_HOME)/logs/bad_$*.log || { echo "missed: $*"; exit 1; }
