# Hand-off views, each checked against the layout it came from, targets check and full sign-off

# The views come from the routed levels, or from the folders in HANDOFF_ROW and HANDOFF_TOP,
# such as a metal fix's build/cgra_row_NAME and build/cgra_top_NAME.
HANDOFF ?= build/handoff
HANDOFF_ROW ?= $(ROW)
HANDOFF_TOP ?= $(TOP)
HANDOFF_TILE_VIEWS := $(HANDOFF_ROW)/views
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
HANDOFF_SOURCES := $(HANDOFF)/sources.txt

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
$(HANDOFF)/lef/cgra_row.lef: $(HANDOFF_TILE_VIEWS)/cgra_row.lef $(HANDOFF_ROW)/final.def $(HANDOFF_ROW)/final.gds $(HANDOFF_TOP)/final.def scripts/check_abstract.py
	@mkdir -p $(@D) $(HANDOFF_CHECKS)
	@cp $< $@.new
	$(call abstract_check,$@.new,$(HANDOFF_CHECKS)/abstract.log) || { rm -f $@.new; echo "handoff: $< fails the abstract check"; exit 1; }
	@mv $@.new $@
	@echo "handoff: $@"

# Check an abstract: 1 LEF, 2 log
define abstract_check
	@mkdir -p $(dir $(2))
	@ABSTRACT_LEF=$(1) ABSTRACT_DEF=$(HANDOFF_ROW)/final.def ABSTRACT_GDS=$(HANDOFF_ROW)/final.gds ABSTRACT_TOP_DEF=$(HANDOFF_TOP)/final.def \
	  ABSTRACT_COPIES=$(HANDOFF_COPIES) timeout 600 klayout -zz -r scripts/check_abstract.py > $(2) 2>&1 \
	  || { cat $(2); echo "abstract check: FAIL, $(1) does not match the tile's layout"; exit 1; }
	@grep "^abstract check" $(2)
endef

# Port slacks of the tile's layout and of its view at one corner, one session each
HANDOFF_ARCS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach source,layout view,$(HANDOFF_CHECKS)/arcs/$(source)_$(corner).arcs))
.SECONDARY: $(HANDOFF_ARCS)
$(HANDOFF_CHECKS)/arcs/layout_%.arcs: $(HANDOFF_ROW)/final.def $(HANDOFF_ROW)/final.spef $(HANDOFF_ROW)/final.v scripts/tile_arcs.tcl $(TILE_VIEW_SDC) $(SDC_HELPERS)
	$(call layout_arcs,$*,$@)
$(HANDOFF_CHECKS)/arcs/view_%.arcs: $(HANDOFF_TILE_VIEWS)/cgra_row_%.lib $(HANDOFF_ROW)/final.v scripts/tile_arcs.tcl $(TILE_VIEW_SDC) $(SDC_HELPERS)
	$(call view_arcs,$*,$<,$@)

# Port slacks of the layout at one corner: 1 corner, 2 output
define layout_arcs
	$(call layout_stage,ARCS_CORNER=$(1) ARCS_SOURCE=layout ARCS_OUT=$(2) LIB_FILES="$(HANDOFF_LIBS_$(1))" \
	  ARCS_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" ARCS_DEF=$(HANDOFF_ROW)/final.def ARCS_SPEF=$(HANDOFF_ROW)/final.spef \
	  ARCS_NETLIST=$(HANDOFF_ROW)/final.v ARCS_SDC="$(TILE_VIEW_SDC)",scripts/tile_arcs.tcl,$(dir $(2))logs/layout_$(1).log)
endef

# Port slacks of a view at one corner: 1 corner, 2 Liberty, 3 output
define view_arcs
	$(call layout_stage,ARCS_CORNER=$(1) ARCS_SOURCE=view ARCS_OUT=$(3) LIB_FILES="$(HANDOFF_LIBS_$(1))" \
	  ARCS_VIEW_LIB=$(2) ARCS_NETLIST=$(HANDOFF_ROW)/final.v ARCS_SDC="$(TILE_VIEW_SDC)",scripts/tile_arcs.tcl,$(dir $(3))logs/view_$(1).log)
endef

# Tile timing views, one Liberty file a corner, each held to the layout's own arcs at that corner
$(HANDOFF)/lib/cgra_row_%.lib: $(HANDOFF_TILE_VIEWS)/cgra_row_%.lib $(HANDOFF_CHECKS)/arcs/view_%.arcs $(HANDOFF_CHECKS)/arcs/layout_%.arcs scripts/check_tile_arcs.py
	@python3 scripts/check_tile_arcs.py --corner $* --bound $(HANDOFF_ARC_BOUND) \
	  --view $(HANDOFF_CHECKS)/arcs/view_$*.arcs --layout $(HANDOFF_CHECKS)/arcs/layout_$*.arcs > $(HANDOFF_CHECKS)/arcs/check_$*.log 2>&1 \
	  || { cat $(HANDOFF_CHECKS)/arcs/check_$*.log; echo "handoff: $< fails the arcs check"; exit 1; }
	@grep "^tile arcs check: $* " $(HANDOFF_CHECKS)/arcs/check_$*.log
	$(handoff_copy)

# Tile GDS, whose pins the abstract check has held to the final DEF
$(HANDOFF)/gds/cgra_row.gds: $(HANDOFF_ROW)/final.gds $(HANDOFF)/lef/cgra_row.lef
	$(handoff_copy)

# Assembled GDS, held to eight exact copies of the tile's own layout, each placed as the top's DEF gives
$(HANDOFF)/gds/cgra_top.gds: $(HANDOFF_TOP)/final.gds $(HANDOFF_ROW)/final.gds $(HANDOFF_TOP)/final.def scripts/check_assembly.py
	@mkdir -p $(@D)
	$(call assembly_check,$<,$(HANDOFF)/assembly.log) || { echo "handoff: $< fails the assembly check"; exit 1; }
	@cp $< $@
	@echo "handoff: $@"

# Check an assembled GDS: 1 GDS, 2 log
define assembly_check
	@mkdir -p $(dir $(2))
	@ASSEMBLY_TOP_GDS=$(1) ASSEMBLY_TILE_GDS=$(HANDOFF_ROW)/final.gds ASSEMBLY_TOP_DEF=$(HANDOFF_TOP)/final.def ASSEMBLY_COPIES=$(HANDOFF_COPIES) \
	  timeout 600 klayout -zz -r scripts/check_assembly.py > $(2) 2>&1 \
	  || { cat $(2); echo "assembly check: FAIL, $(1) is not the top with eight copies of the tile"; exit 1; }
	@grep "^assembly check" $(2)
endef

# Flat netlist: the tile's module once, then the top that instantiates it, linked against the cells alone
$(HANDOFF)/netlist/cgra_top_flat.v: $(HANDOFF_TOP)/final.v $(HANDOFF_ROW)/final.v scripts/check_netlist.tcl
	@mkdir -p $(@D)
	@test "$$(grep -c '^module cgra_row ' $(HANDOFF_ROW)/final.v)" = 1 || { echo "handoff: $(HANDOFF_ROW)/final.v must define cgra_row once"; exit 1; }
	@! grep -q '^module cgra_row ' $(HANDOFF_TOP)/final.v || { echo "handoff: $(HANDOFF_TOP)/final.v defines cgra_row itself"; exit 1; }
	@grep -q '^ *cgra_row ' $(HANDOFF_TOP)/final.v || { echo "handoff: $(HANDOFF_TOP)/final.v has no cgra_row instance"; exit 1; }
	@{ cat $(HANDOFF_ROW)/final.v; echo; cat $(HANDOFF_TOP)/final.v; } > $@
	$(call netlist_check,$@,$(HANDOFF_CHECKS)/logs/netlist.log)
	@echo "handoff: $@, modules $$(grep '^module' $@ | awk '{printf "%s ", $$2}')"

# Link a flat netlist: 1 netlist, 2 log
define netlist_check
	$(call layout_stage,NETLIST_FILE=$(1) NETLIST_TOP=cgra_top NETLIST_TILE=cgra_row NETLIST_COPIES=$(HANDOFF_COPIES) \
	  LIB_FILES="$(HANDOFF_LIBS_SS)",scripts/check_netlist.tcl,$(2))
	@grep -E "^(PASS|FAIL)" $(2)
endef

# Parasitics of both levels as the final stage of each flow extracted them, with the instance path of each
$(HANDOFF)/spef/cgra_row.spef: $(HANDOFF_ROW)/final.spef
	$(handoff_copy)
$(HANDOFF)/spef/cgra_top.spef: $(HANDOFF_TOP)/final.spef
	$(handoff_copy)
$(HANDOFF)/spef/instances.txt: $(HANDOFF_TOP)/final.v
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
  $(HANDOFF)/spef/instances.txt $(addprefix $(HANDOFF)/sdc/,$(HANDOFF_SDC)) $(HANDOFF_TOP)/flat/func_SS.summary.rpt scripts/check_flat_views.tcl
	$(call flat_views_check,$(HANDOFF),$(HANDOFF_CHECKS)/logs/flat_func_SS.log)
	@touch $@

# Time func at SS from a hand-off folder: 1 folder, 2 log
define flat_views_check
	$(call layout_stage,FLAT_VIEWS=$(1) FLAT_MODE=func FLAT_CORNER=SS FLAT_COPIES=$(HANDOFF_COPIES) \
	  FLAT_REFERENCE=$(HANDOFF_TOP)/flat/func_SS.summary.rpt LIB_FILES="$(SLOW_STD_LIBS) $(MACRO_LIBS)",\
	  scripts/check_flat_views.tcl,$(2))
	@grep -E "^(PASS|FAIL|flat views check)" $(2)
endef

# Port budgets of both levels, one set for all eight copies of the tile
$(HANDOFF)/budgets/budgets.csv: scripts/tile_budgets.tcl constraints/budgets.tcl $(foreach item,$(HANDOFF_BUDGET_SDC),$(lastword $(subst =, ,$(item))))
	@mkdir -p $(@D)
	@tclsh scripts/tile_budgets.tcl constraints/budgets.tcl $(HANDOFF_BUDGET_SDC) > $@
	@echo "handoff: $@"

# Pin order and port table for the DFE and L1 fabric owners, generated from the top's final DEF
# The hand-off holds them only while they equal the committed documents, and make pin-order renews those.
$(HANDOFF)/pin_order.rst $(HANDOFF)/pin_order.csv &: $(HANDOFF_TOP)/final.def scripts/pin_order.py $(HANDOFF)/budgets/budgets.csv
	@mkdir -p $(HANDOFF)
	@python3 scripts/pin_order.py --def $< --out $(HANDOFF)/pin_order.rst --csv $(HANDOFF)/pin_order.csv --budgets $(HANDOFF)/budgets/budgets.csv --csv-name $(PIN_ORDER_CSV)
	@for file in $(PIN_ORDER) $(PIN_ORDER_CSV); do cmp -s $$file $(HANDOFF)/$$(basename $$file) \
	  || { rm -f $(HANDOFF)/pin_order.rst $(HANDOFF)/pin_order.csv; \
	    echo "handoff: $$file differs from the pins of $<, run make pin-order and commit it with the layout that moved them"; exit 1; }; done
$(PIN_ORDER) $(PIN_ORDER_CSV) &: $(HANDOFF_TOP)/final.def scripts/pin_order.py $(HANDOFF)/budgets/budgets.csv
	@python3 scripts/pin_order.py --def $< --out $(PIN_ORDER) --csv $(PIN_ORDER_CSV) --budgets $(HANDOFF)/budgets/budgets.csv --csv-name $(PIN_ORDER_CSV)

# Record the layouts that the views come from, renewed only when they change
# Every view taken from a layout depends on it, because the other folders'
# layouts can be older than its views and would otherwise leave them standing.
$(HANDOFF_SOURCES): FORCE
	@mkdir -p $(@D)
	@echo "tile $(HANDOFF_ROW), top $(HANDOFF_TOP)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "handoff: views from $(HANDOFF_ROW) and $(HANDOFF_TOP)"; fi
$(filter-out $(HANDOFF)/sdc/% $(HANDOFF)/budgets/%,$(HANDOFF_VIEWS)) $(HANDOFF_ARCS) $(HANDOFF_FLAT_CHECK): $(HANDOFF_SOURCES)

# List every view with its checksum and the commit it was built from, once every check has passed
$(HANDOFF)/MANIFEST: $(HANDOFF_VIEWS) $(HANDOFF_FLAT_CHECK)
	@{ echo "commit $$(git rev-parse HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD 2>/dev/null || echo ', with local changes'), tile layout $(HANDOFF_ROW), top layout $(HANDOFF_TOP)"; \
	  cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS)); } > $@
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF), listed in $@"

# Full sign-off: both levels to GDS with the hand-off views, the sign-off command on each level
# in turn, the tile ahead of the top, then the project's own checks
# It fails unless every step passes, and a sign-off run passes only with SIGNOFF PASS, since OPEN is not signed off.
# make -n returns at once, because the recipe calls make and would otherwise run for real.
# A whole run renews its figures in runs/signoff.csv, which the record check holds later runs to,
# so commit that file with the run's record. RELEASE=1 runs each level with the release bars instead
# and records nothing, so that every figure is held to the committed runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_COMMAND ?= signoff
RELEASE ?=
SIGNOFF_FLAGS ?= $(if $(RELEASE),--release,--record)
SIGNOFF_LOG := $(HANDOFF)/signoff
SIGNOFF_BUILD := gds-row tile-views gds-top pin-places flat-top pictures cases
SIGNOFF_LEVELS := cgra_row cgra_top
SIGNOFF_CHECKS := scan-row scan-top reset arming flat floorplan targets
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
	echo "signoff: commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown), flags $(SIGNOFF_FLAGS)"; \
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
	if step build $(MAKE) --no-print-directory $(SIGNOFF_BUILD) && step handoff $(MAKE) --no-print-directory handoff; then \
	  for level in $(SIGNOFF_LEVELS); do \
	    step $$level judge $(SIGNOFF_COMMAND) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	  done; \
	  for check in $(SIGNOFF_CHECKS); do \
	    step $$check $(MAKE) --no-print-directory check-$$check; \
	  done; \
	fi; \
	for name in build handoff $(SIGNOFF_LEVELS) $(SIGNOFF_CHECKS); do [ -f $(SIGNOFF_LOG)/$$name.log ] \
	  || { failed="$$failed $$name"; summary="$$summary$$(printf '%-14s %-7s' $$name not-run)\n"; }; done; \
	for name in $(SIGNOFF_LEVELS); do \
	  verdict=$$(grep -h "^SIGNOFF " $(SIGNOFF_LOG)/$$name.log 2>/dev/null | tail -1); \
	  [ -n "$$verdict" ] && summary="$$summary$$name: $$verdict\n"; done; \
	printf "signoff summary, %d s, flags $(SIGNOFF_FLAGS)\n$$summary" $$SECONDS | tee $(SIGNOFF_LOG)/summary.txt; \
	echo "signoff: failed:$${failed:- none}"; \
	[ -z "$$failed" ]
