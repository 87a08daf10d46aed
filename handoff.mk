# Hand-off views, each checked against the layout it came from, targets check and full sign-off

HANDOFF := build/handoff
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_CORNERS := SS TT FF
HANDOFF_COPIES := 8
HANDOFF_SDC := constraints/budgets.tcl constraints/cgra_top/func.sdc constraints/cgra_top/shift.sdc \
  constraints/cgra_row/func.sdc constraints/cgra_row/shift.sdc constraints/cgra_row/drivers.sdc
HANDOFF_BUDGET_SDC := top/func=constraints/cgra_top/func.sdc top/shift=constraints/cgra_top/shift.sdc \
  tile/func=constraints/cgra_row/func.sdc tile/shift=constraints/cgra_row/shift.sdc
PIN_ORDER := doc/pin_order.rst
PIN_ORDER_CSV := doc/pin_order.csv
HANDOFF_VIEWS := $(HANDOFF)/lef/cgra_row.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/cgra_row_$(corner).lib) \
  $(HANDOFF)/gds/cgra_row.gds $(HANDOFF)/gds/cgra_top.gds \
  $(HANDOFF)/netlist/cgra_top_flat.v \
  $(HANDOFF)/spef/cgra_row.spef $(HANDOFF)/spef/cgra_top.spef $(HANDOFF)/spef/instances.txt \
  $(addprefix $(HANDOFF)/sdc/,$(HANDOFF_SDC)) \
  $(HANDOFF)/budgets/budgets.csv $(HANDOFF)/pin_order.rst $(HANDOFF)/pin_order.csv
HANDOFF_FLAT_CHECK := $(HANDOFF_CHECKS)/flat_func_SS.pass

# Cells of each corner, as the tile's views were written with them
HANDOFF_LIBS_SS := $(SLOW_STD_LIBS) $(TILE_MEMORY_LIBS)
HANDOFF_LIBS_TT := $(TYPICAL_STD_LIBS) $(TILE_MEMORY_LIBS)
HANDOFF_LIBS_FF := $(FAST_STD_LIBS) $(TILE_MEMORY_LIBS)

# Largest difference allowed between an arc of the tile's view and the tile's own timing, in ps
# The views are read at the ports' own slews and loads, where their tables only interpolate, and 2 ps is a
# quarter of the 8 ps hold uncertainty that the top keeps for the clock, not for a view that is off.
HANDOFF_ARC_BOUND := 2.0

# Run the checks' timing sessions on one thread each, so that three corners side by side take three cores
$(HANDOFF)/%: private PNR_THREADS := 1

.PHONY: handoff handoff-lef handoff-lib handoff-gds handoff-netlist handoff-spef handoff-sdc handoff-budgets handoff-flat pin-order
handoff: $(HANDOFF)/MANIFEST
handoff-lef: $(HANDOFF)/lef/cgra_row.lef
handoff-lib: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/cgra_row_$(corner).lib)
handoff-gds: $(HANDOFF)/gds/cgra_row.gds $(HANDOFF)/gds/cgra_top.gds
handoff-netlist: $(HANDOFF)/netlist/cgra_top_flat.v
handoff-spef: $(HANDOFF)/spef/cgra_row.spef $(HANDOFF)/spef/cgra_top.spef $(HANDOFF)/spef/instances.txt
handoff-sdc: $(addprefix $(HANDOFF)/sdc/,$(HANDOFF_SDC))
handoff-budgets: $(HANDOFF)/budgets/budgets.csv
handoff-flat: $(HANDOFF_FLAT_CHECK)
pin-order: $(PIN_ORDER) $(PIN_ORDER_CSV)

# Copy one view, refusing an empty source
define handoff_copy
	@test -s $< || { echo "handoff: $< is empty, so there is no $(@F) to hand off"; exit 1; }
	@mkdir -p $(@D)
	@cp $< $@
	@echo "handoff: $@"
endef

# Stop on a flow result that no rule of the flow builds yet
# Explicit rules of the flow take precedence over these, so they only act while such a rule is missing.
$(ROW)/final.%:
	@echo "handoff: the tile flow has no rule for $@ yet, so its view cannot be handed off"; exit 1
$(TOP)/final.%:
	@echo "handoff: the top flow has no rule for $@ yet, so its view cannot be handed off"; exit 1
$(TILE_VIEWS)/cgra_row%:
	@echo "handoff: make tile-views has no rule for $@ yet, so the tile view cannot be handed off"; exit 1

# Tile abstract, open to both placed orientations and held to the tile's final DEF and GDS and to the top's placement
$(HANDOFF)/lef/cgra_row.lef: $(TILE_LEF) $(ROW)/final.def $(ROW)/final.gds $(TOP)/final.def scripts/check_abstract.py
	@mkdir -p $(@D) $(HANDOFF_CHECKS)
	@cp $< $@.new
	@ABSTRACT_LEF=$@.new ABSTRACT_DEF=$(ROW)/final.def ABSTRACT_GDS=$(ROW)/final.gds ABSTRACT_TOP_DEF=$(TOP)/final.def \
	  ABSTRACT_COPIES=$(HANDOFF_COPIES) timeout 600 klayout -zz -r scripts/check_abstract.py > $(HANDOFF_CHECKS)/abstract.log 2>&1 \
	  || { cat $(HANDOFF_CHECKS)/abstract.log; rm -f $@.new; echo "handoff: $< fails the abstract check"; exit 1; }
	@grep "^abstract check" $(HANDOFF_CHECKS)/abstract.log
	@mv $@.new $@
	@echo "handoff: $@"

# Port slacks of the tile's layout and of its view at one corner, one session each
HANDOFF_ARCS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach source,layout view,$(HANDOFF_CHECKS)/arcs/$(source)_$(corner).arcs))
.SECONDARY: $(HANDOFF_ARCS)
$(HANDOFF_CHECKS)/arcs/layout_%.arcs: $(ROW)/final.def $(ROW)/final.spef $(ROW)/final.v scripts/tile_arcs.tcl $(TILE_VIEW_SDC) $(SDC_HELPERS)
	$(call layout_stage,ARCS_CORNER=$* ARCS_SOURCE=layout ARCS_OUT=$@ LIB_FILES="$(HANDOFF_LIBS_$*)" \
	  ARCS_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" ARCS_DEF=$(ROW)/final.def ARCS_SPEF=$(ROW)/final.spef \
	  ARCS_NETLIST=$(ROW)/final.v ARCS_SDC="$(TILE_VIEW_SDC)",scripts/tile_arcs.tcl,$(HANDOFF_CHECKS)/arcs/logs/layout_$*.log)
$(HANDOFF_CHECKS)/arcs/view_%.arcs: $(TILE_VIEWS)/cgra_row_%.lib $(ROW)/final.v scripts/tile_arcs.tcl $(TILE_VIEW_SDC) $(SDC_HELPERS)
	$(call layout_stage,ARCS_CORNER=$* ARCS_SOURCE=view ARCS_OUT=$@ LIB_FILES="$(HANDOFF_LIBS_$*)" \
	  ARCS_VIEW_LIB=$< ARCS_NETLIST=$(ROW)/final.v ARCS_SDC="$(TILE_VIEW_SDC)",scripts/tile_arcs.tcl,$(HANDOFF_CHECKS)/arcs/logs/view_$*.log)

# Tile timing views, one Liberty file a corner, each held to the layout's own arcs at that corner
$(HANDOFF)/lib/cgra_row_%.lib: $(TILE_VIEWS)/cgra_row_%.lib $(HANDOFF_CHECKS)/arcs/view_%.arcs $(HANDOFF_CHECKS)/arcs/layout_%.arcs scripts/check_tile_arcs.py
	@python3 scripts/check_tile_arcs.py --corner $* --bound $(HANDOFF_ARC_BOUND) \
	  --view $(HANDOFF_CHECKS)/arcs/view_$*.arcs --layout $(HANDOFF_CHECKS)/arcs/layout_$*.arcs > $(HANDOFF_CHECKS)/arcs/check_$*.log 2>&1 \
	  || { cat $(HANDOFF_CHECKS)/arcs/check_$*.log; echo "handoff: $< fails the arcs check"; exit 1; }
	@grep "^tile arcs check: $* " $(HANDOFF_CHECKS)/arcs/check_$*.log
	$(handoff_copy)

# Tile GDS, whose pins the abstract check has held to the final DEF
$(HANDOFF)/gds/cgra_row.gds: $(ROW)/final.gds $(HANDOFF)/lef/cgra_row.lef
	$(handoff_copy)

# Assembled GDS, held to eight exact copies of the tile's own layout, each placed as the top's DEF gives
$(HANDOFF)/gds/cgra_top.gds: $(TOP)/final.gds $(ROW)/final.gds $(TOP)/final.def scripts/check_assembly.py
	@mkdir -p $(@D)
	@ASSEMBLY_TOP_GDS=$< ASSEMBLY_TILE_GDS=$(ROW)/final.gds ASSEMBLY_TOP_DEF=$(TOP)/final.def ASSEMBLY_COPIES=$(HANDOFF_COPIES) \
	  timeout 600 klayout -zz -r scripts/check_assembly.py \
	  > $(HANDOFF)/assembly.log 2>&1 || { cat $(HANDOFF)/assembly.log; echo "handoff: $< fails the assembly check"; exit 1; }
	@grep "^assembly check" $(HANDOFF)/assembly.log
	@cp $< $@
	@echo "handoff: $@"

# Flat netlist: the tile's module once, then the top that instantiates it, linked against the cells alone
$(HANDOFF)/netlist/cgra_top_flat.v: $(TOP)/final.v $(ROW)/final.v scripts/check_netlist.tcl
	@mkdir -p $(@D)
	@test "$$(grep -c '^module cgra_row ' $(ROW)/final.v)" = 1 || { echo "handoff: $(ROW)/final.v must define cgra_row once"; exit 1; }
	@! grep -q '^module cgra_row ' $(TOP)/final.v || { echo "handoff: $(TOP)/final.v defines cgra_row itself"; exit 1; }
	@grep -q '^ *cgra_row ' $(TOP)/final.v || { echo "handoff: $(TOP)/final.v has no cgra_row instance"; exit 1; }
	@{ cat $(ROW)/final.v; echo; cat $(TOP)/final.v; } > $@
	$(call layout_stage,NETLIST_FILE=$@ NETLIST_TOP=cgra_top NETLIST_TILE=cgra_row NETLIST_COPIES=$(HANDOFF_COPIES) \
	  LIB_FILES="$(HANDOFF_LIBS_SS)",scripts/check_netlist.tcl,$(HANDOFF_CHECKS)/logs/netlist.log)
	@grep -E "^(PASS|FAIL)" $(HANDOFF_CHECKS)/logs/netlist.log
	@echo "handoff: $@, modules $$(grep '^module' $@ | awk '{printf "%s ", $$2}')"

# Parasitics of both levels as the final stage of each flow extracted them, with the instance path of each
$(HANDOFF)/spef/cgra_row.spef: $(ROW)/final.spef
	$(handoff_copy)
$(HANDOFF)/spef/cgra_top.spef: $(TOP)/final.spef
	$(handoff_copy)
$(HANDOFF)/spef/instances.txt: $(TOP)/final.v
	@mkdir -p $(@D)
	@{ echo "# SPEF and the instance path that it annotates, - for the top"; echo "cgra_top.spef -"; \
	  awk '$$1 == "cgra_row" {name = $$2; gsub(/\\/, "", name); print "cgra_row.spef", name}' $<; } > $@
	@test "$$(grep -c '^cgra_row.spef ' $@)" = $(HANDOFF_COPIES) || { echo "handoff: $< has not $(HANDOFF_COPIES) cgra_row instances"; rm -f $@; exit 1; }
	@echo "handoff: $@"

# Constraints by mode with the budgets they source, in the folders that they source them from
$(HANDOFF)/sdc/%: %
	$(handoff_copy)

# Rerun the flat timing of func at SS from the hand-off files alone, and hold its WNS to that of make flat-top
$(HANDOFF_FLAT_CHECK): $(HANDOFF)/netlist/cgra_top_flat.v $(HANDOFF)/spef/cgra_top.spef $(HANDOFF)/spef/cgra_row.spef \
  $(HANDOFF)/spef/instances.txt $(addprefix $(HANDOFF)/sdc/,$(HANDOFF_SDC)) $(TOP_FLAT)/func_SS.summary.rpt scripts/check_flat_views.tcl
	$(call layout_stage,FLAT_VIEWS=$(HANDOFF) FLAT_MODE=func FLAT_CORNER=SS FLAT_COPIES=$(HANDOFF_COPIES) \
	  FLAT_REFERENCE=$(TOP_FLAT)/func_SS.summary.rpt LIB_FILES="$(SLOW_STD_LIBS) $(MACRO_LIBS)",\
	  scripts/check_flat_views.tcl,$(HANDOFF_CHECKS)/logs/flat_func_SS.log)
	@grep -E "^(PASS|FAIL|flat views check)" $(HANDOFF_CHECKS)/logs/flat_func_SS.log
	@touch $@

# Port budgets of both levels, one set for all eight copies of the tile
$(HANDOFF)/budgets/budgets.csv: scripts/tile_budgets.tcl constraints/budgets.tcl $(foreach item,$(HANDOFF_BUDGET_SDC),$(lastword $(subst =, ,$(item))))
	@mkdir -p $(@D)
	@tclsh scripts/tile_budgets.tcl constraints/budgets.tcl $(HANDOFF_BUDGET_SDC) > $@
	@echo "handoff: $@"

# Pin order and port table for the DFE and L1 fabric owners, generated into the documents from the top's final DEF
$(PIN_ORDER) $(PIN_ORDER_CSV) &: $(TOP)/final.def scripts/pin_order.py $(HANDOFF)/budgets/budgets.csv
	@python3 scripts/pin_order.py --def $< --out $(PIN_ORDER) --csv $(PIN_ORDER_CSV) --budgets $(HANDOFF)/budgets/budgets.csv
	@git diff --quiet -- $(PIN_ORDER) $(PIN_ORDER_CSV) 2>/dev/null || echo "handoff: $(PIN_ORDER) or $(PIN_ORDER_CSV) changed, commit them with the layout that moved the pins"
$(HANDOFF)/pin_order.rst: $(PIN_ORDER)
	$(handoff_copy)
$(HANDOFF)/pin_order.csv: $(PIN_ORDER_CSV)
	$(handoff_copy)

# List every view with its checksum and the commit it was built from, once every check has passed
$(HANDOFF)/MANIFEST: $(HANDOFF_VIEWS) $(HANDOFF_FLAT_CHECK)
	@{ echo "commit $$(git rev-parse HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD 2>/dev/null || echo ', with local changes')"; \
	  cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS)); } > $@
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF), listed in $@"

# Targets that the sign-off command does not measure, on both final layouts
TARGETS_ROW_DEF ?= $(ROW)/final.def
TARGETS_TOP_DEF ?= $(TOP)/final.def
TARGETS_TOP_SPEF ?= $(TOP)/final.spef
TARGETS_LOG ?= $(HANDOFF)/targets.log
.PHONY: check-targets
check-targets: $(TARGETS_ROW_DEF) $(TARGETS_TOP_DEF) $(TARGETS_TOP_SPEF) $(TILE_LEF) $(TILE_LIB) $(ROW)/2_1_floorplan.odb scripts/check_targets.tcl
	@mkdir -p $(dir $(TARGETS_LOG))
	@TARGETS_ROW_DEF=$(TARGETS_ROW_DEF) TARGETS_TOP_DEF=$(TARGETS_TOP_DEF) TARGETS_TOP_SPEF=$(TARGETS_TOP_SPEF) \
	  TARGETS_TILE_LEF=$(TILE_LEF) TARGETS_TILE_LIB=$(TILE_LIB) TARGETS_SLOW_LIBS="$(STD_LIBS)" \
	  TARGETS_ROW_FLOORPLAN_LOG=$(ROW)/logs/2_1_floorplan.log TARGETS_ROW_SETTINGS=$(ROW_SETTINGS) TARGETS_TOP_SDC=$(TOP_SDC) \
	  timeout 1800 openroad -threads 1 -no_splash -exit scripts/check_targets.tcl 2>&1 | tee $(TARGETS_LOG) \
	  | grep -E "^(PASS|FAIL|note|targets check)"

# Full sign-off: every level to GDS, the sign-off command on each level in turn, then the project's own checks
# It fails unless every step passes, and a sign-off run passes only with SIGNOFF PASS, since OPEN is not signed off.
# make -n returns at once, because the recipe calls make and would otherwise run for real.
# Each whole run renews its figures in runs/signoff.csv, which the record check holds later runs to,
# so commit that file with the run's record.
SIGNOFF_JOBS ?= 8
SIGNOFF_COMMAND ?= signoff
SIGNOFF_FLAGS ?= --record
RESET_CHECK ?= tests/reset_check/run.sh
SIGNOFF_LOG := $(HANDOFF)/signoff
SIGNOFF_BUILD := gds-row tile-views gds-top
.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOG)
	@rm -f $(SIGNOFF_LOG)/*.log $(SIGNOFF_LOG)/summary.txt
	@whole=$$(pgrep -af 'signoff[.]cli.* run ' | grep -v -e ' --only' -e ' --early'); \
	if [ -n "$$whole" ]; then \
	  echo "signoff: another whole sign-off run is active, start this one when it has ended:"; \
	  echo "$$whole" | cut -c1-160; exit 1; fi
	@if [ -n "$(findstring n,$(firstword -$(MAKEFLAGS)))" ]; then echo "signoff: dry run, nothing started"; exit 0; fi; \
	failed=""; summary=""; SECONDS=0; \
	step() { \
	  name=$$1; shift; start=$$SECONDS; echo "signoff: $$name"; \
	  if "$$@" > $(SIGNOFF_LOG)/$$name.log 2>&1; then verdict=passed; else verdict=failed; failed="$$failed $$name"; fi; \
	  tail -n 15 $(SIGNOFF_LOG)/$$name.log; \
	  summary="$$summary$$(printf '%-14s %-7s %6d s  %s' $$name $$verdict $$((SECONDS - start)) $(SIGNOFF_LOG)/$$name.log)\n"; \
	  echo "signoff: $$name $$verdict in $$((SECONDS - start)) s"; \
	  [ $$verdict = passed ]; \
	}; \
	judge() { \
	  "$$@"; status=$$?; \
	  [ $$status -eq 0 ] && tail -n 3 $(SIGNOFF_LOG)/$$name.log | grep -q "^SIGNOFF PASS"; \
	}; \
	flat() { \
	  $(MAKE) --no-print-directory flat-top || return 1; \
	  ! grep -h "WNS" $(TOP)/flat/*.summary.rpt | grep -q "WNS -"; \
	}; \
	if step build $(MAKE) --no-print-directory $(SIGNOFF_BUILD); then \
	  step cgra_row judge $(SIGNOFF_COMMAND) run signoff/cgra_row.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	  step cgra_top judge $(SIGNOFF_COMMAND) run signoff/cgra_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	  step scan-row $(MAKE) --no-print-directory scan-row; \
	  step scan-top $(MAKE) --no-print-directory scan-top; \
	  step reset-check env RESET_CHECK_OUT=$(SIGNOFF_LOG)/reset_check $(RESET_CHECK); \
	  step flat-timing flat; \
	  step floorplan openroad -python -no_splash -exit scripts/check_floorplan.py \
	    --def $(ROW)/final.def --netlist $(ROW_SYNTH_NETLIST); \
	  step targets $(MAKE) --no-print-directory check-targets TARGETS_LOG=$(SIGNOFF_LOG)/targets_detail.log; \
	fi; \
	steps="build cgra_row cgra_top scan-row scan-top reset-check flat-timing floorplan targets"; \
	for name in $$steps; do [ -f $(SIGNOFF_LOG)/$$name.log ] \
	  || { failed="$$failed $$name"; summary="$$summary$$(printf '%-14s %-7s' $$name not-run)\n"; }; done; \
	for name in cgra_row cgra_top; do \
	  verdict=$$(grep -h "^SIGNOFF " $(SIGNOFF_LOG)/$$name.log 2>/dev/null | tail -1); \
	  [ -n "$$verdict" ] && summary="$$summary$$name: $$verdict\n"; done; \
	printf "signoff summary, %d s\n$$summary" $$SECONDS | tee $(SIGNOFF_LOG)/summary.txt; \
	echo "signoff: failed:$${failed:- none}"; \
	[ -z "$$failed" ]
