# Project checks on the built layouts

# Each check-NAME target reads what the flow has built and rebuilds nothing, so
# that make signoff, make handoff and the sign-off's planted faults run the same
# check on the same files. A missing input fails the check.
CHECKS ?= build/checks

# Layouts, chains, views and RTL that the own checks read, the routed levels' unless a caller names others
CHECK_ROW ?= $(ROW)
CHECK_TOP ?= $(TOP)
CHECK_ROW_CHAINS ?= $(CHECK_ROW)/reports/3_2_stitch.chains.rpt
CHECK_CHAINS ?= $(CHECK_TOP)/reports/3_2_stitch.chains.rpt
CHECK_TILE_VIEWS ?= $(TILE_VIEWS)
CHECK_ROW_NETLIST ?= $(ROW_SYNTH_NETLIST)
CHECK_RTL ?= rtl

# Fail at once when an input file is missing or empty
define require
	@for file in $(1); do test -s $$file || { echo "$(2): $$file is missing or empty"; exit 1; }; done
endef

.PHONY: check-floorplan check-scan-row check-scan-top check-reset check-arming check-flat check-targets \
  check-abstract check-arcs check-assembly check-netlist check-flat-views check-pin-order own-checks handoff-checks

# Every check that make signoff runs after the two sign-off runs, and the hand-off checks
OWN_CHECKS := check-scan-row check-scan-top check-reset check-flat check-floorplan check-targets
HANDOFF_CHECK_TARGETS := check-abstract check-arcs check-assembly check-netlist check-flat-views check-pin-order
own-checks: $(OWN_CHECKS)
handoff-checks: $(HANDOFF_CHECK_TARGETS)

# Floorplan and scan targets of the final tile
check-floorplan:
	$(call require,$(CHECK_ROW)/final.def $(ROW_SYNTH_NETLIST),floorplan check)
	@openroad -threads 1 -python -no_splash -exit scripts/check_floorplan.py \
	  --def $(CHECK_ROW)/final.def --netlist $(ROW_SYNTH_NETLIST)

# Cell models for the scan simulations, from the slow Liberty
$(CHECKS)/cells.v: $(STD_LIBS)
	@mkdir -p $(@D)
	@timeout 300 yosys -q -p "$(foreach lib,$(STD_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Scan shift through every chain of each final netlist
SCAN_MODELS := $(CHECKS)/cells.v sim/ICGx1_ASAP7_75t_R.sv $(foreach macro,$(MACROS),sim/$(macro).sv)
check-scan-row: $(CHECKS)/cells.v
	$(call require,$(CHECK_ROW)/final.v $(CHECK_ROW_CHAINS),scan shift)
	$(call scan_shift,$(CHECKS)/scan_row,cgra_row_scan_tb,$(SCAN_MODELS) tb/scan/cgra_row_scan_tb.sv $(CHECK_ROW)/final.v,\
	  $(CHECK_ROW_CHAINS))

# The tile chains pass straight from the top's ports, so chain 4r+k is tile r's chain k.
check-scan-top: $(CHECKS)/cells.v
	$(call require,$(CHECK_ROW)/final.v $(CHECK_TOP)/final.v $(CHECK_ROW_CHAINS) $(CHECK_CHAINS),scan shift)
	@mkdir -p $(CHECKS)/scan_top
	@for row in 0 1 2 3 4 5 6 7; do \
	  awk -v row=$$row '/^chain/ {print "chain", 4 * row + $$2, "length", $$4, "inverting", $$6}' $(CHECK_ROW_CHAINS); \
	done > $(CHECKS)/scan_top/chains.rpt
	@grep "^chain" $(CHECK_CHAINS) >> $(CHECKS)/scan_top/chains.rpt
	$(call scan_shift,$(CHECKS)/scan_top,cgra_top_scan_tb,$(SCAN_MODELS) tb/scan/cgra_top_scan_tb.sv $(CHECK_ROW)/final.v $(CHECK_TOP)/final.v,\
	  $(CHECKS)/scan_top/chains.rpt)

# Four-state reset check of the top RTL and the tile netlist
check-reset:
	@RESET_CHECK_OUT=$(CHECKS)/reset RESET_CHECK_RTL=$(CHECK_RTL) tests/reset_check/run.sh $(CHECK_ROW_NETLIST)

# Arming of the tile's assertions after an observed reset
check-arming:
	@ASSERTION_ARMING_OUT=$(CHECKS)/arming ASSERTION_ARMING_RTL=$(CHECK_RTL) tests/assertion_arming/run.sh

# Flat timing of both final netlists with their parasitics, each mode at SS and FF, no negative slack
CHECK_FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,$(CHECKS)/flat/$(mode)_$(corner).summary.rpt))
check-flat: $(CHECK_FLAT_RUNS)
	@cat $^
	@if grep -h "WNS" $^ | grep -q "WNS -"; then echo "flat timing: FAIL, negative slack in $(CHECKS)/flat"; exit 1; fi
	@echo "flat timing: passed, no negative slack in $(words $^) runs"
$(CHECKS)/flat/%.summary.rpt: FORCE
	$(call require,$(call flat_inputs,$(CHECK_TOP),$(CHECK_ROW)),flat timing)
	$(call flat_timing,$*,$(CHECKS)/flat,$(CHECK_TOP),$(CHECK_ROW))

# Targets that the sign-off command does not measure, on both final layouts
TARGETS_ROW_DEF ?= $(CHECK_ROW)/final.def
TARGETS_TOP_DEF ?= $(CHECK_TOP)/final.def
TARGETS_TOP_SPEF ?= $(CHECK_TOP)/final.spef
TARGETS_LOG ?= $(CHECKS)/targets.log
TARGETS_ROW_TAKEN ?=
TARGETS_TOP_TAKEN ?=
check-targets:
	$(call require,$(TARGETS_ROW_DEF) $(TARGETS_TOP_DEF) $(TARGETS_TOP_SPEF) $(CHECK_TILE_VIEWS)/cgra_row.lef $(CHECK_TILE_VIEWS)/cgra_row_SS.lib \
	  $(ROW)/logs/2_1_floorplan.log,targets check)
	@mkdir -p $(dir $(TARGETS_LOG))
	@TARGETS_ROW_DEF=$(TARGETS_ROW_DEF) TARGETS_TOP_DEF=$(TARGETS_TOP_DEF) TARGETS_TOP_SPEF=$(TARGETS_TOP_SPEF) \
	  TARGETS_TILE_LEF=$(CHECK_TILE_VIEWS)/cgra_row.lef TARGETS_TILE_LIB=$(CHECK_TILE_VIEWS)/cgra_row_SS.lib TARGETS_SLOW_LIBS="$(STD_LIBS)" \
	  TARGETS_ROW_FLOORPLAN_LOG=$(ROW)/logs/2_1_floorplan.log TARGETS_ROW_SETTINGS=$(ROW_SETTINGS) TARGETS_TOP_SDC=$(TOP_SDC) TARGETS_TOP_SETTINGS=$(TOP_SETTINGS) TARGETS_ROW_CHAINS=$(CHECK_ROW_CHAINS) TARGETS_TOP_CHAINS=$(CHECK_CHAINS) \
	  TARGETS_ROW_TAKEN=$(TARGETS_ROW_TAKEN) TARGETS_TOP_TAKEN=$(TARGETS_TOP_TAKEN) timeout 1800 openroad -threads 1 -no_splash -exit scripts/check_targets.tcl 2>&1 | tee $(TARGETS_LOG) \
	  | grep -E "^(PASS|FAIL|note|targets check)"

# Hand-off checks, on the layouts of HANDOFF_ROW and HANDOFF_TOP

# Tile abstract against the tile's final DEF and GDS and the top's placement
check-abstract:
	$(call require,$(HANDOFF_TILE_VIEWS)/cgra_row.lef $(HANDOFF_ROW)/final.def $(HANDOFF_ROW)/final.gds $(HANDOFF_TOP)/final.def,abstract check)
	$(call abstract_check,$(HANDOFF_TILE_VIEWS)/cgra_row.lef,$(CHECKS)/abstract.log)

# Tile timing views against the layout's own arcs, one session a source and corner
CHECK_ARCS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach source,layout view,$(CHECKS)/arcs/$(source)_$(corner).arcs))
check-arcs: $(CHECK_ARCS)
	@for corner in $(HANDOFF_CORNERS); do \
	  python3 scripts/check_tile_arcs.py --corner $$corner --bound $(HANDOFF_ARC_BOUND) \
	    --view $(CHECKS)/arcs/view_$$corner.arcs --layout $(CHECKS)/arcs/layout_$$corner.arcs > $(CHECKS)/arcs/check_$$corner.log 2>&1 \
	    || { cat $(CHECKS)/arcs/check_$$corner.log; echo "tile arcs check: FAIL at $$corner"; exit 1; }; \
	  grep "^tile arcs check: $$corner " $(CHECKS)/arcs/check_$$corner.log; \
	done
$(CHECKS)/arcs/layout_%.arcs: FORCE
	$(call require,$(HANDOFF_ROW)/final.def $(HANDOFF_ROW)/final.spef $(HANDOFF_ROW)/final.v,tile arcs check)
	$(call layout_arcs,$*,$@)
$(CHECKS)/arcs/view_%.arcs: FORCE
	$(call require,$(HANDOFF_TILE_VIEWS)/cgra_row_$*.lib $(HANDOFF_ROW)/final.v,tile arcs check)
	$(call view_arcs,$*,$(HANDOFF_TILE_VIEWS)/cgra_row_$*.lib,$@)
$(CHECKS)/arcs/%: private PNR_THREADS := 1

# Assembled GDS against eight exact copies of the tile's layout
check-assembly:
	$(call require,$(HANDOFF_TOP)/final.gds $(HANDOFF_ROW)/final.gds $(HANDOFF_TOP)/final.def,assembly check)
	$(call assembly_check,$(HANDOFF_TOP)/final.gds,$(CHECKS)/assembly.log)

# Flat netlist of the hand-off, linked against the cells alone
check-netlist:
	$(call require,$(HANDOFF)/netlist/cgra_top_flat.v,netlist check)
	$(call netlist_check,$(HANDOFF)/netlist/cgra_top_flat.v,$(CHECKS)/netlist.log)

# Flat timing rerun from the hand-off files alone, held to that of the layout
check-flat-views:
	$(call require,$(HANDOFF)/netlist/cgra_top_flat.v $(HANDOFF)/spef/cgra_top.spef $(HANDOFF)/spef/cgra_row.spef \
	  $(HANDOFF)/spef/instances.txt $(HANDOFF_TOP)/flat/func_SS.summary.rpt,flat views check)
	$(call flat_views_check,$(HANDOFF),$(CHECKS)/flat_views.log)

# Pin order and port table generated again from the final DEF, against the committed documents
check-pin-order:
	$(call require,$(HANDOFF_TOP)/final.def $(HANDOFF)/budgets/budgets.csv,pin order check)
	@mkdir -p $(CHECKS)/pin_order
	@python3 scripts/pin_order.py --def $(HANDOFF_TOP)/final.def --out $(CHECKS)/pin_order/pin_order.rst \
	  --csv $(CHECKS)/pin_order/pin_order.csv --budgets $(HANDOFF)/budgets/budgets.csv --csv-name $(PIN_ORDER_CSV) > $(CHECKS)/pin_order/pin_order.log 2>&1 \
	  || { cat $(CHECKS)/pin_order/pin_order.log; echo "pin order check: FAIL, the generator stopped"; exit 1; }
	@for file in $(PIN_ORDER) $(PIN_ORDER_CSV); do \
	  cmp -s $$file $(CHECKS)/pin_order/$$(basename $$file) || { diff $$file $(CHECKS)/pin_order/$$(basename $$file) | head -10; \
	    echo "pin order check: FAIL, $$file differs from the order in $(HANDOFF_TOP)/final.def"; exit 1; }; \
	done
	@echo "pin order check: $(PIN_ORDER) and $(PIN_ORDER_CSV) match $(HANDOFF_TOP)/final.def"
