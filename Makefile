# kayonza-xbar physical flow of the partitions

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

OPENROAD = openroad -no_splash -exit -threads $(NUM_CORES)

# Synthesis in ORFS
#
# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS in its own
# configuration, so the list is given on the command line. ORFS does not see a change of
# the configuration, so its netlist is removed before every run.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
RTL_xbar_tile = rtl/xbar_ram_32x46.sv rtl/xbar_clock_gate.sv $(wildcard rtl/xbar_tile*.sv)
RTL_xbar_sched = rtl/xbar_rr_arbiter.sv $(wildcard rtl/xbar_sched*.sv)

.SECONDEXPANSION:
build/%/1_synth.v: flow/%/config.mk $$(RTL_$$*)
	mkdir -p build/$*/logs build/$*/reports
	rm -f build/$*/orfs/results/asap7/$*/base/1_*
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/build/$*/orfs \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
	  $(CURDIR)/build/$*/orfs/results/asap7/$*/base/1_2_yosys.v
	cp build/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@
	cp build/$*/orfs/reports/asap7/$*/base/synth_stat.txt build/$*/reports/1_synth_stat.txt

# Own stages, each from the database of the one before
COMMON = flow/common.tcl flow/procs.tcl
SDC = constraints/%_func.sdc constraints/%_io.tcl constraints/xbar_common.tcl
run = mkdir -p build/$(1)/logs && $(4) LEVEL=$(1) $(OPENROAD) $(2) 2>&1 | tee build/$(1)/logs/$(3).log

build/%/2_floorplan.odb: build/%/1_synth.v flow/%/floorplan.tcl $(COMMON)
	$(call run,$*,flow/$*/floorplan.tcl,2_floorplan)

build/%/3_tapcell.odb: build/%/2_floorplan.odb flow/tapcell.tcl $(COMMON)
	$(call run,$*,flow/tapcell.tcl,3_tapcell)

build/%/4_pdn.odb: build/%/3_tapcell.odb flow/pdn.tcl flow/ram_access.tcl flow/ram_channel_feed.tcl $(COMMON)
	$(call run,$*,flow/pdn.tcl,4_pdn)

build/%/5_scan_swap.odb: build/%/4_pdn.odb flow/scan_swap.tcl $(COMMON)
	$(call run,$*,flow/scan_swap.tcl,5_scan_swap)

build/%/6_global_place.odb: build/%/5_scan_swap.odb flow/global_place.tcl flow/%/settings.tcl $(COMMON) $(SDC)
	$(call run,$*,flow/global_place.tcl,6_global_place)

build/%/7_spares.odb: build/%/6_global_place.odb flow/spares.tcl flow/%/settings.tcl $(COMMON)
	$(call run,$*,flow/spares.tcl,7_spares)

build/%/8_scan_chains.odb: build/%/7_spares.odb flow/scan_chains.tcl flow/%/settings.tcl $(COMMON)
	$(call run,$*,flow/scan_chains.tcl,8_scan_chains)

build/%/9_detail_place.odb: build/%/8_scan_chains.odb flow/detail_place.tcl flow/slvt.tcl $(COMMON) $(SDC)
	$(call run,$*,flow/detail_place.tcl,9_detail_place)

CLOCK = flow/clock.tcl

build/%/10_cts.odb: build/%/9_detail_place.odb flow/cts.tcl $(CLOCK) $(COMMON) $(SDC)
	$(call run,$*,flow/cts.tcl,10_cts)

build/%/11_global_route.odb: build/%/10_cts.odb flow/global_route.tcl flow/slvt.tcl flow/%/settings.tcl $(CLOCK) $(COMMON) $(SDC)
	$(call run,$*,flow/global_route.tcl,11_global_route)

build/%/12_detail_route.odb: build/%/11_global_route.odb flow/detail_route.tcl $(CLOCK) $(COMMON)
	$(call run,$*,flow/detail_route.tcl,12_detail_route)

build/%/13_final.odb: build/%/12_detail_route.odb flow/finish.tcl $(CLOCK) $(COMMON)
	$(call run,$*,flow/finish.tcl,13_final)

build/%/13_final.spef: build/%/13_final.odb flow/final_report.tcl $(CLOCK) $(COMMON) $(SDC)
	$(call run,$*,flow/final_report.tcl,13_final_report,STAGE=13_final)

build/%/14_eco_route.odb: build/%/13_final.odb build/%/13_final.spef flow/eco.tcl flow/eco_route.tcl flow/%/settings.tcl $(CLOCK) $(COMMON) $(SDC)
	$(call run,$*,flow/eco.tcl,14_eco_route)

build/%/14_eco_route.spef: build/%/14_eco_route.odb flow/final_report.tcl $(CLOCK) $(COMMON) $(SDC)
	$(call run,$*,flow/final_report.tcl,14_eco_route_report,STAGE=14_eco_route)

build/%/14_eco.odb: build/%/14_eco_route.odb build/%/14_eco_route.spef flow/eco_far_loads.tcl flow/eco_route.tcl flow/far_loads.tcl flow/%/settings.tcl $(CLOCK) $(COMMON) $(SDC)
	$(call run,$*,flow/eco_far_loads.tcl,14_eco)

build/%/14_eco.spef: build/%/14_eco.odb flow/final_report.tcl $(CLOCK) $(COMMON) $(SDC)
	$(call run,$*,flow/final_report.tcl,14_eco_report,STAGE=14_eco)

# GDS of the ECO database, merged with the kit's cell layouts by the flow's KLayout script.
# The DEF is copied into the flow's results folder, because the layer file finds the LEFs
# relative to it.
build/%/14_eco.gds: build/%/14_eco.odb
	mkdir -p build/$*/orfs/results/asap7/$*/base build/$*/orfs/logs/asap7/$*/base
	cp build/$*/14_eco.def build/$*/orfs/results/asap7/$*/base/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/build/$*/orfs do-gds \
	  2>&1 | tee build/$*/logs/14_gds.log
	cp build/$*/orfs/results/asap7/$*/base/6_final.gds $@

runs/%_place.png: build/%/9_detail_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen DATABASE=build/$*/9_detail_place.odb IMAGE=$@ $(OPENROAD) flow/image.tcl

# Top level
include flow/xbar_plane/plane.mk

# Own checks and targets
include flow/checks.mk
include flow/targets.mk

# Targets per level
LEVELS = tile sched

define level_targets
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) image-$(1) check-floorplan-$(1) early-$(1)
.PHONY: cts-$(1) route-$(1) final-$(1)
synth-$(1): build/xbar_$(1)/1_synth.v
cts-$(1): build/xbar_$(1)/10_cts.odb
route-$(1): build/xbar_$(1)/12_detail_route.odb
final-$(1): build/xbar_$(1)/14_eco.odb build/xbar_$(1)/14_eco.spef build/xbar_$(1)/14_eco.gds
floorplan-$(1): build/xbar_$(1)/2_floorplan.odb
pdn-$(1): build/xbar_$(1)/4_pdn.odb
place-$(1): build/xbar_$(1)/9_detail_place.odb runs/xbar_$(1)_place.png
image-$(1): runs/xbar_$(1)_place.png
check-floorplan-$(1): build/xbar_$(1)/9_detail_place.odb
	LEVEL=xbar_$(1) openroad -no_splash -exit -threads 1 scripts/check_floorplan.tcl
early-$(1): build/xbar_$(1)/9_detail_place.odb
	signoff run -j $(NUM_CORES) signoff/xbar_$(1).toml --early build/xbar_$(1)/9_detail_place.odb --out build/signoff/$(1)_early
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

# The floorplan check must refuse a bad input, for each of the faults planted in it
BAD_CASE_FAULTS = "is R180, its pins must face" "rx_flit\[0\] is on the north edge" \
  "chain 2 breaks" "is on no supply" "SDC: "

.PHONY: check-floorplan-bad
check-floorplan-bad: build/xbar_tile/9_detail_place.odb
	LEVEL=xbar_tile CHECK_CASE=tests/cases/floorplan_bad.tcl \
	  openroad -no_splash -exit -threads 1 scripts/check_floorplan.tcl \
	  > build/xbar_tile/reports/check_floorplan_bad.log 2>&1 || true
	grep -q "check_floorplan: xbar_tile FAILED" build/xbar_tile/reports/check_floorplan_bad.log
	for fault in $(BAD_CASE_FAULTS); do \
	  grep -q "FAIL.*$$fault" build/xbar_tile/reports/check_floorplan_bad.log || { echo "missed: $$fault"; exit 1; }; \
	done
	echo "check_floorplan refused the bad case"

.PHONY: clean-tile clean-sched
clean-tile:
	rm -rf build/xbar_tile
clean-sched:
	rm -rf build/xbar_sched
include project.mk
