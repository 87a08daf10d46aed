# Continuous integration

CI_SIGNOFF := build/signoff
CI_LOG := build/ci
CI_STEPS := design-files row-function top-function assertion-arming bench top-mutants row-mutants row-coverage top-coverage \
  row-place row-floorplan row-early row-equiv top-synth tile-views top-early

# Thread counts of the steps
# Steps that overlap add up to 15 threads at most, the cores of the CI machine.
# The layout chain takes 8 and the first function checks 7, and once the
# chain ends, the tile's mutants and both coverage runs take its 8 and 2 more
# that the function checks have freed.
CI_ROW_FUNCTION_THREADS := 2
CI_TOP_FUNCTION_THREADS := 2
CI_TOP_MUTANT_THREADS := 5
CI_ROW_MUTANT_THREADS := 6
CI_COVERAGE_THREADS := 2
CI_ROW_EARLY_THREADS := 3
CI_ROW_EQUIV_THREADS := 4
CI_TOP_EARLY_THREADS := 8

# Layout targets, one stage at a time on the flow's own thread counts
# The counts go in through the environment, because on the command line they
# would also override the top's own count for its stages. MAKEFLAGS is emptied
# so that this make takes no job slots from the steps' make.
CI_FLOW := MAKEFLAGS= SYNTH_THREADS=8 PNR_THREADS=8 TOP_THREADS=4 $(MAKE) -j1 --no-print-directory

# Run every step, report each, and fail at the end if any failed
.PHONY: ci
ci:
	@mkdir -p $(CI_LOG) && rm -f $(CI_LOG)/*.verdict
	@SECONDS=0; \
	$(MAKE) --no-print-directory -j $(words $(CI_STEPS)) --output-sync=line ci-steps; status=$$?; \
	failed=""; \
	for name in $(CI_STEPS); do \
	  { read verdict seconds < $(CI_LOG)/$$name.verdict; } 2> /dev/null || { verdict=not-run; seconds=-; }; \
	  printf "ci: %-14s %-8s %5s s\n" $$name $$verdict $$seconds; \
	  [ $$verdict = passed ] || failed="$$failed $$name"; \
	done; \
	total=$(words $(CI_STEPS)); bad=$$(echo $$failed | wc -w); \
	[ $$status = 0 ] || echo "ci: the steps' make ended with status $$status"; \
	echo "ci: took $$SECONDS s, failed:$${failed:- none}"; \
	echo "$$((total - bad)) passed, $$bad failed"; \
	[ -z "$$failed" ] && [ $$status = 0 ]

# Run one step into its own log and record its verdict and seconds
# Every step ends with success, so that make starts those behind it, and the
# verdict file carries the result. A step whose needs did not pass is not run.
CI_STEP_TARGETS := $(addprefix ci-,$(CI_STEPS))
.PHONY: ci-steps $(CI_STEP_TARGETS)
ci-steps: $(CI_STEP_TARGETS)
$(CI_STEP_TARGETS): ci-%:
	@echo "ci: $* started"
	@SECONDS=0; \
	for need in $(CI_NEEDS); do \
	  grep -qs "^passed" $(CI_LOG)/$$need.verdict && continue; \
	  echo "ci: $* not run, since $$need did not pass" | tee $(CI_LOG)/$*.log; \
	  echo "not-run -" > $(CI_LOG)/$*.verdict; \
	  exit 0; \
	done; \
	if $(CI_COMMAND) > $(CI_LOG)/$*.log 2>&1; then verdict=passed; else verdict=failed; fi; \
	echo "$$verdict $$SECONDS" > $(CI_LOG)/$*.verdict; \
	tail -n 25 $(CI_LOG)/$*.log; \
	echo "ci: $* $$verdict in $$SECONDS s"

# Design file lists, ahead of both groups
ci-design-files: private CI_COMMAND = python3 scripts/design_files.py

# Function checks beside the layout chain, with the top's mutants first as the longest
ci-top-mutants: ci-design-files
ci-top-mutants: private CI_COMMAND = signoff run signoff/cgra_top.toml -j $(CI_TOP_MUTANT_THREADS) \
  --only mutants --out $(CI_SIGNOFF)/cgra_top.mutants

ci-row-function: ci-design-files
ci-row-function: private CI_COMMAND = signoff run signoff/cgra_row.toml -j $(CI_ROW_FUNCTION_THREADS) \
  --only lock,design,bench --out $(CI_SIGNOFF)/cgra_row.function

ci-top-function: ci-row-function
ci-top-function: private CI_COMMAND = signoff run signoff/cgra_top.toml -j $(CI_TOP_FUNCTION_THREADS) \
  --only lock,design,bench --out $(CI_SIGNOFF)/cgra_top.function

# Bench runs in four states, one thread, behind the arming check
ci-bench: ci-assertion-arming
ci-bench: private CI_COMMAND = $(CI_FLOW) bench

# Arming of the tile's assertions, on the two threads that the top's function checks free
ci-assertion-arming: ci-top-function
ci-assertion-arming: private CI_COMMAND = tests/assertion_arming/run.sh

# Start the tile's mutants and both coverage runs once the layout chain has freed its threads
ci-row-mutants: ci-top-function ci-top-early
ci-row-mutants: private CI_COMMAND = signoff run signoff/cgra_row.toml -j $(CI_ROW_MUTANT_THREADS) \
  --only mutants --out $(CI_SIGNOFF)/cgra_row.mutants

ci-row-coverage: ci-top-function ci-top-early
ci-row-coverage: private CI_COMMAND = signoff run signoff/cgra_row.toml -j $(CI_COVERAGE_THREADS) \
  --only coverage --out $(CI_SIGNOFF)/cgra_row.coverage

ci-top-coverage: ci-top-function ci-top-early
ci-top-coverage: private CI_COMMAND = signoff run signoff/cgra_top.toml -j $(CI_COVERAGE_THREADS) \
  --only coverage --out $(CI_SIGNOFF)/cgra_top.coverage

# Tile through global placement
ci-row-place: ci-design-files
ci-row-place: private CI_COMMAND = $(CI_FLOW) place-row

# Checks of the placed tile, side by side
ci-row-floorplan ci-row-early ci-row-equiv: ci-row-place
ci-row-floorplan ci-row-early ci-row-equiv: private CI_NEEDS := row-place
ci-row-floorplan: private CI_COMMAND = openroad -threads 1 -python -no_splash -exit scripts/check_floorplan.py \
  --def $(ROW_PLACED_DEF) --netlist $(ROW_SYNTH_NETLIST)
ci-row-early: private CI_COMMAND = signoff run signoff/cgra_row.toml -j $(CI_ROW_EARLY_THREADS) \
  --early $(ROW_PLACED_DEF) --out $(CI_SIGNOFF)/cgra_row.early
ci-row-equiv: private CI_COMMAND = $(CI_FLOW) equiv-row EQ_THREADS=$(CI_ROW_EQUIV_THREADS)

# Top synthesis and the tile's views, which the top's early run reads
ci-top-synth: ci-row-floorplan ci-row-early ci-row-equiv
ci-top-synth: private CI_NEEDS := row-place
ci-top-synth: private CI_COMMAND = $(CI_FLOW) synth-top

ci-tile-views: ci-top-synth
ci-tile-views: private CI_NEEDS := top-synth
ci-tile-views: private CI_COMMAND = $(CI_FLOW) tile-views

ci-top-early: ci-tile-views
ci-top-early: private CI_NEEDS := tile-views
ci-top-early: private CI_COMMAND = signoff run signoff/cgra_top.toml -j $(CI_TOP_EARLY_THREADS) \
  --early $(TOP)/synth/netlist.v --out $(CI_SIGNOFF)/cgra_top.early
