# Functional ECO on a routed top

# Name the ECO and give the folder of its changed RTL, which holds every file of rtl/,
#   make eco-top ECO_NAME=NAME ECO_RTL_DIR=FOLDER
# The stages patch the change into the base layout, this checkout's routed top unless
# ECO_BASE names the folder of another, and write build/cgra_top_ECO_NAME.
ECO_FLOW := flow/eco
ECO_BASE ?= $(TOP)

.PHONY: eco-top
ifeq ($(ECO_NAME),)
eco-top:
	@echo "eco: name the ECO and its RTL, make eco-top ECO_NAME=NAME ECO_RTL_DIR=FOLDER"; exit 1
else
ECO := build/cgra_top_$(ECO_NAME)
ECO_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL))

# Base files, stamped by content
# Their own stages are content-stamped too, so naming them as prerequisites
# builds the base in a clean checkout and leaves a built one as it is.
ECO_BASE_DB := $(ECO_BASE)/6_final.odb
ECO_BASE_SPEF := $(ECO_BASE)/final.spef
ECO_BASE_NETLIST := $(ECO_BASE)/synth/netlist.v
ECO_TILE_GDS := $(ROW)/final.gds
ECO_TILE_FILES := $(TILE_LEF) $(TILE_LIB) $(TILE_VIEWS)/cgra_row_FF.lib

# Run the stages on the top's own thread count
$(ECO)/%: private PNR_THREADS := $(TOP_THREADS)
$(ECO)/%: private SYNTH_THREADS := $(TOP_THREADS)

.PHONY: eco-synth-top
eco-top: eco-synth-top
eco-synth-top: $(ECO)/synth/netlist.v

# Synthesize the changed RTL as the top is synthesized, the tile a black box timed by its slow view
$(ECO)/1_synth.stamp: FORCE $(ECO_RTL) $(TILE_LIB)
	$(call stamp,$(ECO_RTL) $(TOP_SDC) $(SDC_HELPERS) tools/synth.tcl $(SLOW_STD_LIBS) $(TILE_LIB),$(SYNTH_VERSION) $(SYNTH_DONT_USE))
$(ECO)/synth/netlist.v: private MACRO_LIBS := $(TILE_LIB)
$(ECO)/synth/netlist.v: $(ECO)/1_synth.stamp
	$(call synthesize,cgra_top,$(ECO)/synth,$(ECO_RTL),$(TOP_SDC))
	@grep -m1 "cells$$" $(ECO)/synth/cells.rpt

# Layout stages on the top's environment, with the ECO's own folders, netlist and flow SDC
# The flow SDC is made here, not taken from the base folder, so that the base stays as it is.
ECO_FLOW_SDC := $(ECO)/flow_func.sdc
ECO_ENV := $(TOP_ROUTE_ENV) RESULTS_DIR=$(ECO) REPORTS_DIR=$(ECO)/reports NETLIST=$(ECO)/synth/netlist.v \
  SDC_FILE="$(ECO_FLOW_SDC)" ECO_NAME=$(ECO_NAME) ECO_BASE_DB=$(ECO_BASE_DB) ECO_BASE_SPEF=$(ECO_BASE_SPEF) \
  ECO_BASE_NETLIST=$(ECO_BASE_NETLIST)
ECO_FILES := $(filter-out $(TOP_FLOW_SDC),$(TOP_ROUTE_FILES)) $(ECO_FLOW_SDC)

$(ECO_FLOW_SDC): $(TOP_SDC)
	@mkdir -p $(@D)
	@grep -v '^set_case_analysis 0 \[get_ports scan_en\]' $< > $@
	@! cmp -s $< $@ || { echo "$@: $< has no case analysis on scan_en to free"; rm -f $@; exit 1; }

.PHONY: eco-patch-top
eco-top: eco-patch-top
eco-patch-top: $(ECO)/1_patch.odb

# Copy the changed cones into the released layout and sweep the gates left dead
$(ECO)/1_patch.stamp: FORCE $(ECO)/synth/netlist.v $(ECO_FLOW_SDC) $(ECO_BASE_DB) $(ECO_BASE_SPEF) $(ECO_BASE_NETLIST)
	$(call stamp,$(ECO)/synth/netlist.v $(ECO_BASE_DB) $(ECO_BASE_SPEF) $(ECO_BASE_NETLIST) \
	  $(ECO_FLOW)/patch.tcl $(ECO_FLOW)/cones.tcl $(ECO_FILES),$(PNR_VERSION))
$(ECO)/1_patch.odb: $(ECO)/1_patch.stamp
	$(call layout_stage,$(ECO_ENV),$(ECO_FLOW)/patch.tcl,$(ECO)/logs/1_patch.log)
	@grep "^patch:" $(ECO)/logs/1_patch.log | grep -v "^patch: added\|^patch: removed"

.PHONY: eco-place-top
eco-top: eco-place-top
eco-place-top: $(ECO)/2_place.odb

# Place the new cells beside their pins and legalize them alone
$(ECO)/2_place.stamp: FORCE $(ECO)/1_patch.odb
	$(call stamp,$(ECO)/1_patch.odb $(ECO_FLOW)/place.tcl $(ECO_FLOW)/changes.tcl $(TOP_LAYOUT_FILES),$(PNR_VERSION))
$(ECO)/2_place.odb: $(ECO)/2_place.stamp
	$(call layout_stage,$(ECO_ENV),$(ECO_FLOW)/place.tcl,$(ECO)/logs/2_place.log)
	@grep "^place:" $(ECO)/logs/2_place.log

.PHONY: eco-repair-top
eco-top: eco-repair-top
eco-repair-top: $(ECO)/3_repair.odb

# Repair what the patch needs at both corners, with the top's hold budgets at the tile pins
$(ECO)/3_repair.stamp: FORCE $(ECO)/2_place.odb $(ECO_FLOW_SDC)
	$(call stamp,$(ECO)/2_place.odb $(ECO_FLOW)/repair.tcl $(ECO_FLOW)/changes.tcl $(ECO_FILES),$(PNR_VERSION))
$(ECO)/3_repair.odb: $(ECO)/3_repair.stamp
	$(call layout_stage,$(ECO_ENV),$(ECO_FLOW)/repair.tcl,$(ECO)/logs/3_repair.log)
	@grep "^repair:" $(ECO)/logs/3_repair.log

.PHONY: eco-route-top
eco-top: eco-route-top
eco-route-top: $(ECO)/4_route.odb

# Route the nets whose pins changed or moved, globally and then in detail
$(ECO)/4_route.stamp: FORCE $(ECO)/3_repair.odb $(ECO_FLOW_SDC)
	$(call stamp,$(ECO)/3_repair.odb $(ECO_FLOW)/route.tcl $(ECO_FLOW)/changes.tcl $(ECO_FILES),$(PNR_VERSION))
$(ECO)/4_route.odb: $(ECO)/4_route.stamp
	$(call layout_stage,$(ECO_ENV),$(ECO_FLOW)/route.tcl,$(ECO)/logs/4_route.log)
	@grep "^route:" $(ECO)/logs/4_route.log

.PHONY: eco-final-top
eco-top: eco-final-top
eco-final-top: $(ECO)/final.gds

# Fill the rows again
$(ECO)/5_fill.stamp: FORCE $(ECO)/4_route.odb
	$(call stamp,$(ECO)/4_route.odb $(ECO_FLOW)/fill.tcl $(TOP_LAYOUT_FILES),$(PNR_VERSION))
$(ECO)/5_fill.odb: $(ECO)/5_fill.stamp
	$(call layout_stage,$(ECO_ENV),$(ECO_FLOW)/fill.tcl,$(ECO)/logs/5_fill.log)

# Final database, DEF, netlist, parasitics and the figures of the change
$(ECO)/6_final.stamp: FORCE $(ECO)/5_fill.odb $(ECO_FLOW_SDC)
	$(call stamp,$(ECO)/5_fill.odb $(ECO_FLOW)/final.tcl $(ECO_FLOW)/changes.tcl $(ECO_FILES),$(PNR_VERSION))
$(ECO)/6_final.odb: $(ECO)/6_final.stamp
	$(call layout_stage,$(ECO_ENV),$(ECO_FLOW)/final.tcl,$(ECO)/logs/6_final.log)
	@cat $(ECO)/reports/6_final.summary.rpt
$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef: $(ECO)/6_final.odb
	@test -f $@

# GDS merged as the top's, with the tile's GDS, and the figures with each stage's last run time
$(ECO)/gds.stamp: FORCE $(ECO)/final.def $(ECO_TILE_GDS) $(TILE_LEF)
	$(call stamp,$(ECO)/final.def $(FLOW_COMMON)/gds_merge.py $(TOP_GDS_FILES) $(TILE_LEF),$(GDS_VERSION))
$(ECO)/final.gds: $(ECO)/gds.stamp
	@echo "gds merge: cgra_top, ECO $(ECO_NAME)"
	@GDS_DEF=$(ECO)/final.def GDS_OUT=$@ GDS_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(abspath $(TILE_LEF))" \
	  GDS_CELLS="$(filter %.gds,$(TOP_GDS_FILES))" GDS_BLACK_BOXES="$(MACROS)" \
	  klayout -zz -r $(FLOW_COMMON)/gds_merge.py > $(ECO)/logs/gds.log 2>&1 || { tail -5 $(ECO)/logs/gds.log; exit 1; }
	@tail -1 $(ECO)/logs/gds.log
	@{ cat $(ECO)/reports/6_final.figures.rpt; \
	  awk '{stage = ($$1 == "synthesis:") ? "synthesis" : $$2; time[stage] = $$(NF - 1)} END {for (stage in time) print "run time of", stage, time[stage], "s"}' \
	    $(ECO)/times.log | sort; } > $(ECO)/figures.rpt
	@cat $(ECO)/figures.rpt

# Flat timing of the ECO's top with the tile, each mode at SS and FF
ECO_FLAT := $(ECO)/flat
ECO_FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,$(ECO_FLAT)/$(mode)_$(corner).summary.rpt))
.PHONY: flat-eco
flat-eco: $(ECO_FLAT_RUNS)
	@cat $^
$(ECO_FLAT)/%.summary.rpt: flow/cgra_top/flat_timing.tcl $(call flat_inputs,$(ECO)) constraints/cgra_top/func.sdc \
  constraints/cgra_top/shift.sdc $(SDC_HELPERS)
	$(call flat_timing,$*,$(ECO_FLAT),$(ECO))
endif
