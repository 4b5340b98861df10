# xbar_plane: the top's synthesis and own stages, included by the root Makefile

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
PLANE = build/xbar_plane
PLANE_OPENROAD = openroad -no_splash -exit -threads $(NUM_CORES)
PLANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Partition views
#
# Each placed partition gives its abstract and a Liberty model per corner, each corner in
# an OpenROAD session of its own. The scheduler's planned abstract comes with a Liberty
# model at its port budgets, so the crossings to it are timed before it is placed.
VIEWS = build/views
VIEW_CORNERS = SS TT FF
views_of = $(VIEWS)/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib)

# The views come from the routed partition with its extracted wires, or, with
# VIEW_STAGE=9_detail_place, from its placement.
VIEW_STAGE ?= 14_eco
view_spef = $(if $(filter 14_eco,$(VIEW_STAGE)),build/$(1)/14_eco.spef)

define partition_views
$(call views_of,$(1)) &: build/$(1)/$(VIEW_STAGE).odb $(call view_spef,$(1)) flow/views.tcl constraints/$(1)_func.sdc \
  constraints/xbar_common.tcl
	mkdir -p $(VIEWS)/$(1)/logs
	for corner in $(VIEW_CORNERS); do \
	  LEVEL=$(1) CORNER=$$$$corner DATABASE=build/$(1)/$(VIEW_STAGE).odb SPEF=$(call view_spef,$(1)) \
	    $(PLANE_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/$(1)/logs/views_$$$$corner.log; \
	done
endef
$(foreach level,xbar_tile xbar_sched,$(eval $(call partition_views,$(level))))

PLANE_ESTIMATE = $(PLANE)/estimate
$(PLANE_ESTIMATE)/xbar_sched.lef $(foreach corner,$(VIEW_CORNERS),$(PLANE_ESTIMATE)/xbar_sched_$(corner).lib) &: \
  flow/xbar_plane/estimate_abstracts.tcl
	tclsh flow/xbar_plane/estimate_abstracts.tcl $(PLANE_ESTIMATE)

# The scheduler's views are written only on request, because its build folder may still
# hold a placement of an older netlist. Its planned abstract stands in until then.
PLANE_TILE_VIEWS ?= $(VIEWS)/xbar_tile
PLANE_SCHED_VIEWS ?= $(if $(wildcard $(VIEWS)/xbar_sched/xbar_sched.lef),$(VIEWS)/xbar_sched,$(PLANE_ESTIMATE))
export PLANE_TILE_VIEWS PLANE_SCHED_VIEWS
PLANE_VIEWS = $(PLANE_TILE_VIEWS)/xbar_tile.lef $(PLANE_SCHED_VIEWS)/xbar_sched.lef

.PHONY: views-tile views-sched
views-tile: $(call views_of,xbar_tile)
views-sched: $(call views_of,xbar_sched)

# Synthesis in ORFS, partitions as black boxes
#
# Yosys writes every black box with its default parameters, which OpenROAD's Verilog
# reader refuses. The top overrides none, so the list is dropped from the netlist.
PLANE_SDC ?= constraints/xbar_plane_func.sdc
export PLANE_SDC

$(PLANE)/1_synth.v: flow/xbar_plane/config.mk $(wildcard rtl/*.sv) $(PLANE_SDC) constraints/xbar_plane_io.sdc \
  constraints/xbar_common.tcl
	mkdir -p $(PLANE)/logs $(PLANE)/reports
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/xbar_plane/config.mk WORK_HOME=$(CURDIR)/$(PLANE)/orfs \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(PLANE_DONT_USE)" \
	  $(CURDIR)/$(PLANE)/orfs/results/asap7/xbar_plane/base/1_2_yosys.v
	perl -0pe 's/(xbar_(?:tile|sched)) #\(\n.*?\n  \) (u_\w+) \(/$$1 $$2 (/gs' \
	  $(PLANE)/orfs/results/asap7/xbar_plane/base/1_2_yosys.v > $@
	cp $(PLANE)/orfs/reports/asap7/xbar_plane/base/synth_stat.txt $(PLANE)/reports/1_synth_stat.txt

# Own stages, each from the database of the one before
PLANE_COMMON = flow/xbar_plane/open.tcl flow/procs.tcl
plane_run = mkdir -p $(PLANE)/logs && $(PLANE_OPENROAD) flow/xbar_plane/$(1).tcl 2>&1 | tee $(PLANE)/logs/$(1).log

$(PLANE)/2_floorplan.odb: $(PLANE)/1_synth.v $(PLANE_VIEWS) flow/xbar_plane/floorplan.tcl flow/procs.tcl
	$(call plane_run,floorplan)

$(PLANE)/3_pdn.odb: $(PLANE)/2_floorplan.odb flow/xbar_plane/pdn.tcl
	$(call plane_run,pdn)

$(PLANE)/4_global_place.odb: $(PLANE)/3_pdn.odb flow/xbar_plane/global_place.tcl $(PLANE_COMMON) $(PLANE_SDC) \
  constraints/xbar_plane_io.sdc constraints/xbar_common.tcl $(PLANE_TILE_VIEWS)/xbar_tile_SS.lib \
  $(PLANE_SCHED_VIEWS)/xbar_sched_SS.lib
	$(call plane_run,global_place)

$(PLANE)/5_place.odb: $(PLANE)/4_global_place.odb flow/xbar_plane/place.tcl $(PLANE_COMMON)
	$(call plane_run,place)

# Clock tree and routing, at SS and FF, on the views of both corners
PLANE_FAST_VIEWS = $(PLANE_TILE_VIEWS)/xbar_tile_FF.lib $(PLANE_SCHED_VIEWS)/xbar_sched_FF.lib
PLANE_CLOCK = flow/xbar_plane/clock.tcl $(PLANE_COMMON)

$(PLANE)/6_cts.odb: $(PLANE)/5_place.odb flow/xbar_plane/cts.tcl $(PLANE_CLOCK) $(PLANE_FAST_VIEWS)
	$(call plane_run,cts)

$(PLANE)/7_global_route.odb: $(PLANE)/6_cts.odb flow/xbar_plane/global_route.tcl $(PLANE_CLOCK)
	$(call plane_run,global_route)

$(PLANE)/8_detail_route.odb: $(PLANE)/7_global_route.odb flow/xbar_plane/detail_route.tcl $(PLANE_COMMON)
	$(call plane_run,detail_route)

$(PLANE)/9_final.odb: $(PLANE)/8_detail_route.odb flow/xbar_plane/finish.tcl $(PLANE_COMMON)
	$(call plane_run,finish)

$(PLANE)/9_final.spef: $(PLANE)/9_final.odb flow/xbar_plane/final_report.tcl $(PLANE_CLOCK)
	$(call plane_run,final_report)

# GDS
#
# The flow's KLayout script merges the partitions' own GDS into the top's cells. The DEF is
# copied into the flow's results folder, because the layer file finds the LEFs relative to
# it, and the LEF paths are given whole. A LEF list on the command line replaces the
# platform's own, which brings the RVT and SLVT cells, so those are named again here.
# Without them KLayout made 88 dummy cells.
PLANE_PARTITION_GDS = build/xbar_tile/14_eco.gds build/xbar_sched/14_eco.gds
PLANE_GDS_LEFS = $(foreach vt,R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(abspath $(PLANE_VIEWS))

$(PLANE)/9_final.gds: $(PLANE)/9_final.odb $(PLANE_PARTITION_GDS)
	mkdir -p $(PLANE)/orfs/results/asap7/xbar_plane/base $(PLANE)/orfs/logs/asap7/xbar_plane/base
	cp $(PLANE)/9_final.def $(PLANE)/orfs/results/asap7/xbar_plane/base/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/xbar_plane/config.mk WORK_HOME=$(CURDIR)/$(PLANE)/orfs \
	  ADDITIONAL_LEFS="$(PLANE_GDS_LEFS)" ADDITIONAL_GDS="$(abspath $(PLANE_PARTITION_GDS))" \
	  GDS_ALLOW_EMPTY="fake.*" do-gds 2>&1 | tee $(PLANE)/logs/9_gds.log
	cp $(PLANE)/orfs/results/asap7/xbar_plane/base/6_final.gds $@

runs/xbar_plane_place.png: $(PLANE)/5_place.odb flow/xbar_plane/picture.tcl flow/xbar_plane/picture.py
	mkdir -p runs
	$(PLANE_OPENROAD) flow/xbar_plane/picture.tcl 2>&1 | tee $(PLANE)/logs/picture.log
	$(PYTHON_EXE) flow/xbar_plane/picture.py $(PLANE)/picture.txt $@

.PHONY: synth-plane floorplan-plane pdn-plane place-plane cts-plane route-plane final-plane image-plane early-plane signoff-plane clean-plane
synth-plane: $(PLANE)/1_synth.v
floorplan-plane: $(PLANE)/2_floorplan.odb
pdn-plane: $(PLANE)/3_pdn.odb
place-plane: $(PLANE)/5_place.odb
cts-plane: $(PLANE)/6_cts.odb
route-plane: $(PLANE)/8_detail_route.odb
final-plane: $(PLANE)/9_final.odb $(PLANE)/9_final.spef $(PLANE)/9_final.gds
image-plane: runs/xbar_plane_place.png
early-plane: $(PLANE)/5_place.odb
	signoff run -j $(NUM_CORES) signoff/xbar_plane.toml --early $(PLANE)/5_place.odb \
	  -D sched_views=$(PLANE_SCHED_VIEWS) --out build/signoff/plane_early
signoff-plane: $(PLANE)/9_final.odb $(PLANE)/9_final.gds
	signoff run -j $(NUM_CORES) signoff/xbar_plane.toml -D tile_views=$(PLANE_TILE_VIEWS) \
	  -D sched_views=$(PLANE_SCHED_VIEWS) --out build/signoff/xbar_plane
clean-plane:
	rm -rf $(PLANE)
