# Crosstrees-CGRA build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

# Kit
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_LIST := LVT RVT SLVT
STD_LIBS := $(foreach vt,$(VT_LIST),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
MACROS := fakeram_256x64 fakeram7_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export LIB_FILES := $(STD_LIBS) $(MACRO_LIBS)
export MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export FLOW_COMMON := flow/common
KIT_FILES := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(LIB_FILES) $(MAKE_TRACKS) $(SET_RC_TCL)
GDS_VERSION := $(shell klayout -v 2>&1)

# Sources
RTL_PACKAGE := rtl/cgra_pkg.sv
RTL := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))

include tools/make.mk
SDC_HELPERS := constraints/budgets.tcl $(SIGNOFF_SDC_DIR)/sdc.tcl

# Record a stage's inputs by content, and renew the stamp only when they change
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Row tile
ROW := build/cgra_row
ROW_RTL ?= $(RTL)
ROW_SDC ?= constraints/cgra_row/func.sdc constraints/cgra_row/drivers.sdc
ROW_SETTINGS := flow/cgra_row/settings.tcl
ROW_ENV := SETTINGS=$(ROW_SETTINGS) RESULTS_DIR=$(ROW) REPORTS_DIR=$(ROW)/reports \
  NETLIST=$(ROW)/synth/netlist.v SDC_FILE="$(ROW_SDC)"
ROW_LAYOUT_FILES := $(ROW_SETTINGS) $(FLOW_COMMON)/libraries.tcl $(KIT_FILES)
ROW_PLACED_DEF := $(ROW)/3_place.def
ROW_PLACED_NETLIST := $(ROW)/3_place.v
ROW_SYNTH_NETLIST := $(ROW)/synth/netlist.v

.PHONY: all synth-row count-row floorplan-row place-row equiv-row row-def row-netlist row-synth-netlist FORCE
all: place-row equiv-row final-row scan-row
synth-row: $(ROW_SYNTH_NETLIST)
floorplan-row: $(ROW)/2_3_grid.odb
place-row: $(ROW)/3_place.odb
equiv-row: $(ROW)/equiv.pass

# Paths that the sign-off configuration and CI read
row-def:
	@echo $(ROW_PLACED_DEF)
row-netlist:
	@echo $(ROW_PLACED_NETLIST)
row-synth-netlist:
	@echo $(ROW_SYNTH_NETLIST)

$(ROW)/1_synth.stamp: FORCE
	$(call stamp,$(ROW_RTL) $(ROW_SDC) $(SDC_HELPERS) $(SYNTH_SCRIPTS) $(STD_LIBS) $(MACRO_LIBS),$(SYNTH_VERSION) $(SYNTH_DONT_USE))
$(ROW_SYNTH_NETLIST): $(ROW)/1_synth.stamp
	$(call synthesize,cgra_row,$(ROW)/synth,$(ROW_RTL),$(ROW_SDC))
	@grep -m1 "cells$$" $(ROW)/synth/cells.rpt

# Count cells by module, with every module kept apart
count-row: $(ROW)/count/cells.rpt
$(ROW)/count/cells.rpt: $(ROW)/1_synth.stamp
	$(call synthesize,cgra_row,$(ROW)/count,$(ROW_RTL),$(ROW_SDC),SYNTH_KEEP_HIERARCHY=1)

$(ROW)/2_1_floorplan.stamp: FORCE $(ROW_SYNTH_NETLIST)
	$(call stamp,$(ROW_SYNTH_NETLIST) flow/cgra_row/floorplan.tcl $(ROW_LAYOUT_FILES),$(PNR_VERSION))
$(ROW)/2_1_floorplan.odb: $(ROW)/2_1_floorplan.stamp
	$(call layout_stage,$(ROW_ENV),flow/cgra_row/floorplan.tcl,$(ROW)/logs/2_1_floorplan.log)

$(ROW)/2_2_scan.stamp: FORCE $(ROW)/2_1_floorplan.odb
	$(call stamp,$(ROW)/2_1_floorplan.odb $(FLOW_COMMON)/scan_swap.tcl $(ROW_LAYOUT_FILES),$(PNR_VERSION))
$(ROW)/2_2_scan.odb: $(ROW)/2_2_scan.stamp
	$(call layout_stage,$(ROW_ENV),$(FLOW_COMMON)/scan_swap.tcl,$(ROW)/logs/2_2_scan.log)

$(ROW)/2_3_grid.stamp: FORCE $(ROW)/2_2_scan.odb
	$(call stamp,$(ROW)/2_2_scan.odb flow/cgra_row/grid.tcl $(ROW_LAYOUT_FILES),$(PNR_VERSION))
$(ROW)/2_3_grid.odb: $(ROW)/2_3_grid.stamp
	$(call layout_stage,$(ROW_ENV),flow/cgra_row/grid.tcl,$(ROW)/logs/2_3_grid.log)

$(ROW)/3_place.stamp: FORCE $(ROW)/2_3_grid.odb
	$(call stamp,$(ROW)/2_3_grid.odb $(FLOW_COMMON)/place.tcl $(FLOW_COMMON)/timing.tcl $(PNR_HOOKS) $(ROW_SDC) $(SDC_HELPERS) $(ROW_LAYOUT_FILES),$(PNR_VERSION))
$(ROW)/3_place.odb: $(ROW)/3_place.stamp
	@mkdir -p $(ROW)/reports
	$(call layout_stage,$(ROW_ENV),$(FLOW_COMMON)/place.tcl,$(ROW)/logs/3_place.log)
	@cat $(ROW)/reports/3_place.summary.rpt
$(ROW_PLACED_DEF) $(ROW_PLACED_NETLIST): $(ROW)/3_place.odb
	@test -f $@

$(ROW)/equiv.stamp: FORCE $(ROW_PLACED_NETLIST)
	$(call stamp,$(ROW_PLACED_NETLIST) $(ROW_RTL) $(EQ_SCRIPTS) $(STD_LIBS) $(MACRO_LIBS),$(EQ_VERSION) $(SYNTH_VERSION))
$(ROW)/equiv.pass: $(ROW)/equiv.stamp
	$(call equivalence,$(ROW)/equiv,cgra_row,$(ROW_PLACED_NETLIST),$(ROW_RTL),$(ROW)/synth/stages,scan_out,scan_en)
	@touch $@

# Row tile from stitching to GDS, timed at both corners with a flow SDC that leaves scan_en free
# Freeing scan_en times the shift paths too, so that they get hold repair.
ROW_FAST_LIBS := $(foreach vt,$(VT_LIST),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2[12]*.lib*)))
ROW_FLOW_SDC := $(ROW)/flow_func.sdc
ROW_ROUTE_SDC := $(ROW_FLOW_SDC) constraints/cgra_row/drivers.sdc
ROW_ROUTE_ENV := $(ROW_ENV) SDC_FILE="$(ROW_ROUTE_SDC)" FAST_LIB_FILES="$(ROW_FAST_LIBS) $(MACRO_LIBS)" \
  PLATFORM_DIR=$(PLATFORM_DIR)
ROW_ROUTE_FILES := $(ROW_LAYOUT_FILES) $(FLOW_COMMON)/corners.tcl $(FLOW_COMMON)/timing.tcl \
  $(FLOW_COMMON)/report.tcl $(ROW_ROUTE_SDC) $(SDC_HELPERS) $(ROW_FAST_LIBS) $(PLATFORM_DIR)/rcx_patterns.rules $(PNR_HOOKS)
ROW_GDS_FILES := $(PLATFORM_DIR)/KLayout/asap7.lyt $(sort $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[LRS]*_220121a.gds))

.PHONY: stitch-row spares-row cts-row grt-row route-row eco-row final-row gds-row row-final-def
stitch-row: $(ROW)/3_2_stitch.odb
spares-row: $(ROW)/3_3_spares.odb
cts-row: $(ROW)/4_cts.odb
grt-row: $(ROW)/5_1_grt.odb
route-row: $(ROW)/5_2_route.odb
eco-row: $(ROW)/6_1_eco.odb
final-row: $(ROW)/final.gds
gds-row: $(ROW)/final.gds
row-final-def:
	@echo $(ROW)/final.def

$(ROW_FLOW_SDC): constraints/cgra_row/func.sdc
	@mkdir -p $(@D)
	@grep -v '^set_case_analysis 0 \[get_ports scan_en\]' $< > $@
	@! cmp -s $< $@ || { echo "$@: $< has no case analysis on scan_en to free"; rm -f $@; exit 1; }

# Scan stitching by clock gate and location
$(ROW)/3_2_stitch.stamp: FORCE $(ROW)/3_place.odb
	$(call stamp,$(ROW)/3_place.odb $(FLOW_COMMON)/scan_stitch.tcl $(FLOW_COMMON)/scan_order.tcl $(ROW_LAYOUT_FILES),$(PNR_VERSION))
$(ROW)/3_2_stitch.odb: $(ROW)/3_2_stitch.stamp
	$(call layout_stage,$(ROW_ENV),$(FLOW_COMMON)/scan_stitch.tcl,$(ROW)/logs/3_2_stitch.log)
	@grep "^scan stitch" $(ROW)/logs/3_2_stitch.log
$(ROW)/reports/3_2_stitch.chains.rpt: $(ROW)/3_2_stitch.odb
	@test -f $@

# Spare cell groups, off the chains and ahead of the clock tree
$(ROW)/3_3_spares.stamp: FORCE $(ROW)/3_2_stitch.odb
	$(call stamp,$(ROW)/3_2_stitch.odb $(FLOW_COMMON)/spares.tcl $(ROW_LAYOUT_FILES),$(PNR_VERSION))
$(ROW)/3_3_spares.odb: $(ROW)/3_3_spares.stamp
	@mkdir -p $(ROW)/reports
	$(call layout_stage,$(ROW_ENV),$(FLOW_COMMON)/spares.tcl,$(ROW)/logs/3_3_spares.log)
	@grep "^spares:" $(ROW)/logs/3_3_spares.log | tail -1

# Port buffers, electrical repair and legal placement
$(ROW)/3_4_detail.stamp: FORCE $(ROW)/3_3_spares.odb $(ROW_FLOW_SDC)
	$(call stamp,$(ROW)/3_3_spares.odb $(FLOW_COMMON)/detail_place.tcl $(ROW_ROUTE_FILES),$(PNR_VERSION))
$(ROW)/3_4_detail.odb: $(ROW)/3_4_detail.stamp
	$(call layout_stage,$(ROW_ROUTE_ENV),$(FLOW_COMMON)/detail_place.tcl,$(ROW)/logs/3_4_detail.log)
	@cat $(ROW)/reports/3_4_detail.summary.rpt

# Clock tree and repair behind it
$(ROW)/4_cts.stamp: FORCE $(ROW)/3_4_detail.odb $(ROW_FLOW_SDC)
	$(call stamp,$(ROW)/3_4_detail.odb $(FLOW_COMMON)/cts.tcl $(ROW_ROUTE_FILES),$(PNR_VERSION))
$(ROW)/4_cts.odb: $(ROW)/4_cts.stamp
	$(call layout_stage,$(ROW_ROUTE_ENV),$(FLOW_COMMON)/cts.tcl,$(ROW)/logs/4_cts.log)
	@cat $(ROW)/reports/4_cts.summary.rpt

# Global route, judged before detailed routing
$(ROW)/5_1_grt.stamp: FORCE $(ROW)/4_cts.odb $(ROW_FLOW_SDC)
	$(call stamp,$(ROW)/4_cts.odb $(FLOW_COMMON)/global_route.tcl $(ROW_ROUTE_FILES),$(PNR_VERSION))
$(ROW)/5_1_grt.odb: $(ROW)/5_1_grt.stamp
	$(call layout_stage,$(ROW_ROUTE_ENV),$(FLOW_COMMON)/global_route.tcl,$(ROW)/logs/5_1_grt.log)
	@cat $(ROW)/reports/5_1_grt.summary.rpt

# Detailed route
$(ROW)/5_2_route.stamp: FORCE $(ROW)/5_1_grt.odb
	$(call stamp,$(ROW)/5_1_grt.odb $(FLOW_COMMON)/detail_route.tcl $(ROW_LAYOUT_FILES),$(PNR_VERSION))
$(ROW)/5_2_route.odb: $(ROW)/5_2_route.stamp
	$(call layout_stage,$(ROW_ENV),$(FLOW_COMMON)/detail_route.tcl,$(ROW)/logs/5_2_route.log)
	@cat $(ROW)/reports/5_2_route.summary.rpt

# Filler cells
$(ROW)/5_3_fill.stamp: FORCE $(ROW)/5_2_route.odb
	$(call stamp,$(ROW)/5_2_route.odb $(FLOW_COMMON)/fill.tcl $(ROW_LAYOUT_FILES),$(PNR_VERSION))
$(ROW)/5_3_fill.odb: $(ROW)/5_3_fill.stamp
	$(call layout_stage,$(ROW_ENV),$(FLOW_COMMON)/fill.tcl,$(ROW)/logs/5_3_fill.log)

# Timing ECO on the routed layout, which copies it through when nothing fails
$(ROW)/6_1_eco.stamp: FORCE $(ROW)/5_3_fill.odb $(ROW_FLOW_SDC)
	$(call stamp,$(ROW)/5_3_fill.odb $(FLOW_COMMON)/eco.tcl $(ROW_ROUTE_FILES),$(PNR_VERSION))
$(ROW)/6_1_eco.odb: $(ROW)/6_1_eco.stamp
	$(call layout_stage,$(ROW_ROUTE_ENV),$(FLOW_COMMON)/eco.tcl,$(ROW)/logs/6_1_eco.log)
	@grep "^eco:" $(ROW)/logs/6_1_eco.log

# Final database, DEF, netlist and parasitics
$(ROW)/6_final.stamp: FORCE $(ROW)/6_1_eco.odb $(ROW_FLOW_SDC)
	$(call stamp,$(ROW)/6_1_eco.odb $(FLOW_COMMON)/final.tcl $(ROW_ROUTE_FILES),$(PNR_VERSION))
$(ROW)/6_final.odb: $(ROW)/6_final.stamp
	$(call layout_stage,$(ROW_ROUTE_ENV),$(FLOW_COMMON)/final.tcl,$(ROW)/logs/6_final.log)
	@cat $(ROW)/reports/6_final.summary.rpt
$(ROW)/final.def $(ROW)/final.v $(ROW)/final.spef: $(ROW)/6_final.odb
	@test -f $@

# GDS merged from the final DEF and the cells' layouts; the SRAMs have none and stay black boxes
$(ROW)/gds.stamp: FORCE $(ROW)/final.def
	$(call stamp,$(ROW)/final.def $(FLOW_COMMON)/gds_merge.py $(ROW_GDS_FILES),$(GDS_VERSION))
$(ROW)/final.gds: $(ROW)/gds.stamp
	@echo "gds merge: cgra_row"
	@GDS_DEF=$(ROW)/final.def GDS_OUT=$@ GDS_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  GDS_CELLS="$(filter %.gds,$(ROW_GDS_FILES))" GDS_BLACK_BOXES="$(MACROS)" \
	  klayout -zz -r $(FLOW_COMMON)/gds_merge.py > $(ROW)/logs/gds.log 2>&1 || { tail -5 $(ROW)/logs/gds.log; exit 1; }
	@tail -1 $(ROW)/logs/gds.log

# Scan shift simulation of the final netlist, with cell models written from the slow Liberty
# The clock gate is a Liberty cell without a function, so the project's own model stands in for it.
ROW_SCAN := $(ROW)/scan
ROW_SCAN_SOURCES := $(ROW_SCAN)/cells.v sim/ICGx1_ASAP7_75t_R.sv $(foreach macro,$(MACROS),sim/$(macro).sv) \
  tb/scan/cgra_row_scan_tb.sv $(ROW)/final.v
.PHONY: scan-row
scan-row: $(ROW_SCAN)/scan.pass
$(ROW_SCAN)/cells.v: $(STD_LIBS)
	@mkdir -p $(@D)
	@timeout 300 yosys -q -p "$(foreach lib,$(STD_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"
$(ROW_SCAN)/scan.pass: $(ROW_SCAN_SOURCES) $(ROW)/reports/3_2_stitch.chains.rpt
	$(call scan_shift,$(ROW_SCAN),cgra_row_scan_tb,$(ROW_SCAN_SOURCES),$(ROW)/reports/3_2_stitch.chains.rpt)
	@touch $@

# Bench runs of the top RTL from an unknown start, in four states
# Sign-off plays the same runs in two states from random starts.
.PHONY: bench
bench:
	$(call bench_runs,build/bench,designs/cgra_top.json,sim/ICGx1_ASAP7_75t_R.sv $(foreach macro,$(MACROS),sim/$(macro).sv))

# Bench case scripts from the reference model, written into the build
# The committed copies in tests/cases are held to these by the top's sign-off.
CASES := build/cases
.PHONY: cases
cases: $(CASES)/cases.stamp
$(CASES)/cases.stamp: $(wildcard model/*.py)
	@mkdir -p $(CASES)
	@python3 model/gen_cases.py --out $(CASES) > $(CASES)/cases.log 2>&1 || { tail -5 $(CASES)/cases.log; exit 1; }
	@echo "cases: $$(ls $(CASES)/*.hex | wc -l) scripts in $(CASES)"
	@touch $@

FORCE:

# Tile views from the final database
TILE_SOURCE_DB := $(ROW)/6_final.odb

# Top level, kept in its own include
-include flow/cgra_top/top.mk

# Functional ECO stages for a change after release, on whichever routed top they are given
include eco/flow.mk

# Metal-only fix on the spares of whichever routed levels it is given
include eco/metal.mk

# Pictures for the documents
include flow/images.mk

# Continuous integration
include ci.mk
include handoff.mk
include checks.mk
