# Metal-only fix on the spares of both levels

# Name the fix and give the folder of its changed RTL, which holds every file of rtl/,
#   make spare-eco SPARE_NAME=NAME SPARE_RTL_DIR=FOLDER
# The stages work on the routed levels of this checkout unless SPARE_ROW_BASE or
# SPARE_TOP_BASE names the folder of another, and write build/cgra_row_NAME and build/cgra_top_NAME.
SPARE_FLOW := flow/spare_eco
SPARE_ROW_BASE ?= $(ROW)
SPARE_TOP_BASE ?= $(TOP)
SPARE_TARGETS := spare-eco spare-eco-row spare-eco-top spare-eco-flat spare-eco-diff spare-eco-windows spare-eco-table

.PHONY: $(SPARE_TARGETS)
ifeq ($(and $(SPARE_NAME),$(SPARE_RTL_DIR)),)
$(SPARE_TARGETS):
	@echo "spare eco: name the fix and its RTL, make $@ SPARE_NAME=NAME SPARE_RTL_DIR=FOLDER"; exit 1
else
SPARE_RTL := $(patsubst rtl/%,$(SPARE_RTL_DIR)/%,$(RTL))
SPARE_ROW := build/cgra_row_$(SPARE_NAME)
SPARE_TOP := build/cgra_top_$(SPARE_NAME)
SPARE_LEVELS := $(SPARE_ROW) $(SPARE_TOP)
SPARE_STAGE_FILES := $(SPARE_FLOW)/changes.tcl flow/eco/cones.tcl

# Tile views of the fixed tile, one corner a session, for the fixed top
SPARE_ROW_VIEWS := $(SPARE_ROW)/views
SPARE_ROW_LEF := $(SPARE_ROW_VIEWS)/cgra_row.lef
SPARE_ROW_LIB := $(SPARE_ROW_VIEWS)/cgra_row_SS.lib
SPARE_ROW_VIEW_ENV := TILE_DB=$(SPARE_ROW)/6_final.odb TILE_SDC="$(TILE_VIEW_SDC)" TILE_VIEWS=$(SPARE_ROW_VIEWS) \
  SET_RC_TCL=$(SET_RC_TCL)

# Level settings: environment, files, threads and the base
$(SPARE_ROW)/%: private SPARE_LEVEL := cgra_row
$(SPARE_ROW)/%: private SPARE_BASE := $(SPARE_ROW_BASE)
$(SPARE_ROW)/%: private SPARE_SDC := $(ROW_SDC)
$(SPARE_ROW)/%: private SPARE_LIBS := $(STD_LIBS)
$(SPARE_ROW)/%: private MACRO_LIBS := $(MACRO_LIBS)
$(SPARE_ROW)/%: private SPARE_ENV = $(ROW_ROUTE_ENV) RESULTS_DIR=$(SPARE_ROW) REPORTS_DIR=$(SPARE_ROW)/reports \
  NETLIST=$(SPARE_ROW)/synth/netlist.v
$(SPARE_ROW)/%: private SPARE_FILES = $(ROW_ROUTE_FILES)
$(SPARE_ROW)/%: private SPARE_GDS_LEFS = $(ADDITIONAL_LEFS)
$(SPARE_ROW)/%: private SPARE_GDS_FILES = $(ROW_GDS_FILES)

$(SPARE_TOP)/%: private SPARE_LEVEL := cgra_top
$(SPARE_TOP)/%: private SPARE_BASE := $(SPARE_TOP_BASE)
$(SPARE_TOP)/%: private SPARE_SDC := $(TOP_SDC)
$(SPARE_TOP)/%: private SPARE_LIBS := $(SLOW_STD_LIBS)
$(SPARE_TOP)/%: private MACRO_LIBS := $(SPARE_ROW_LIB)
$(SPARE_TOP)/% $(SPARE_ROW_VIEWS)/%: private PNR_THREADS := $(TOP_THREADS)
$(SPARE_TOP)/%: private SYNTH_THREADS := $(TOP_THREADS)
$(SPARE_TOP)/%: private SPARE_ENV = $(TOP_ROUTE_ENV) RESULTS_DIR=$(SPARE_TOP) REPORTS_DIR=$(SPARE_TOP)/reports \
  NETLIST=$(SPARE_TOP)/synth/netlist.v ADDITIONAL_LEFS=$(SPARE_ROW_LEF) LIB_FILES="$(SLOW_STD_LIBS) $(SPARE_ROW_LIB)" \
  FAST_LIB_FILES="$(TOP_FAST_LIBS) $(SPARE_ROW_VIEWS)/cgra_row_FF.lib"
$(SPARE_TOP)/%: private SPARE_FILES = $(filter-out $(TILE_LEF) $(TILE_LIB) $(TILE_VIEWS)/cgra_row_FF.lib,$(TOP_ROUTE_FILES)) \
  $(SPARE_ROW_LEF) $(SPARE_ROW_LIB) $(SPARE_ROW_VIEWS)/cgra_row_FF.lib
$(SPARE_TOP)/%: private SPARE_GDS_LEFS = $(abspath $(SPARE_ROW_LEF))
$(SPARE_TOP)/%: private SPARE_GDS_FILES = $(filter-out $(ROW)/final.gds,$(TOP_GDS_FILES)) $(SPARE_ROW)/final.gds

# Base files of each level, and this checkout's flow SDC, which the stages time with on any base
$(SPARE_ROW)/1_cut.stamp: $(SPARE_ROW_BASE)/6_final.odb $(SPARE_ROW_BASE)/final.spef $(SPARE_ROW_BASE)/synth/netlist.v \
  $(ROW_FLOW_SDC)
$(SPARE_TOP)/1_cut.stamp: $(SPARE_TOP_BASE)/6_final.odb $(SPARE_TOP_BASE)/final.spef $(SPARE_TOP_BASE)/synth/netlist.v \
  $(TOP_FLOW_SDC) $(SPARE_ROW_LEF) $(SPARE_ROW_VIEWS)/cgra_row_FF.lib
$(SPARE_TOP)/synth.stamp: $(SPARE_ROW_LIB)
$(SPARE_TOP)/gds.stamp: $(SPARE_ROW)/final.gds $(SPARE_ROW_LEF)
SPARE_BASE_FILES = $(SPARE_BASE)/6_final.odb $(SPARE_BASE)/final.spef $(SPARE_BASE)/synth/netlist.v

spare-eco: spare-eco-row spare-eco-top
spare-eco-row: $(SPARE_ROW)/final.gds $(SPARE_ROW_VIEWS)/cgra_row_FF.lib
spare-eco-top: $(SPARE_TOP)/final.gds

# Synthesize the changed RTL as the base level was synthesized, with its operators built alike
# Built afresh, the tile's offset adders came out otherwise, and the changed cones
# then reached far into them.
$(SPARE_ROW)/synth.stamp: $(SPARE_ROW_BASE)/synth/netlist.v
$(SPARE_TOP)/synth.stamp: $(SPARE_TOP_BASE)/synth/netlist.v
$(addsuffix /synth.stamp,$(SPARE_LEVELS)): %/synth.stamp: FORCE $(SPARE_RTL)
	$(call stamp,$(SPARE_RTL) $(SPARE_SDC) $(SDC_HELPERS) $(SYNTH_SCRIPTS) $(SPARE_LIBS) $(MACRO_LIBS) \
	  $(SPARE_BASE)/synth/choices.txt,$(SYNTH_VERSION) $(SYNTH_DONT_USE))
$(addsuffix /synth/netlist.v,$(SPARE_LEVELS)): %/synth/netlist.v: %/synth.stamp
	$(call synthesize,$(SPARE_LEVEL),$*/synth,$(SPARE_RTL),$(SPARE_SDC),SYNTH_LIKE=$(SPARE_BASE)/synth/choices.txt)

# Find the changed cones and write them over base nets
$(addsuffix /1_cut.stamp,$(SPARE_LEVELS)): %/1_cut.stamp: FORCE %/synth/netlist.v
	$(call stamp,$*/synth/netlist.v $(SPARE_BASE_FILES) $(SPARE_FLOW)/cut.tcl $(SPARE_STAGE_FILES) $(SPARE_FILES),$(PNR_VERSION))
$(addsuffix /patch/fix.v,$(SPARE_LEVELS)): %/patch/fix.v: %/1_cut.stamp
	$(call layout_stage,$(SPARE_ENV) ECO_NAME=$(SPARE_NAME) ECO_BASE_DB=$(SPARE_BASE)/6_final.odb ECO_BASE_SPEF=$(SPARE_BASE)/final.spef \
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
	$(call layout_stage,$(SPARE_ENV) ECO_NAME=$(SPARE_NAME) ECO_BASE_DB=$(SPARE_BASE)/6_final.odb,$(SPARE_FLOW)/spares.tcl,$*/logs/2_spares.log)
	@grep "^spares:" $*/logs/2_spares.log

# Route the nets whose pins changed, holding every other wire
$(addsuffix /3_route.stamp,$(SPARE_LEVELS)): %/3_route.stamp: FORCE %/2_spares.odb
	$(call stamp,$*/2_spares.odb $(SPARE_FLOW)/route.tcl $(SPARE_STAGE_FILES) $(SPARE_FILES),$(PNR_VERSION))
$(addsuffix /3_route.odb,$(SPARE_LEVELS)): %/3_route.odb: %/3_route.stamp
	$(call layout_stage,$(SPARE_ENV) ECO_NAME=$(SPARE_NAME),$(SPARE_FLOW)/route.tcl,$*/logs/3_route.log)
	@grep "^route:" $*/logs/3_route.log

# Final database, DEF, netlist, parasitics and the figures of the fix
$(addsuffix /6_final.stamp,$(SPARE_LEVELS)): %/6_final.stamp: FORCE %/3_route.odb
	$(call stamp,$*/3_route.odb $(SPARE_FLOW)/final.tcl $(SPARE_STAGE_FILES) $(SPARE_FILES),$(PNR_VERSION))
$(addsuffix /6_final.odb,$(SPARE_LEVELS)): %/6_final.odb: %/6_final.stamp
	$(call layout_stage,$(SPARE_ENV) ECO_NAME=$(SPARE_NAME),$(SPARE_FLOW)/final.tcl,$*/logs/6_final.log)
	@cat $*/reports/6_final.figures.rpt
$(addsuffix /final.def,$(SPARE_LEVELS)): %/final.def: %/6_final.odb
	@test -f $@
$(addsuffix /final.v,$(SPARE_LEVELS)): %/final.v: %/6_final.odb
	@test -f $@
$(addsuffix /final.spef,$(SPARE_LEVELS)): %/final.spef: %/6_final.odb
	@test -f $@
$(addsuffix /reports/2_spares.rpt,$(SPARE_LEVELS)): %/reports/2_spares.rpt: %/2_spares.odb
	@test -f $@
$(addsuffix /reports/6_final.spares.slack.rpt,$(SPARE_LEVELS)): %/reports/6_final.spares.slack.rpt: %/6_final.odb
	@test -f $@

# GDS merged as the base level's
$(addsuffix /gds.stamp,$(SPARE_LEVELS)): %/gds.stamp: FORCE %/final.def
	$(call stamp,$*/final.def $(FLOW_COMMON)/gds_merge.py $(SPARE_GDS_FILES) $(SPARE_GDS_LEFS),$(GDS_VERSION))
$(addsuffix /final.gds,$(SPARE_LEVELS)): %/final.gds: %/gds.stamp
	@echo "gds merge: $(SPARE_LEVEL), ECO $(SPARE_NAME)"
	@GDS_DEF=$*/final.def GDS_OUT=$@ GDS_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(SPARE_GDS_LEFS)" \
	  GDS_CELLS="$(filter %.gds,$(SPARE_GDS_FILES))" GDS_BLACK_BOXES="$(MACROS)" \
	  klayout -zz -r $(FLOW_COMMON)/gds_merge.py > $*/logs/gds.log 2>&1 || { tail -5 $*/logs/gds.log; exit 1; }
	@tail -1 $*/logs/gds.log

# Views of the fixed tile
$(SPARE_ROW_VIEWS)/views.stamp: FORCE $(SPARE_ROW)/6_final.odb
	$(call stamp,$(SPARE_ROW)/6_final.odb $(TILE_VIEW_SDC) $(SDC_HELPERS) flow/cgra_top/tile_views.tcl $(SET_RC_TCL) \
	  $(SLOW_STD_LIBS) $(TYPICAL_STD_LIBS) $(FAST_STD_LIBS) $(TILE_MEMORY_LIBS),$(PNR_VERSION))
$(SPARE_ROW_LIB): $(SPARE_ROW_VIEWS)/views.stamp
	$(call layout_stage,$(SPARE_ROW_VIEW_ENV) TILE_CORNER=SS LIB_FILES="$(SLOW_STD_LIBS) $(TILE_MEMORY_LIBS)",flow/cgra_top/tile_views.tcl,$(SPARE_ROW_VIEWS)/logs/views_SS.log)
$(SPARE_ROW_VIEWS)/cgra_row_TT.lib: $(SPARE_ROW_LIB)
	$(call layout_stage,$(SPARE_ROW_VIEW_ENV) TILE_CORNER=TT LIB_FILES="$(TYPICAL_STD_LIBS) $(TILE_MEMORY_LIBS)",flow/cgra_top/tile_views.tcl,$(SPARE_ROW_VIEWS)/logs/views_TT.log)
$(SPARE_ROW_VIEWS)/cgra_row_FF.lib: $(SPARE_ROW_VIEWS)/cgra_row_TT.lib
	$(call layout_stage,$(SPARE_ROW_VIEW_ENV) TILE_CORNER=FF LIB_FILES="$(FAST_STD_LIBS) $(TILE_MEMORY_LIBS)",flow/cgra_top/tile_views.tcl,$(SPARE_ROW_VIEWS)/logs/views_FF.log)
$(SPARE_ROW_LEF): $(SPARE_ROW_LIB)
	@test -f $@

# Flat timing of the fixed top with the fixed tile, each mode at SS and FF
# The hand-off's flat views check holds its run to the func run at SS of this folder.
SPARE_FLAT := $(SPARE_TOP)/flat
SPARE_FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,$(SPARE_FLAT)/$(mode)_$(corner).summary.rpt))
spare-eco-flat: $(SPARE_FLAT_RUNS)
	@cat $^
$(SPARE_FLAT)/%.summary.rpt: flow/cgra_top/flat_timing.tcl $(call flat_inputs,$(SPARE_TOP),$(SPARE_ROW)) \
  constraints/cgra_top/func.sdc constraints/cgra_top/shift.sdc $(SDC_HELPERS)
	$(call flat_timing,$*,$(SPARE_FLAT),$(SPARE_TOP),$(SPARE_ROW))

# Nets rerouted and shapes changed by layer against the base
METAL_DIFF_LEFS := $(TECH_LEF) $(SC_LEF)
$(SPARE_ROW)/reports/metal_diff.rpt: $(SPARE_ROW)/final.def $(SPARE_ROW_BASE)/final.def scripts/metal_diff.py
	@python3 scripts/metal_diff.py $(SPARE_ROW_BASE)/final.def $< $@ $(METAL_DIFF_LEFS) $(ADDITIONAL_LEFS)
$(SPARE_TOP)/reports/metal_diff.rpt: $(SPARE_TOP)/final.def $(SPARE_TOP_BASE)/final.def $(SPARE_ROW_LEF) scripts/metal_diff.py
	@python3 scripts/metal_diff.py $(SPARE_TOP_BASE)/final.def $< $@ $(METAL_DIFF_LEFS) $(SPARE_ROW_LEF)

# DRC windows that the rerouted shapes cross, against the sign-off run's draw and any further draws
# The fix's sign-off configurations are signoff/cgra_row_NAME.toml and signoff/cgra_top_NAME.toml,
# and each further draw is a folder build/drc-seeds/LEVEL-SEED of signoff run --only drc --seed SEED.
spare-eco-diff: $(SPARE_ROW)/reports/metal_diff.rpt $(SPARE_TOP)/reports/metal_diff.rpt
	@grep -h "^nets rerouted\|^layer .* changed" $^
spare-eco-windows: spare-eco-diff
	@for level in cgra_row_$(SPARE_NAME) cgra_top_$(SPARE_NAME); do \
	  draws=""; \
	  for folder in build/signoff/$$level/drc build/drc-seeds/$$level-*/drc; do \
	    [ -d $$folder ] && draws="$$draws --draw $$(basename $$(dirname $$folder))=$$folder"; \
	  done; \
	  python3 scripts/drc_windows.py --def build/$$level/final.def --diff build/$$level/reports/metal_diff.rpt \
	    $$draws --out build/$$level/reports/drc_windows.rpt || exit 1; \
	done

# Spares that the fix used and left, from the final layouts of the base and the fix and the fix's reports
# The drivers of a spare's inputs can be SRAM or tile pins, so their abstracts are read too.
SPARE_FIX_TABLE := build/pictures/spares_$(SPARE_NAME).rst
SPARE_FIX_REPORTS := $(foreach level,$(SPARE_LEVELS),$(level)/reports/2_spares.rpt $(level)/reports/6_final.spares.slack.rpt)
spare-eco-table: $(SPARE_FIX_TABLE)
$(SPARE_FIX_TABLE): $(SPARE_ROW_BASE)/final.def $(SPARE_TOP_BASE)/final.def $(SPARE_ROW)/final.def $(SPARE_TOP)/final.def \
  $(SPARE_FIX_REPORTS) $(SPARE_ROW_LEF) $(ROW_SETTINGS) $(TOP_SETTINGS) scripts/spare_table.py
	@mkdir -p $(@D)
	@python3 scripts/spare_table.py \
	  --fix $(SPARE_ROW_BASE)/final.def $(SPARE_ROW)/final.def $(ROW_SETTINGS) $(SPARE_ROW)/reports/2_spares.rpt $(SPARE_ROW)/reports/6_final.spares.slack.rpt \
	  --fix $(SPARE_TOP_BASE)/final.def $(SPARE_TOP)/final.def $(TOP_SETTINGS) $(SPARE_TOP)/reports/2_spares.rpt $(SPARE_TOP)/reports/6_final.spares.slack.rpt \
	  --lef $(SC_LEF) $(ADDITIONAL_LEFS) $(SPARE_ROW_LEF) --out $@ > $(@D)/spares_$(SPARE_NAME).log 2>&1 \
	  || { cat $(@D)/spares_$(SPARE_NAME).log; rm -f $@; exit 1; }
	@grep -e "spares used in" -e "wrote" $(@D)/spares_$(SPARE_NAME).log
endif
