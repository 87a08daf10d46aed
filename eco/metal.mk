# Metal-only fix of release 2.1 on the spares of both levels

# The fix reads the patched RTL and the routed base of each level, this checkout's
# unless SPARE_ROW_BASE or SPARE_TOP_BASE names another folder.
SPARE_FLOW := flow/spare_eco
SPARE_RTL_DIR ?= build/eco2/src/rtl
SPARE_SOURCE ?= build/eco2/src/patched
SPARE_RTL = $(patsubst rtl/%,$(SPARE_RTL_DIR)/%,$(RTL))
SPARE_ROW_BASE ?= $(ROW)
SPARE_TOP_BASE ?= $(TOP)
ROW_ECO2 := build/cgra_row_eco2
TOP_ECO2 := build/cgra_top_eco2
SPARE_LEVELS := $(ROW_ECO2) $(TOP_ECO2)
SPARE_STAGE_FILES := $(SPARE_FLOW)/changes.tcl flow/eco/cones.tcl

# Tile views of the fixed tile, one corner a session, for the fixed top
ROW_ECO2_VIEWS := $(ROW_ECO2)/views
ROW_ECO2_LEF := $(ROW_ECO2_VIEWS)/cgra_row.lef
ROW_ECO2_LIB := $(ROW_ECO2_VIEWS)/cgra_row_SS.lib
ROW_ECO2_VIEW_ENV := TILE_DB=$(ROW_ECO2)/6_final.odb TILE_SDC="$(TILE_VIEW_SDC)" TILE_VIEWS=$(ROW_ECO2_VIEWS) \
  SET_RC_TCL=$(SET_RC_TCL)

# Level settings: environment, files, threads and the base
$(ROW_ECO2)/%: private SPARE_LEVEL := cgra_row
$(ROW_ECO2)/%: private SPARE_BASE := $(SPARE_ROW_BASE)
$(ROW_ECO2)/%: private SPARE_SDC := $(ROW_SDC)
$(ROW_ECO2)/%: private SPARE_LIBS := $(STD_LIBS)
$(ROW_ECO2)/%: private MACRO_LIBS := $(MACRO_LIBS)
$(ROW_ECO2)/%: private SPARE_ENV = $(ROW_ROUTE_ENV) RESULTS_DIR=$(ROW_ECO2) REPORTS_DIR=$(ROW_ECO2)/reports \
  NETLIST=$(ROW_ECO2)/synth/netlist.v
$(ROW_ECO2)/%: private SPARE_FILES = $(ROW_ROUTE_FILES)
$(ROW_ECO2)/%: private SPARE_GDS_LEFS = $(ADDITIONAL_LEFS)
$(ROW_ECO2)/%: private SPARE_GDS_FILES = $(ROW_GDS_FILES)

$(TOP_ECO2)/%: private SPARE_LEVEL := cgra_top
$(TOP_ECO2)/%: private SPARE_BASE := $(SPARE_TOP_BASE)
$(TOP_ECO2)/%: private SPARE_SDC := $(TOP_SDC)
$(TOP_ECO2)/%: private SPARE_LIBS := $(SLOW_STD_LIBS)
$(TOP_ECO2)/%: private MACRO_LIBS := $(ROW_ECO2_LIB)
$(TOP_ECO2)/% $(ROW_ECO2_VIEWS)/%: private PNR_THREADS := $(TOP_THREADS)
$(TOP_ECO2)/%: private SYNTH_THREADS := $(TOP_THREADS)
$(TOP_ECO2)/%: private SPARE_ENV = $(TOP_ROUTE_ENV) RESULTS_DIR=$(TOP_ECO2) REPORTS_DIR=$(TOP_ECO2)/reports \
  NETLIST=$(TOP_ECO2)/synth/netlist.v ADDITIONAL_LEFS=$(ROW_ECO2_LEF) LIB_FILES="$(SLOW_STD_LIBS) $(ROW_ECO2_LIB)" \
  FAST_LIB_FILES="$(TOP_FAST_LIBS) $(ROW_ECO2_VIEWS)/cgra_row_FF.lib"
$(TOP_ECO2)/%: private SPARE_FILES = $(filter-out $(TILE_LEF) $(TILE_LIB) $(TILE_VIEWS)/cgra_row_FF.lib,$(TOP_ROUTE_FILES)) \
  $(ROW_ECO2_LEF) $(ROW_ECO2_LIB) $(ROW_ECO2_VIEWS)/cgra_row_FF.lib
$(TOP_ECO2)/%: private SPARE_GDS_LEFS = $(abspath $(ROW_ECO2_LEF))
$(TOP_ECO2)/%: private SPARE_GDS_FILES = $(filter-out $(ROW)/final.gds,$(TOP_GDS_FILES)) $(ROW_ECO2)/final.gds

# Base files of each level
$(ROW_ECO2)/1_cut.stamp: $(SPARE_ROW_BASE)/6_final.odb $(SPARE_ROW_BASE)/final.spef $(SPARE_ROW_BASE)/synth/netlist.v
$(TOP_ECO2)/1_cut.stamp: $(SPARE_TOP_BASE)/6_final.odb $(SPARE_TOP_BASE)/final.spef $(SPARE_TOP_BASE)/synth/netlist.v \
  $(ROW_ECO2_LEF) $(ROW_ECO2_VIEWS)/cgra_row_FF.lib
$(TOP_ECO2)/synth.stamp: $(ROW_ECO2_LIB)
$(TOP_ECO2)/gds.stamp: $(ROW_ECO2)/final.gds $(ROW_ECO2_LEF)
SPARE_BASE_FILES = $(SPARE_BASE)/6_final.odb $(SPARE_BASE)/final.spef $(SPARE_BASE)/synth/netlist.v

.PHONY: eco-row2 eco-top2 eco2
eco2: eco-row2 eco-top2
eco-row2: $(ROW_ECO2)/final.gds $(ROW_ECO2_VIEWS)/cgra_row_FF.lib
eco-top2: $(TOP_ECO2)/final.gds

# Synthesize the patched RTL as the base level was synthesized, with its operators built alike
# Built afresh, the tile's offset adders came out otherwise, and the changed cones
# then reached far into them.
$(ROW_ECO2)/synth.stamp: $(SPARE_ROW_BASE)/synth/netlist.v
$(TOP_ECO2)/synth.stamp: $(SPARE_TOP_BASE)/synth/netlist.v
$(addsuffix /synth.stamp,$(SPARE_LEVELS)): %/synth.stamp: FORCE $(SPARE_SOURCE)
	$(call stamp,$(SPARE_RTL) $(SPARE_SDC) $(SDC_HELPERS) $(SYNTH_SCRIPTS) $(SPARE_LIBS) $(MACRO_LIBS) \
	  $(SPARE_BASE)/synth/choices.txt,$(SYNTH_VERSION) $(SYNTH_DONT_USE))
$(addsuffix /synth/netlist.v,$(SPARE_LEVELS)): %/synth/netlist.v: %/synth.stamp
	$(call synthesize,$(SPARE_LEVEL),$*/synth,$(SPARE_RTL),$(SPARE_SDC),SYNTH_LIKE=$(SPARE_BASE)/synth/choices.txt)

# Find the changed cones and write them over base nets
$(addsuffix /1_cut.stamp,$(SPARE_LEVELS)): %/1_cut.stamp: FORCE %/synth/netlist.v
	$(call stamp,$*/synth/netlist.v $(SPARE_BASE_FILES) $(SPARE_FLOW)/cut.tcl $(SPARE_STAGE_FILES) $(SPARE_FILES),$(PNR_VERSION))
$(addsuffix /patch/fix.v,$(SPARE_LEVELS)): %/patch/fix.v: %/1_cut.stamp
	$(call layout_stage,$(SPARE_ENV) ECO_NAME=eco2 ECO_BASE_DB=$(SPARE_BASE)/6_final.odb ECO_BASE_SPEF=$(SPARE_BASE)/final.spef \
	  ECO_BASE_NETLIST=$(SPARE_BASE)/synth/netlist.v ECO_CONES=flow/eco/cones.tcl,$(SPARE_FLOW)/cut.tcl,$*/logs/1_cut.log)
	@grep "^cut:" $*/logs/1_cut.log

# Map the cones onto the spare kinds alone
$(addsuffix /patch/mapped/fix.v,$(SPARE_LEVELS)): %/patch/mapped/fix.v: %/patch/fix.v tools/spare_synth.tcl tools/spare_synth.py
	$(call synthesize_spares,$*/patch/mapped,$*/patch/fix.v,$(SPARE_LIBS),$*/patch/places.txt)
	@grep -m1 "cells$$" $*/patch/mapped/cells.rpt

# Take a free spare for each mapped cell and wire it in
$(addsuffix /2_spares.stamp,$(SPARE_LEVELS)): %/2_spares.stamp: FORCE %/patch/mapped/fix.v
	$(call stamp,$*/patch/mapped/fix.v $*/patch/ports.txt $*/patch/registers.txt $(SPARE_FLOW)/spares.tcl \
	  $(SPARE_STAGE_FILES) $(SPARE_FILES),$(PNR_VERSION))
$(addsuffix /2_spares.odb,$(SPARE_LEVELS)): %/2_spares.odb: %/2_spares.stamp
	$(call layout_stage,$(SPARE_ENV) ECO_NAME=eco2 ECO_BASE_DB=$(SPARE_BASE)/6_final.odb,$(SPARE_FLOW)/spares.tcl,$*/logs/2_spares.log)
	@grep "^spares:" $*/logs/2_spares.log

# Route the nets whose pins changed, holding every other wire
$(addsuffix /3_route.stamp,$(SPARE_LEVELS)): %/3_route.stamp: FORCE %/2_spares.odb
	$(call stamp,$*/2_spares.odb $(SPARE_FLOW)/route.tcl $(SPARE_STAGE_FILES) $(SPARE_FILES),$(PNR_VERSION))
$(addsuffix /3_route.odb,$(SPARE_LEVELS)): %/3_route.odb: %/3_route.stamp
	$(call layout_stage,$(SPARE_ENV) ECO_NAME=eco2,$(SPARE_FLOW)/route.tcl,$*/logs/3_route.log)
	@grep "^route:" $*/logs/3_route.log

# Final database, DEF, netlist, parasitics and the figures of the fix
$(addsuffix /6_final.stamp,$(SPARE_LEVELS)): %/6_final.stamp: FORCE %/3_route.odb
	$(call stamp,$*/3_route.odb $(SPARE_FLOW)/final.tcl $(SPARE_STAGE_FILES) $(SPARE_FILES),$(PNR_VERSION))
$(addsuffix /6_final.odb,$(SPARE_LEVELS)): %/6_final.odb: %/6_final.stamp
	$(call layout_stage,$(SPARE_ENV) ECO_NAME=eco2,$(SPARE_FLOW)/final.tcl,$*/logs/6_final.log)
	@cat $*/reports/6_final.figures.rpt
$(addsuffix /final.def,$(SPARE_LEVELS)): %/final.def: %/6_final.odb
	@test -f $@
$(addsuffix /final.v,$(SPARE_LEVELS)): %/final.v: %/6_final.odb
	@test -f $@
$(addsuffix /final.spef,$(SPARE_LEVELS)): %/final.spef: %/6_final.odb
	@test -f $@

# GDS merged as the base level's
$(addsuffix /gds.stamp,$(SPARE_LEVELS)): %/gds.stamp: FORCE %/final.def
	$(call stamp,$*/final.def $(FLOW_COMMON)/gds_merge.py $(SPARE_GDS_FILES) $(SPARE_GDS_LEFS),$(GDS_VERSION))
$(addsuffix /final.gds,$(SPARE_LEVELS)): %/final.gds: %/gds.stamp
	@echo "gds merge: $(SPARE_LEVEL), ECO eco2"
	@GDS_DEF=$*/final.def GDS_OUT=$@ GDS_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(SPARE_GDS_LEFS)" \
	  GDS_CELLS="$(filter %.gds,$(SPARE_GDS_FILES))" GDS_BLACK_BOXES="$(MACROS)" \
	  klayout -zz -r $(FLOW_COMMON)/gds_merge.py > $*/logs/gds.log 2>&1 || { tail -5 $*/logs/gds.log; exit 1; }
	@tail -1 $*/logs/gds.log

# Views of the fixed tile
$(ROW_ECO2_VIEWS)/views.stamp: FORCE $(ROW_ECO2)/6_final.odb
	$(call stamp,$(ROW_ECO2)/6_final.odb $(TILE_VIEW_SDC) $(SDC_HELPERS) flow/cgra_top/tile_views.tcl $(SET_RC_TCL) \
	  $(SLOW_STD_LIBS) $(TYPICAL_STD_LIBS) $(FAST_STD_LIBS) $(TILE_MEMORY_LIBS),$(PNR_VERSION))
$(ROW_ECO2_LIB): $(ROW_ECO2_VIEWS)/views.stamp
	$(call layout_stage,$(ROW_ECO2_VIEW_ENV) TILE_CORNER=SS LIB_FILES="$(SLOW_STD_LIBS) $(TILE_MEMORY_LIBS)",flow/cgra_top/tile_views.tcl,$(ROW_ECO2_VIEWS)/logs/views_SS.log)
$(ROW_ECO2_VIEWS)/cgra_row_TT.lib: $(ROW_ECO2_LIB)
	$(call layout_stage,$(ROW_ECO2_VIEW_ENV) TILE_CORNER=TT LIB_FILES="$(TYPICAL_STD_LIBS) $(TILE_MEMORY_LIBS)",flow/cgra_top/tile_views.tcl,$(ROW_ECO2_VIEWS)/logs/views_TT.log)
$(ROW_ECO2_VIEWS)/cgra_row_FF.lib: $(ROW_ECO2_VIEWS)/cgra_row_TT.lib
	$(call layout_stage,$(ROW_ECO2_VIEW_ENV) TILE_CORNER=FF LIB_FILES="$(FAST_STD_LIBS) $(TILE_MEMORY_LIBS)",flow/cgra_top/tile_views.tcl,$(ROW_ECO2_VIEWS)/logs/views_FF.log)
$(ROW_ECO2_LEF): $(ROW_ECO2_LIB)
	@test -f $@

# Nets rerouted and shapes changed by layer against the base
METAL_DIFF_LEFS := $(TECH_LEF) $(SC_LEF)
$(ROW_ECO2)/reports/metal_diff.rpt: $(ROW_ECO2)/final.def $(SPARE_ROW_BASE)/final.def scripts/metal_diff.py
	@python3 scripts/metal_diff.py $(SPARE_ROW_BASE)/final.def $< $@ $(METAL_DIFF_LEFS) $(ADDITIONAL_LEFS)
$(TOP_ECO2)/reports/metal_diff.rpt: $(TOP_ECO2)/final.def $(SPARE_TOP_BASE)/final.def $(ROW_ECO2_LEF) scripts/metal_diff.py
	@python3 scripts/metal_diff.py $(SPARE_TOP_BASE)/final.def $< $@ $(METAL_DIFF_LEFS) $(ROW_ECO2_LEF)

# DRC windows that the rerouted shapes cross, against the sign-off run's draw and any further draws
# Each further draw is a folder build/drc-seeds/LEVEL-SEED of signoff run --only drc --seed SEED.
.PHONY: eco2-diff eco2-windows
eco2-diff: $(ROW_ECO2)/reports/metal_diff.rpt $(TOP_ECO2)/reports/metal_diff.rpt
	@grep -h "^nets rerouted\|^layer .* changed" $^
eco2-windows: eco2-diff
	@for level in cgra_row_eco2 cgra_top_eco2; do \
	  draws=""; \
	  for folder in build/signoff/$$level/drc build/drc-seeds/$$level-*/drc; do \
	    [ -d $$folder ] && draws="$$draws --draw $$(basename $$(dirname $$folder))=$$folder"; \
	  done; \
	  $(PYTHON_EXE) scripts/drc_windows.py --def build/$$level/final.def --diff build/$$level/reports/metal_diff.rpt \
	    $$draws --out build/$$level/reports/drc_windows.rpt || exit 1; \
	done
