# Release 1.1 sources

# Patched copies of the released sources, which stay as they are
ECO_SRC := build/cgra_top_eco1/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RELEASED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/scan/*.sv tests/cases/*))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_TB := $(addprefix $(ECO_SRC)/,$(sort $(wildcard tb/*.sv)))
ECO_TB_INC := $(ECO_SRC)/tb

.PHONY: eco-source
eco-source: $(ECO_SRC)/patched

$(ECO_SRC).stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_RELEASED),eco source)

# Copy the released sources and apply both patches exactly
# Each patch may touch only its own folders, so that a patch of the wrong
# files fails here and never reaches the copies.
$(ECO_SRC)/patched: $(ECO_SRC).stamp
	@echo "eco source: copying rtl, tb and tests/cases into $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@! grep '^+++ ' eco/rtl.patch | grep -v '^+++ b/rtl/' || { echo "eco source: eco/rtl.patch touches files outside rtl/"; exit 1; }
	@! grep '^+++ ' eco/tb.patch | grep -v -E '^\+\+\+ b/(tb|tests)/' || { echo "eco source: eco/tb.patch touches files outside tb/ and tests/"; exit 1; }
	@for patch_file in $(ECO_PATCHES); do \
	  echo "eco source: applying $$patch_file"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch_file \
	    || { echo "eco source: $$patch_file does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	@! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep . || { echo "eco source: patch left rejects"; exit 1; }
	@touch $@
	@echo "eco source: $(words $(ECO_RTL)) RTL files and $(words $(ECO_TB)) bench files ready"
