# Top-level sign-off of release 2.1, the metal-only fix on release 2.0's routed top with the fixed tile
include = ["signoff/cgra_top.limits.toml", "flow/cgra_top/power_sources.toml", "signoff/cgra_top_common.toml"]
design = "designs/cgra_top_eco2.json"

# Folder of the fixed tile's abstract and timing views
[vars]
tile_views = "build/cgra_row_eco2/views"

# Row tile of release 2.1, placed eight times
[[macro]]
name = "cgra_row"
lef = "$tile_views/cgra_row.lef"
gds = "build/cgra_row_eco2/final.gds"
lib = { slow = "$tile_views/cgra_row_SS.lib", typical = "$tile_views/cgra_row_TT.lib", fast = "$tile_views/cgra_row_FF.lib" }

# Netlist of the patched RTL and layout of the fix
[files]
synth = "build/cgra_top_eco2/synth/netlist.v"
def = "build/cgra_top_eco2/final.def"
gds = "build/cgra_top_eco2/final.gds"

# Every cell of release 2.0 where it stands, and the supply layers untouched
# The two spare flops that hold BUS_ERROR and its enable join a leaf of the axi_aclk
# tree, which the clock tree item counts as new sinks.
[frozen]
start = "build/cgra_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_g10_flop_0", "spare_g10_flop_1"]
reason = "IRQ_STATUS and IRQ_ENABLE bit 3 are new registers on spare flops, each joined to the axi_aclk leaf nearest to it"

# A metal-only change: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Committed files that the build writes again: the pin order of release 2.1's hand-off
[[rebuilt]]
committed = "doc/pin_order.rst"
built = "build/handoff/pin_order.rst"

[[rebuilt]]
committed = "doc/pin_order.csv"
built = "build/handoff/pin_order.csv"

# Planted faults of the hand-off checks, which read release 2.1's layouts
# Each damages a copy of a built file, and the check that make handoff runs on that file
# must fail with the message given.
[[fault]]
name = "assembly_tile_moved"
build = "python3 tests/faults/damage.py move-gds-instance build/cgra_top_eco2/final.gds cgra_row 1.0"
command = "make --no-print-directory check-assembly"
says = "assembly check: FAIL"
needs = ["build/cgra_top_eco2/final.gds", "build/cgra_row_eco2/final.gds", "build/cgra_top_eco2/final.def"]

[[fault]]
name = "pin_order_swapped"
build = "python3 tests/faults/damage.py swap-pins build/cgra_top_eco2/final.def 'dfe_in_tdata[0]' 'dfe_in_tdata[1]'"
command = "make --no-print-directory check-pin-order"
says = "pin order check: FAIL"
needs = ["build/cgra_top_eco2/final.def"]


# Planted faults of the project's own checks of the fixed top, run through their release 2.1 targets
# Each damages a copy of a release 2.1 file, the fix's patched RTL included, or patches a source,
# and the check that make signoff runs on release 2.1 must fail with the message given.
[[fault]]
name = "scan_top_eco2_cut_chain"
build = "python3 tests/faults/damage.py cut-scan build/cgra_top_eco2/final.v"
command = "make --no-print-directory check-scan-top-eco2"
says = "passed, 1 failed"
needs = ["build/cgra_row_eco2/final.v", "build/cgra_top_eco2/final.v"]

[[fault]]
name = "reset_eco2_unreset_state"
build = "python3 tests/faults/damage.py patch-copy build/eco2/src tests/faults/reset_unreset_state.patch"
command = "make --no-print-directory check-reset-eco2"
says = "reset check: top FAILED"
needs = ["build/cgra_row_eco2/synth/netlist.v"]

# A flop that the fix took but its report leaves out reads as a free spare on a clock leaf
[[fault]]
name = "targets_eco2_taken_flop_unlisted"
build = "python3 tests/faults/damage.py untake build/cgra_top_eco2/reports/2_spares.rpt spare_g10_flop_0"
command = "make --no-print-directory check-targets-eco2"
says = "FAIL  spares/clock/cgra_top"
needs = ["build/cgra_row_eco2/final.def", "build/cgra_top_eco2/final.def", "build/cgra_top_eco2/final.spef"]

[[fault]]
name = "flat_eco2_period_cut"
patch = "tests/faults/flat_period.patch"
command = "make --no-print-directory check-flat-eco2"
says = "flat timing: FAIL"
needs = ["build/cgra_row_eco2/final.v", "build/cgra_row_eco2/final.spef", "build/cgra_top_eco2/final.v", "build/cgra_top_eco2/final.spef"]
release = true
