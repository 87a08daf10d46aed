# Release 2.1 sources

# Patched copies of the released sources, which stay as they are
ECO2_SRC := build/eco2/src
ECO2_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO2_RELEASED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/scan/*.sv model/*.py tests/cases/*))

.PHONY: eco2-source
eco2-source: $(ECO2_SRC)/patched

$(ECO2_SRC).stamp: FORCE
	$(call stamp,$(ECO2_PATCHES) $(ECO2_RELEASED),eco2 source)

# Copy the released sources and apply the three patches exactly
# Each patch may touch only its own folders, so that a patch of the wrong
# files fails here and never reaches the copies.
$(ECO2_SRC)/patched: $(ECO2_SRC).stamp
	@echo "eco2 source: copying rtl, tb, model and tests/cases into $(ECO2_SRC)"
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)/tests
	@cp -r rtl tb model $(ECO2_SRC)/
	@cp -r tests/cases $(ECO2_SRC)/tests/
	@! grep '^+++ ' eco/rtl.patch | grep -v '^+++ b/rtl/' || { echo "eco2 source: eco/rtl.patch touches files outside rtl/"; exit 1; }
	@! grep '^+++ ' eco/tb.patch | grep -v -E '^\+\+\+ b/(tb|tests)/' || { echo "eco2 source: eco/tb.patch touches files outside tb/ and tests/"; exit 1; }
	@! grep '^+++ ' eco/model.patch | grep -v '^+++ b/model/' || { echo "eco2 source: eco/model.patch touches files outside model/"; exit 1; }
	@for patch_file in $(ECO2_PATCHES); do \
	  echo "eco2 source: applying $$patch_file"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SRC) -i $(CURDIR)/$$patch_file \
	    || { echo "eco2 source: $$patch_file does not apply"; rm -rf $(ECO2_SRC); exit 1; }; \
	done
	@! find $(ECO2_SRC) -name '*.rej' -o -name '*.orig' | grep . || { echo "eco2 source: patch left rejects"; rm -rf $(ECO2_SRC); exit 1; }

# Check the patched model, then write the bench scripts from it over the released ones
	@python3 $(ECO2_SRC)/model/selftest.py > $(ECO2_SRC)/selftest.log 2>&1 \
	  || { tail -20 $(ECO2_SRC)/selftest.log; echo "eco2 source: the patched model fails its self-test"; exit 1; }
	@rm -f $(ECO2_SRC)/tests/cases/*.hex
	@python3 $(ECO2_SRC)/model/gen_cases.py --out $(ECO2_SRC)/tests/cases > $(ECO2_SRC)/cases.log 2>&1 \
	  || { tail -5 $(ECO2_SRC)/cases.log; echo "eco2 source: the patched model cannot write the cases"; exit 1; }
	@changed=""; for case_file in $(ECO2_SRC)/tests/cases/*.hex; do \
	  cmp -s $$case_file tests/cases/$$(basename $$case_file) || changed="$$changed $$(basename $$case_file .hex)"; \
	done; echo "eco2 source: $$(ls $(ECO2_SRC)/tests/cases/*.hex | wc -l) cases from the patched model, changed from release 2.0:$${changed:- none}"
	@touch $@
	@echo "eco2 source: $$(ls $(ECO2_SRC)/rtl/*.sv | wc -l) RTL and $$(ls $(ECO2_SRC)/tb/*.sv $(ECO2_SRC)/tb/*.svh | wc -l) bench files ready"

# Bench runs of release 2.1's top RTL in four states, as make bench plays release 2.0's
.PHONY: eco2-bench
eco2-bench: $(ECO2_SRC)/patched
	$(call bench_runs,build/eco2/bench,designs/cgra_top_eco2.json,sim/ICGx1_ASAP7_75t_R.sv $(foreach macro,$(MACROS),sim/$(macro).sv))
