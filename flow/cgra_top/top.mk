# Top level: the spine with its eight row tiles

TOP := build/cgra_top
TOP_THREADS ?= 4
TOP_RTL ?= $(RTL)
TOP_SDC ?= constraints/cgra_top/func.sdc
TOP_SETTINGS := flow/cgra_top/settings.tcl

# Tile views, written from the tile's placed database
TILE_VIEWS := $(ROW)/views
TILE_SOURCE_DB ?= $(ROW)/3_place.odb
TILE_VIEW_SDC ?= constraints/cgra_row/func.sdc
TILE_LEF := $(TILE_VIEWS)/cgra_row.lef
TILE_LIB := $(TILE_VIEWS)/cgra_row_SS.lib
TILE_INSERTION := $(TILE_VIEWS)/cgra_row_SS.insertion
TILE_MEMORY_LIBS := $(MACRO_LIBS)
TYPICAL_STD_LIBS := $(foreach vt,$(VT_LIST),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)))
FAST_STD_LIBS := $(foreach vt,$(VT_LIST),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)))
SLOW_STD_LIBS := $(STD_LIBS)
TILE_VIEW_FILES := $(TILE_SOURCE_DB) $(TILE_VIEW_SDC) $(SDC_HELPERS) flow/cgra_top/tile_views.tcl $(SET_RC_TCL)
TILE_VIEW_ENV = TILE_DB=$(TILE_SOURCE_DB) TILE_SDC="$(TILE_VIEW_SDC)" TILE_VIEWS=$(TILE_VIEWS) \
  SET_RC_TCL=$(SET_RC_TCL)

# Layout stages read the tile's abstract and slow view beside the cells
TOP_ENV := SETTINGS=$(TOP_SETTINGS) RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports \
  NETLIST=$(TOP)/synth/netlist.v SDC_FILE="$(TOP_SDC)" \
  ADDITIONAL_LEFS=$(TILE_LEF) LIB_FILES="$(SLOW_STD_LIBS) $(TILE_LIB)"
TOP_LAYOUT_FILES := $(TOP_SETTINGS) flow/cgra_top/checks.tcl $(FLOW_COMMON)/libraries.tcl \
  $(TILE_LEF) $(TILE_LIB) $(KIT_FILES)
TOP_TIMING_FILES := $(FLOW_COMMON)/timing.tcl $(PNR_HOOKS) $(TOP_SDC) $(SDC_HELPERS)

.PHONY: tile-views synth-top floorplan-top place-top power-sources-top top-def top-netlist
tile-views: $(TILE_LEF) $(TILE_LIB) $(TILE_VIEWS)/cgra_row_TT.lib $(TILE_VIEWS)/cgra_row_FF.lib
synth-top: $(TOP)/synth/netlist.v
floorplan-top: $(TOP)/2_4_grid.odb
place-top: $(TOP)/3_place.odb
power-sources-top: flow/cgra_top/power_sources.toml

# Paths that the sign-off configuration and CI read
top-def:
	@echo $(TOP)/3_place.def
top-netlist:
	@echo $(TOP)/3_place.v

# Run the top's stages and the tile views on the top's own thread count
# The settings are private, since a tile stage that they pull in must keep the tile's own.
$(TOP)/% $(TILE_VIEWS)/%: private PNR_THREADS := $(TOP_THREADS)
$(TOP)/%: private SYNTH_THREADS := $(TOP_THREADS)

# Write the tile's views, one corner a session, so that no view takes another corner's arcs
$(TILE_VIEWS)/views.stamp: FORCE $(TILE_SOURCE_DB)
	$(call stamp,$(TILE_VIEW_FILES) $(SLOW_STD_LIBS) $(TYPICAL_STD_LIBS) $(FAST_STD_LIBS) $(TILE_MEMORY_LIBS),$(PNR_VERSION))
$(TILE_LIB): $(TILE_VIEWS)/views.stamp
	$(call layout_stage,$(TILE_VIEW_ENV) TILE_CORNER=SS LIB_FILES="$(SLOW_STD_LIBS) $(TILE_MEMORY_LIBS)",flow/cgra_top/tile_views.tcl,$(TILE_VIEWS)/logs/views_SS.log)
$(TILE_VIEWS)/cgra_row_TT.lib: $(TILE_LIB)
	$(call layout_stage,$(TILE_VIEW_ENV) TILE_CORNER=TT LIB_FILES="$(TYPICAL_STD_LIBS) $(TILE_MEMORY_LIBS)",flow/cgra_top/tile_views.tcl,$(TILE_VIEWS)/logs/views_TT.log)
$(TILE_VIEWS)/cgra_row_FF.lib: $(TILE_VIEWS)/cgra_row_TT.lib
	$(call layout_stage,$(TILE_VIEW_ENV) TILE_CORNER=FF LIB_FILES="$(FAST_STD_LIBS) $(TILE_MEMORY_LIBS)",flow/cgra_top/tile_views.tcl,$(TILE_VIEWS)/logs/views_FF.log)
$(TILE_LEF) $(TILE_INSERTION): $(TILE_LIB)
	@test -f $@

# Synthesize the spine with the tile as a black box timed by its slow view
$(TOP)/1_synth.stamp: FORCE $(TILE_LIB)
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(SDC_HELPERS) tools/synth.tcl $(SLOW_STD_LIBS) $(TILE_LIB),$(SYNTH_VERSION) $(SYNTH_DONT_USE))
$(TOP)/synth/netlist.v: private MACRO_LIBS := $(TILE_LIB)
$(TOP)/synth/netlist.v: $(TOP)/1_synth.stamp
	$(call synthesize,cgra_top,$(TOP)/synth,$(TOP_RTL),$(TOP_SDC))
	@grep -m1 "cells$$" $(TOP)/synth/cells.rpt

# Floorplan and tile placement
$(TOP)/2_1_floorplan.stamp: FORCE $(TOP)/synth/netlist.v
	$(call stamp,$(TOP)/synth/netlist.v flow/cgra_top/floorplan.tcl flow/cgra_top/tiles.tcl $(TOP_LAYOUT_FILES),$(PNR_VERSION))
$(TOP)/2_1_floorplan.odb: $(TOP)/2_1_floorplan.stamp
	$(call layout_stage,$(TOP_ENV),flow/cgra_top/floorplan.tcl,$(TOP)/logs/2_1_floorplan.log)

# Scan flop swap
$(TOP)/2_2_scan.stamp: FORCE $(TOP)/2_1_floorplan.odb
	$(call stamp,$(TOP)/2_1_floorplan.odb $(FLOW_COMMON)/scan_swap.tcl $(TOP_LAYOUT_FILES),$(PNR_VERSION))
$(TOP)/2_2_scan.odb: $(TOP)/2_2_scan.stamp
	$(call layout_stage,$(TOP_ENV),$(FLOW_COMMON)/scan_swap.tcl,$(TOP)/logs/2_2_scan.log)

# Pins, at their frozen places
$(TOP)/2_3_pins.stamp: FORCE $(TOP)/2_2_scan.odb
	$(call stamp,$(TOP)/2_2_scan.odb flow/cgra_top/pins.tcl flow/cgra_top/pin_places.tcl $(TOP_TIMING_FILES) $(TOP_LAYOUT_FILES),$(PNR_VERSION))
$(TOP)/2_3_pins.odb: $(TOP)/2_3_pins.stamp
	@mkdir -p $(TOP)/reports
	$(call layout_stage,$(TOP_ENV),flow/cgra_top/pins.tcl,$(TOP)/logs/2_3_pins.log)

# Power grid and bump feed points
$(TOP)/2_4_grid.stamp: FORCE $(TOP)/2_3_pins.odb
	$(call stamp,$(TOP)/2_3_pins.odb flow/cgra_top/grid.tcl $(TOP_LAYOUT_FILES),$(PNR_VERSION))
$(TOP)/2_4_grid.odb $(TOP)/power_sources.toml: $(TOP)/2_4_grid.stamp
	$(call layout_stage,$(TOP_ENV),flow/cgra_top/grid.tcl,$(TOP)/logs/2_4_grid.log)
flow/cgra_top/power_sources.toml: $(TOP)/power_sources.toml
	@cmp -s $< $@ || { cp $< $@; echo "$@: bump feed points changed"; }

# Global placement
$(TOP)/3_place.stamp: FORCE $(TOP)/2_4_grid.odb
	$(call stamp,$(TOP)/2_4_grid.odb flow/cgra_top/place.tcl flow/cgra_top/guides.tcl flow/cgra_top/regions.tcl $(TOP_TIMING_FILES) $(TOP_LAYOUT_FILES),$(PNR_VERSION))
$(TOP)/3_place.odb: $(TOP)/3_place.stamp
	@mkdir -p $(TOP)/reports
	$(call layout_stage,$(TOP_ENV),flow/cgra_top/place.tcl,$(TOP)/logs/3_place.log)
	@cat $(TOP)/reports/3_place.summary.rpt
$(TOP)/3_place.def $(TOP)/3_place.v: $(TOP)/3_place.odb
	@test -f $@

# Top from stitching to GDS, timed at both corners with a flow SDC that leaves scan_en free
# Freeing scan_en times the shift paths too, so that they get hold repair.
TOP_FLOW_SDC := $(TOP)/flow_func.sdc
TOP_FAST_LIBS := $(foreach vt,$(VT_LIST),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2[12]*.lib*)))
TOP_ROUTE_ENV := $(TOP_ENV) SDC_FILE="$(TOP_FLOW_SDC)" FAST_LIB_FILES="$(TOP_FAST_LIBS) $(TILE_VIEWS)/cgra_row_FF.lib" \
  PLATFORM_DIR=$(PLATFORM_DIR)
TOP_ROUTE_FILES := $(TOP_LAYOUT_FILES) flow/cgra_top/tile_budgets.tcl $(FLOW_COMMON)/corners.tcl $(FLOW_COMMON)/timing.tcl $(FLOW_COMMON)/report.tcl \
  $(TOP_FLOW_SDC) $(SDC_HELPERS) $(TOP_FAST_LIBS) $(TILE_VIEWS)/cgra_row_FF.lib $(PLATFORM_DIR)/rcx_patterns.rules $(PNR_HOOKS)

.PHONY: stitch-top spares-top detail-top cts-top grt-top route-top eco-top final-top gds-top
stitch-top: $(TOP)/3_2_stitch.odb
spares-top: $(TOP)/3_3_spares.odb
detail-top: $(TOP)/3_4_detail.odb
cts-top: $(TOP)/4_cts.odb
grt-top: $(TOP)/5_1_grt.odb
route-top: $(TOP)/5_2_route.odb
eco-top: $(TOP)/6_1_eco.odb
final-top: $(TOP)/6_final.odb
gds-top: $(TOP)/final.gds

$(TOP_FLOW_SDC): $(TOP_SDC)
	@mkdir -p $(@D)
	@grep -v '^set_case_analysis 0 \[get_ports scan_en\]' $< > $@
	@! cmp -s $< $@ || { echo "$@: $< has no case analysis on scan_en to free"; rm -f $@; exit 1; }

# Spine scan chains by clock, clock gate and location
$(TOP)/3_2_stitch.stamp: FORCE $(TOP)/3_place.odb
	$(call stamp,$(TOP)/3_place.odb flow/cgra_top/scan_stitch.tcl $(FLOW_COMMON)/scan_order.tcl $(TOP_LAYOUT_FILES),$(PNR_VERSION))
$(TOP)/3_2_stitch.odb: $(TOP)/3_2_stitch.stamp
	$(call layout_stage,$(TOP_ENV),flow/cgra_top/scan_stitch.tcl,$(TOP)/logs/3_2_stitch.log)
	@grep "^scan stitch" $(TOP)/logs/3_2_stitch.log

# Spare cell groups along the spine, off the chains and ahead of the clock trees
$(TOP)/3_3_spares.stamp: FORCE $(TOP)/3_2_stitch.odb
	$(call stamp,$(TOP)/3_2_stitch.odb $(FLOW_COMMON)/spares.tcl $(TOP_LAYOUT_FILES),$(PNR_VERSION))
$(TOP)/3_3_spares.odb: $(TOP)/3_3_spares.stamp
	@mkdir -p $(TOP)/reports
	$(call layout_stage,$(TOP_ENV),$(FLOW_COMMON)/spares.tcl,$(TOP)/logs/3_3_spares.log)
	@grep "^spares:" $(TOP)/logs/3_3_spares.log | tail -1

# Port buffers, electrical repair and legal placement
$(TOP)/3_4_detail.stamp: FORCE $(TOP)/3_3_spares.odb $(TOP_FLOW_SDC) $(TILE_VIEWS)/cgra_row_FF.lib
	$(call stamp,$(TOP)/3_3_spares.odb $(FLOW_COMMON)/detail_place.tcl $(TOP_ROUTE_FILES),$(PNR_VERSION))
$(TOP)/3_4_detail.odb: $(TOP)/3_4_detail.stamp
	$(call layout_stage,$(TOP_ROUTE_ENV),$(FLOW_COMMON)/detail_place.tcl,$(TOP)/logs/3_4_detail.log)
	@cat $(TOP)/reports/3_4_detail.summary.rpt

# Clock trees, the AXI tree matched at the bridge, and repair behind them
$(TOP)/4_cts.stamp: FORCE $(TOP)/3_4_detail.odb $(TOP_FLOW_SDC) $(TILE_VIEWS)/cgra_row_FF.lib
	$(call stamp,$(TOP)/3_4_detail.odb flow/cgra_top/cts.tcl flow/cgra_top/clock_report.tcl $(TOP_ROUTE_FILES) $(TILE_INSERTION),$(PNR_VERSION))
$(TOP)/4_cts.odb: $(TOP)/4_cts.stamp
	$(call layout_stage,$(TOP_ROUTE_ENV) TILE_INSERTION=$(TILE_INSERTION),flow/cgra_top/cts.tcl,$(TOP)/logs/4_cts.log)
	@grep "^cts:" $(TOP)/logs/4_cts.log
	@cat $(TOP)/reports/4_cts.summary.rpt $(TOP)/reports/4_cts.clocks.rpt

# Global route, judged before detailed routing
$(TOP)/5_1_grt.stamp: FORCE $(TOP)/4_cts.odb $(TOP_FLOW_SDC) $(TILE_VIEWS)/cgra_row_FF.lib
	$(call stamp,$(TOP)/4_cts.odb $(FLOW_COMMON)/global_route.tcl $(TOP_ROUTE_FILES),$(PNR_VERSION))
$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt.stamp
	$(call layout_stage,$(TOP_ROUTE_ENV),$(FLOW_COMMON)/global_route.tcl,$(TOP)/logs/5_1_grt.log)
	@cat $(TOP)/reports/5_1_grt.summary.rpt

# Detailed route
$(TOP)/5_2_route.stamp: FORCE $(TOP)/5_1_grt.odb
	$(call stamp,$(TOP)/5_1_grt.odb $(FLOW_COMMON)/detail_route.tcl $(TOP_LAYOUT_FILES),$(PNR_VERSION))
$(TOP)/5_2_route.odb: $(TOP)/5_2_route.stamp
	$(call layout_stage,$(TOP_ENV),$(FLOW_COMMON)/detail_route.tcl,$(TOP)/logs/5_2_route.log)
	@cat $(TOP)/reports/5_2_route.summary.rpt

# Filler cells
$(TOP)/5_3_fill.stamp: FORCE $(TOP)/5_2_route.odb
	$(call stamp,$(TOP)/5_2_route.odb $(FLOW_COMMON)/fill.tcl $(TOP_LAYOUT_FILES),$(PNR_VERSION))
$(TOP)/5_3_fill.odb: $(TOP)/5_3_fill.stamp
	$(call layout_stage,$(TOP_ENV),$(FLOW_COMMON)/fill.tcl,$(TOP)/logs/5_3_fill.log)

# Timing ECO on the routed layout, which copies it through when nothing fails
$(TOP)/6_1_eco.stamp: FORCE $(TOP)/5_3_fill.odb $(TOP_FLOW_SDC) $(TILE_VIEWS)/cgra_row_FF.lib
	$(call stamp,$(TOP)/5_3_fill.odb $(FLOW_COMMON)/eco.tcl $(TOP_ROUTE_FILES),$(PNR_VERSION))
$(TOP)/6_1_eco.odb: $(TOP)/6_1_eco.stamp
	$(call layout_stage,$(TOP_ROUTE_ENV),$(FLOW_COMMON)/eco.tcl,$(TOP)/logs/6_1_eco.log)
	@grep "^eco:" $(TOP)/logs/6_1_eco.log

# Final database, DEF, netlist and parasitics
$(TOP)/6_final.stamp: FORCE $(TOP)/6_1_eco.odb $(TOP_FLOW_SDC) $(TILE_VIEWS)/cgra_row_FF.lib
	$(call stamp,$(TOP)/6_1_eco.odb $(FLOW_COMMON)/final.tcl $(TOP_ROUTE_FILES),$(PNR_VERSION))
$(TOP)/6_final.odb: $(TOP)/6_final.stamp
	$(call layout_stage,$(TOP_ROUTE_ENV),$(FLOW_COMMON)/final.tcl,$(TOP)/logs/6_final.log)
	@cat $(TOP)/reports/6_final.summary.rpt
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/6_final.odb
	@test -f $@

# GDS merged from the final DEF, the cells' layouts and the tile's GDS, whose SRAMs stay black boxes
# The reader finds LEFs from the DEF's folder, so the tile's abstract goes by its full path.
TOP_GDS_FILES := $(PLATFORM_DIR)/KLayout/asap7.lyt $(sort $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[LRS]*_220121a.gds)) \
  $(ROW)/final.gds
$(TOP)/gds.stamp: FORCE $(TOP)/final.def $(ROW)/final.gds $(TILE_LEF)
	$(call stamp,$(TOP)/final.def $(FLOW_COMMON)/gds_merge.py $(TOP_GDS_FILES) $(TILE_LEF),$(GDS_VERSION))
$(TOP)/final.gds: $(TOP)/gds.stamp
	@echo "gds merge: cgra_top"
	@GDS_DEF=$(TOP)/final.def GDS_OUT=$@ GDS_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(abspath $(TILE_LEF))" \
	  GDS_CELLS="$(filter %.gds,$(TOP_GDS_FILES))" GDS_BLACK_BOXES="$(MACROS)" \
	  klayout -zz -r $(FLOW_COMMON)/gds_merge.py > $(TOP)/logs/gds.log 2>&1 || { tail -5 $(TOP)/logs/gds.log; exit 1; }
	@tail -1 $(TOP)/logs/gds.log

# Flat timing of both levels with extracted parasitics, each mode at SS and FF
TOP_FLAT := $(TOP)/flat
TOP_FLAT_FILES := flow/cgra_top/flat_timing.tcl $(TOP)/final.v $(TOP)/final.spef $(ROW)/final.v $(ROW)/final.spef \
  constraints/cgra_top/func.sdc constraints/cgra_top/shift.sdc $(SDC_HELPERS)
TOP_FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,$(TOP_FLAT)/$(mode)_$(corner).summary.rpt))
.PHONY: flat-top
flat-top: $(TOP_FLAT_RUNS)
	@cat $^
$(TOP_FLAT)/%.summary.rpt: $(TOP_FLAT_FILES)
	$(call flat_timing,$*,$(TOP_FLAT),$(TOP))

# Time one mode at one corner: 1 MODE_CORNER, 2 report folder, 3 folder of the top's final layout,
# 4 folder of the tile's final layout, the routed tile's when left out
# The SRAMs come from TILE_MEMORY_LIBS, since a level's folder may set MACRO_LIBS to its tile's view.
flat_inputs = $(1)/final.v $(1)/final.spef $(or $(2),$(ROW))/final.v $(or $(2),$(ROW))/final.spef
define flat_timing
	$(call layout_stage,FLAT_MODE=$(word 1,$(subst _, ,$(1))) FLAT_CORNER=$(word 2,$(subst _, ,$(1))) \
	  FLAT_SDC=constraints/cgra_top/$(word 1,$(subst _, ,$(1))).sdc FLAT_REPORTS=$(2) \
	  LIB_FILES="$(if $(filter SS,$(word 2,$(subst _, ,$(1)))),$(SLOW_STD_LIBS),$(TOP_FAST_LIBS)) $(TILE_MEMORY_LIBS)" \
	  TOP_NETLIST=$(3)/final.v TOP_SPEF=$(3)/final.spef TILE_NETLIST=$(or $(4),$(ROW))/final.v TILE_SPEF=$(or $(4),$(ROW))/final.spef,\
	  flow/cgra_top/flat_timing.tcl,$(2)/logs/$(1).log)
endef

# Scan shift simulation of both final netlists through every chain
# The tile chains pass straight from the top's ports, so chain 4r+k is tile r's chain k.
TOP_SCAN := $(TOP)/scan
TOP_SCAN_SOURCES := $(TOP_SCAN)/cells.v sim/ICGx1_ASAP7_75t_R.sv $(foreach macro,$(MACROS),sim/$(macro).sv) \
  tb/scan/cgra_top_scan_tb.sv $(ROW)/final.v $(TOP)/final.v
.PHONY: scan-top
scan-top: $(TOP_SCAN)/scan.pass
$(TOP_SCAN)/cells.v: $(STD_LIBS)
	@mkdir -p $(@D)
	@timeout 300 yosys -q -p "$(foreach lib,$(STD_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"
$(TOP_SCAN)/chains.rpt: $(ROW)/reports/3_2_stitch.chains.rpt $(TOP)/reports/3_2_stitch.chains.rpt
	@mkdir -p $(@D)
	@for row in 0 1 2 3 4 5 6 7; do \
	  awk -v row=$$row '/^chain/ {print "chain", 4 * row + $$2, "length", $$4, "inverting", $$6}' $<; done > $@
	@grep "^chain" $(TOP)/reports/3_2_stitch.chains.rpt >> $@
$(TOP_SCAN)/scan.pass: $(TOP_SCAN_SOURCES) $(TOP_SCAN)/chains.rpt
	$(call scan_shift,$(TOP_SCAN),cgra_top_scan_tb,$(TOP_SCAN_SOURCES),$(TOP_SCAN)/chains.rpt)
	@touch $@

# Pin places of the final top, which the top's sign-off holds to the frozen ones that the pin stage reads
.PHONY: pin-places
pin-places: $(TOP)/pin_places.tcl
$(TOP)/pin_places.tcl: $(TOP)/final.def scripts/pin_places.py
	@python3 scripts/pin_places.py --def $< --out $@ --source "the top's final DEF, whose pins release 1.1 placed"
