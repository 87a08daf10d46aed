# Tool commands of the build

# Versions, which the stage stamps record
SYNTH_VERSION := $(shell gatesyn --version 2>&1)
PNR_VERSION := $(shell laypnr --version 2>&1)
SIM_VERSION := $(shell poppy --version 2>&1)
EQ_VERSION := $(shell eqcheck --version 2>&1)

# Scripts behind the recipes, which the stage stamps record
SYNTH_SCRIPTS := tools/synth.tcl
EQ_SCRIPTS := tools/eqcheck_job.tcl
PNR_HOOKS := tools/layout_hooks.tcl

# Thread counts
SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
EQ_THREADS ?= 8

# Folder of the sign-off helper that the constraints source
SIGNOFF_SDC_DIR ?= /opt/signoff

# Flops without a scan twin, scan cells, clock gates and cells the kit bars for congestion
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Synthesize one level: 1 level, 2 output folder, 3 sources, 4 constraints, 5 more environment
define synthesize
	@mkdir -p $(2)
	@echo "synthesis: $(1)"
	@SECONDS=0; DESIGN_HOME=$(CURDIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(STD_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL="$(3)" SYNTH_SDC="$(4)" SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) $(5) \
	gatesyn tools/synth.tcl $(1) $(2) > $(2).log 2>&1 \
	|| { grep -E "ERROR|Error" $(2).log | tail -20; exit 1; }; \
	echo "synthesis: $(1) took $${SECONDS} s" | tee -a $(dir $(2))times.log
endef

# Run one layout stage: 1 environment, 2 script, 3 log
define layout_stage
	@mkdir -p $(dir $(3))
	@echo "layout: $(notdir $(basename $(3)))"
	@SECONDS=0; $(1) LAYOUT_HOOKS=$(PNR_HOOKS) laypnr -threads $(PNR_THREADS) -no_splash -exit $(2) > $(3) 2>&1 \
	|| { grep -E "^Error|ERROR" $(3) | tail -20; exit 1; }; \
	echo "layout: $(notdir $(basename $(3))) took $${SECONDS} s" | tee -a $(dir $(3))../times.log
endef

# Prove a netlist equal to the RTL: 1 folder, 2 top, 3 netlist, 4 sources, 5 hints, 6 scan outputs, 7 scan enable
define equivalence
	@rm -rf $(1) && mkdir -p $(1)/in
	@echo "equivalence: $(3) against the RTL"
	@gatesyn ref --top $(2) $(foreach lib,$(STD_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  $(foreach port,$(6),--remove-port $(port)) -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	@cp -r $(5) $(1)/in/stages
	@tclsh tools/eqcheck_job.tcl $(1) $(2) $(3) "$(6)" "$(7)" "$(STD_LIBS) $(MACRO_LIBS)" $(EQ_THREADS)
	@SECONDS=0; cd $$(realpath $(1)) && eqcheck --config job.yaml > check.log 2>&1 \
	|| { tail -30 check.log; exit 1; }; \
	tail -5 check.log; echo "equivalence: $(2) took $${SECONDS} s"
endef

# Shift patterns through the scan chains of a netlist: 1 folder, 2 testbench top, 3 sources, 4 chain report
define scan_shift
	@mkdir -p $(1)
	@echo "scan shift: $(lastword $(filter %.v,$(3)))"
	@plusargs=$$(awk '/^chain/ {printf "+length%s=%s +inverting%s=%s ", $$2, $$4, $$2, $$6}' $(4)); \
	SECONDS=0; timeout 900 poppy sim $(3) --top $(2) -nospecify $$plusargs > $(1)/sim.log 2>&1; status=$$?; \
	grep "^scan shift\|passed, " $(1)/sim.log; echo "scan shift: took $${SECONDS} s"; exit $$status
endef

# Stop at once when a flow tool is absent, since no step can stand in for it
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: synthesis, layout, simulation and equivalence tools found"

# Play every bench run of a design in the four-state simulator: 1 folder, 2 description, 3 more sources
define bench_runs
	@echo "bench: $(2) in the four-state simulator"
	@SECONDS=0; tools/bench_sim.sh $(2) $(1) $(3); status=$$?; echo "bench: took $${SECONDS} s"; exit $$status
endef

# Map a fix onto the spare kinds near its endpoints: 1 output folder, 2 fix module, 3 libraries, 4 places
define synthesize_spares
	@mkdir -p $(1)
	@echo "spare synthesis: $(2)"
	@SECONDS=0; SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(3)" python3 tools/spare_synth.py $(2) $(4) $(1) || exit 1; \
	echo "spare synthesis: took $${SECONDS} s" | tee -a $(dir $(1))times.log
endef
