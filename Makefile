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

.PHONY: all synth-row count-row floorplan-row place-row eqcheck-row row-def row-netlist row-synth-netlist FORCE
all: place-row eqcheck-row
synth-row: $(ROW_SYNTH_NETLIST)
floorplan-row: $(ROW)/2_3_grid.odb
place-row: $(ROW)/3_place.odb
eqcheck-row: $(ROW)/eqcheck.pass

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
	$(call stamp,$(ROW)/2_3_grid.odb $(FLOW_COMMON)/place.tcl $(FLOW_COMMON)/timing.tcl $(ROW_SDC) $(SDC_HELPERS) $(ROW_LAYOUT_FILES),$(PNR_VERSION))
$(ROW)/3_place.odb: $(ROW)/3_place.stamp
	@mkdir -p $(ROW)/reports
	$(call layout_stage,$(ROW_ENV),$(FLOW_COMMON)/place.tcl,$(ROW)/logs/3_place.log)
	@cat $(ROW)/reports/3_place.summary.rpt
$(ROW_PLACED_DEF) $(ROW_PLACED_NETLIST): $(ROW)/3_place.odb
	@test -f $@

$(ROW)/eqcheck.stamp: FORCE $(ROW_PLACED_NETLIST)
	$(call stamp,$(ROW_PLACED_NETLIST) $(ROW_RTL) $(EQ_SCRIPTS) $(STD_LIBS) $(MACRO_LIBS),$(EQ_VERSION) $(SYNTH_VERSION))
$(ROW)/eqcheck.pass: $(ROW)/eqcheck.stamp
	$(call equivalence,$(ROW)/eqcheck,cgra_row,$(ROW_PLACED_NETLIST),$(ROW_RTL),$(ROW)/synth/stages,scan_out,scan_en)
	@touch $@

FORCE:

# Top level, kept in its own include
-include flow/cgra_top/top.mk
