# Hand-off views, targets check and full sign-off

HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC := constraints/budgets.tcl constraints/cgra_top/func.sdc constraints/cgra_top/shift.sdc \
  constraints/cgra_row/func.sdc constraints/cgra_row/shift.sdc constraints/cgra_row/drivers.sdc
PIN_ORDER := doc/pin_order.rst
HANDOFF_VIEWS := $(HANDOFF)/lef/cgra_row.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/cgra_row_$(corner).lib) \
  $(HANDOFF)/gds/cgra_row.gds $(HANDOFF)/gds/cgra_top.gds \
  $(HANDOFF)/netlist/cgra_top_flat.v \
  $(HANDOFF)/spef/cgra_row.spef $(HANDOFF)/spef/cgra_top.spef \
  $(addprefix $(HANDOFF)/sdc/,$(HANDOFF_SDC)) \
  $(HANDOFF)/budgets/tile_ports.rst $(HANDOFF)/pin_order.rst

.PHONY: handoff handoff-lef handoff-lib handoff-gds handoff-netlist handoff-spef handoff-sdc handoff-budgets pin-order
handoff: $(HANDOFF)/MANIFEST
handoff-lef: $(HANDOFF)/lef/cgra_row.lef
handoff-lib: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/cgra_row_$(corner).lib)
handoff-gds: $(HANDOFF)/gds/cgra_row.gds $(HANDOFF)/gds/cgra_top.gds
handoff-netlist: $(HANDOFF)/netlist/cgra_top_flat.v
handoff-spef: $(HANDOFF)/spef/cgra_row.spef $(HANDOFF)/spef/cgra_top.spef
handoff-sdc: $(addprefix $(HANDOFF)/sdc/,$(HANDOFF_SDC))
handoff-budgets: $(HANDOFF)/budgets/tile_ports.rst
pin-order: $(PIN_ORDER)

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

# Tile abstract and timing views, one Liberty file a corner
$(HANDOFF)/lef/cgra_row.lef: $(TILE_LEF)
	$(handoff_copy)
$(HANDOFF)/lib/cgra_row_%.lib: $(TILE_VIEWS)/cgra_row_%.lib
	$(handoff_copy)

# Tile GDS
$(HANDOFF)/gds/cgra_row.gds: $(ROW)/final.gds
	$(handoff_copy)

# Assembled GDS, held to eight exact copies of the tile's own layout
$(HANDOFF)/gds/cgra_top.gds: $(TOP)/final.gds $(ROW)/final.gds scripts/check_assembly.py
	@mkdir -p $(@D)
	@ASSEMBLY_TOP_GDS=$< ASSEMBLY_TILE_GDS=$(ROW)/final.gds timeout 600 klayout -zz -r scripts/check_assembly.py \
	  > $(HANDOFF)/assembly.log 2>&1 || { cat $(HANDOFF)/assembly.log; echo "handoff: $< fails the assembly check"; exit 1; }
	@grep "^assembly check" $(HANDOFF)/assembly.log
	@cp $< $@
	@echo "handoff: $@"

# Flat netlist: the tile's module once, then the top that instantiates it
$(HANDOFF)/netlist/cgra_top_flat.v: $(TOP)/final.v $(ROW)/final.v
	@mkdir -p $(@D)
	@test "$$(grep -c '^module cgra_row ' $(ROW)/final.v)" = 1 || { echo "handoff: $(ROW)/final.v must define cgra_row once"; exit 1; }
	@! grep -q '^module cgra_row ' $(TOP)/final.v || { echo "handoff: $(TOP)/final.v defines cgra_row itself"; exit 1; }
	@grep -q '^ *cgra_row ' $(TOP)/final.v || { echo "handoff: $(TOP)/final.v has no cgra_row instance"; exit 1; }
	@{ cat $(ROW)/final.v; echo; cat $(TOP)/final.v; } > $@
	@echo "handoff: $@, modules $$(grep '^module' $@ | awk '{printf "%s ", $$2}')"

# Parasitics of both levels as the final stage of each flow extracted them
$(HANDOFF)/spef/cgra_row.spef: $(ROW)/final.spef
	$(handoff_copy)
$(HANDOFF)/spef/cgra_top.spef: $(TOP)/final.spef
	$(handoff_copy)

# Constraints by mode with the budgets they source, in the folders that they source them from
$(HANDOFF)/sdc/%: %
	$(handoff_copy)

# Tile port budgets, one set for all eight copies
$(HANDOFF)/budgets/tile_ports.rst: scripts/tile_budgets.tcl constraints/budgets.tcl constraints/cgra_row/func.sdc constraints/cgra_row/shift.sdc
	@mkdir -p $(@D)
	@tclsh scripts/tile_budgets.tcl constraints/budgets.tcl func=constraints/cgra_row/func.sdc shift=constraints/cgra_row/shift.sdc > $@
	@echo "handoff: $@"

# Pin order for the DFE and L1 fabric owners, generated into the documents from the top's final DEF
$(PIN_ORDER): $(TOP)/final.def scripts/pin_order.py
	@python3 scripts/pin_order.py --def $< --out $@
	@git diff --quiet -- $@ 2>/dev/null || echo "handoff: $@ changed, commit it with the layout that moved the pins"
$(HANDOFF)/pin_order.rst: $(PIN_ORDER)
	$(handoff_copy)

# List every view with its checksum and the commit it was built from
$(HANDOFF)/MANIFEST: $(HANDOFF_VIEWS)
	@{ echo "commit $$(git rev-parse HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD 2>/dev/null || echo ', with local changes')"; \
	  cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^); } > $@
	@echo "handoff: $(words $^) views in $(HANDOFF), listed in $@"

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
