# Continuous integration

CI_CORES ?= 8
CI_SIGNOFF := build/signoff
CI_LOG := build/ci

# Run every step, report each, and fail at the end if any failed
.PHONY: ci
ci:
	@mkdir -p $(CI_LOG)
	@failed=""; SECONDS=0; \
	step() { \
	  name=$$1; shift; start=$$SECONDS; echo "ci: $$name"; \
	  if "$$@" > $(CI_LOG)/$$name.log 2>&1; then verdict=passed; else verdict=failed; failed="$$failed $$name"; fi; \
	  tail -n 25 $(CI_LOG)/$$name.log; \
	  echo "ci: $$name $$verdict in $$((SECONDS - start)) s"; \
	  [ $$verdict = passed ]; \
	}; \
	step design-files python3 scripts/design_files.py; \
	step row-function signoff run signoff/cgra_row.toml -j $(CI_CORES) --only lock,design,bench --out $(CI_SIGNOFF)/cgra_row.function; \
	step top-function signoff run signoff/cgra_top.toml -j $(CI_CORES) --only lock,design,bench,mutants --out $(CI_SIGNOFF)/cgra_top.function; \
	if step row-place $(MAKE) --no-print-directory place-row; then \
	  step row-floorplan openroad -python -no_splash -exit scripts/check_floorplan.py \
	    --def $(ROW_PLACED_DEF) --netlist $(ROW_SYNTH_NETLIST); \
	  step row-early signoff run signoff/cgra_row.toml -j $(CI_CORES) --early $(ROW_PLACED_DEF) --out $(CI_SIGNOFF)/cgra_row.early; \
	  step row-equiv $(MAKE) --no-print-directory equiv-row; \
	  if step top-synth $(MAKE) --no-print-directory synth-top && \
	     step tile-views $(MAKE) --no-print-directory tile-views; then \
	    step top-early signoff run signoff/cgra_top.toml -j $(CI_CORES) --early $(TOP)/synth/netlist.v --out $(CI_SIGNOFF)/cgra_top.early; \
	  fi; \
	fi; \
	steps="design-files row-function top-function row-place row-floorplan row-early row-equiv top-synth tile-views top-early"; \
	total=$$(echo $$steps | wc -w); bad=$$(echo $$failed | wc -w); \
	for name in $$steps; do [ -f $(CI_LOG)/$$name.log ] || { failed="$$failed $$name(not-run)"; bad=$$((bad + 1)); }; done; \
	echo "ci: took $$SECONDS s, failed:$${failed:- none}"; \
	echo "$$((total - bad)) passed, $$bad failed"; \
	[ -z "$$failed" ]
