# xbar_plane: the top's synthesis and own stages, included by the root Makefile

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
PLANE = build/xbar_plane
PLANE_OPENROAD = openroad -no_splash -exit -threads $(NUM_CORES)
PLANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Partition views
#
# The top takes the partitions' abstracts and Liberty views once their flows have written
# them, and the planned abstracts before that.
PLANE_REAL_ABSTRACTS = $(wildcard build/xbar_tile/xbar_tile.lef) $(wildcard build/xbar_sched/xbar_sched.lef)
PLANE_REAL_VIEWS = $(PLANE_REAL_ABSTRACTS) $(wildcard build/xbar_tile/xbar_tile.lib) \
  $(wildcard build/xbar_sched/xbar_sched.lib)
ifeq ($(words $(PLANE_REAL_ABSTRACTS)),2)
PLANE_ABSTRACTS ?= $(PLANE)/abstracts
else
PLANE_ABSTRACTS ?= $(PLANE)/estimate
endif
export PLANE_ABSTRACTS

$(PLANE)/estimate/xbar_tile.lef $(PLANE)/estimate/xbar_sched.lef &: flow/xbar_plane/estimate_abstracts.tcl
	tclsh flow/xbar_plane/estimate_abstracts.tcl $(PLANE)/estimate

$(PLANE)/abstracts/xbar_tile.lef $(PLANE)/abstracts/xbar_sched.lef &: $(PLANE_REAL_VIEWS)
	mkdir -p $(PLANE)/abstracts
	cp $^ $(PLANE)/abstracts

# Synthesis in ORFS, partitions as black boxes
#
# Yosys writes every black box with its default parameters, which OpenROAD's Verilog
# reader refuses. The top overrides none, so the list is dropped from the netlist.
PLANE_SDC ?= constraints/xbar_plane_func.sdc
export PLANE_SDC

$(PLANE)/1_synth.v: flow/xbar_plane/config.mk $(wildcard rtl/*.sv) $(PLANE_SDC) constraints/xbar_plane_io.sdc
	mkdir -p $(PLANE)/logs $(PLANE)/reports
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/xbar_plane/config.mk WORK_HOME=$(CURDIR)/$(PLANE)/orfs \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(PLANE_DONT_USE)" \
	  $(CURDIR)/$(PLANE)/orfs/results/asap7/xbar_plane/base/1_2_yosys.v
	perl -0pe 's/(xbar_(?:tile|sched)) #\(\n.*?\n  \) (u_\w+) \(/$$1 $$2 (/gs' \
	  $(PLANE)/orfs/results/asap7/xbar_plane/base/1_2_yosys.v > $@
	cp $(PLANE)/orfs/reports/asap7/xbar_plane/base/synth_stat.txt $(PLANE)/reports/1_synth_stat.txt

# Own stages, each from the database of the one before
plane_run = mkdir -p $(PLANE)/logs && $(PLANE_OPENROAD) flow/xbar_plane/$(1).tcl 2>&1 | tee $(PLANE)/logs/$(1).log

$(PLANE)/2_floorplan.odb: $(PLANE)/1_synth.v $(PLANE_ABSTRACTS)/xbar_tile.lef $(PLANE_ABSTRACTS)/xbar_sched.lef \
  flow/xbar_plane/floorplan.tcl
	$(call plane_run,floorplan)

$(PLANE)/3_pdn.odb: $(PLANE)/2_floorplan.odb flow/xbar_plane/pdn.tcl
	$(call plane_run,pdn)

$(PLANE)/4_place.odb: $(PLANE)/3_pdn.odb flow/xbar_plane/place.tcl $(PLANE_SDC) constraints/xbar_plane_io.sdc
	$(call plane_run,place)

runs/xbar_plane_place.png: $(PLANE)/4_place.odb flow/xbar_plane/picture.tcl flow/xbar_plane/picture.py
	mkdir -p runs
	$(PLANE_OPENROAD) flow/xbar_plane/picture.tcl 2>&1 | tee $(PLANE)/logs/picture.log
	$(PYTHON_EXE) flow/xbar_plane/picture.py $(PLANE)/picture.txt $@

.PHONY: synth-plane floorplan-plane pdn-plane place-plane image-plane clean-plane
synth-plane: $(PLANE)/1_synth.v
floorplan-plane: $(PLANE)/2_floorplan.odb
pdn-plane: $(PLANE)/3_pdn.odb
place-plane: $(PLANE)/4_place.odb
image-plane: runs/xbar_plane_place.png
clean-plane:
	rm -rf $(PLANE)
