# Row tile sign-off of release 2.1, the metal-only fix on release 2.0's routed tile
include = ["signoff/cgra_row.limits.toml", "signoff/cgra_row_common.toml"]
design = "designs/cgra_row_eco2.json"

# Netlist of the patched RTL and layout of the fix
[files]
synth = "build/cgra_row_eco2/synth/netlist.v"
def = "build/cgra_row_eco2/final.def"
gds = "build/cgra_row_eco2/final.gds"

# Every cell of release 2.0 where it stands, and the layers above the tile's routing untouched
# The two spare flops that hold the AGUs' hold bits join a leaf of the clk tree, which
# the clock tree item counts as new sinks.
[frozen]
start = "build/cgra_row/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_g07_flop_0", "spare_g07_flop_1"]
reason = "the hold bits of AGU0 and AGU1 are new registers on spare flops, each joined to the clk leaf nearest to it"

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

# Committed file that the build writes again: the spares that the fix used and left
[[rebuilt]]
committed = "doc/spares_2_1.rst"
built = "build/pictures/spares_2_1.rst"

# Planted faults of the hand-off checks, which read release 2.1's layouts
# Each damages a copy of a built file, and the check that make handoff runs on that file
# must fail with the message given.
[[fault]]
name = "abstract_pin_moved"
build = "python3 tests/faults/damage.py move-lef-pin build/cgra_row_eco2/views/cgra_row.lef 'link_in_ctx_addr[0]' 0.144"
command = "make --no-print-directory check-abstract"
says = "abstract check: FAIL"
needs = ["build/cgra_row_eco2/final.def", "build/cgra_row_eco2/final.gds", "build/cgra_top_eco2/final.def"]

[[fault]]
name = "arcs_fast_view_slow"
build = "python3 tests/faults/damage.py slow-view build/cgra_row_eco2/views/cgra_row_SS.lib build/cgra_row_eco2/views/cgra_row_FF.lib"
command = "make --no-print-directory check-arcs"
says = "tile arcs check: FAIL at FF"
needs = ["build/cgra_row_eco2/final.def", "build/cgra_row_eco2/final.spef", "build/cgra_row_eco2/final.v"]
release = true

# Planted faults of the project's own checks of the fixed tile, run through their release 2.1 targets
# Each damages a copy of a release 2.1 file, the fix's patched RTL included, and the check
# that make signoff runs on release 2.1 must fail with the message given.
[[fault]]
name = "scan_row_eco2_cut_chain"
build = "python3 tests/faults/damage.py cut-scan build/cgra_row_eco2/final.v"
command = "make --no-print-directory check-scan-row-eco2"
says = "passed, 1 failed"
needs = ["build/cgra_row_eco2/final.v"]

[[fault]]
name = "floorplan_eco2_pin_off_track"
build = "python3 tests/faults/damage.py move-pin build/cgra_row_eco2/final.def 'link_in_ctx_addr[0]' 0 10"
command = "make --no-print-directory check-floorplan-eco2"
says = "FAIL  tracks/west_column"
needs = ["build/cgra_row_eco2/final.def", "build/cgra_row/synth/netlist.v"]

[[fault]]
name = "targets_eco2_layers"
build = "python3 tests/faults/damage.py relayer build/cgra_row_eco2/final.def M6 M7"
command = "make --no-print-directory check-targets-eco2"
says = "FAIL  layers/cgra_row"
needs = ["build/cgra_row_eco2/final.def", "build/cgra_top_eco2/final.def", "build/cgra_top_eco2/final.spef"]

# A flop that the fix took but its report leaves out reads as a free spare on a clock leaf
[[fault]]
name = "targets_eco2_taken_flop_unlisted"
build = "python3 tests/faults/damage.py untake build/cgra_row_eco2/reports/2_spares.rpt spare_g07_flop_0"
command = "make --no-print-directory check-targets-eco2"
says = "FAIL  spares/clock/cgra_row"
needs = ["build/cgra_row_eco2/final.def", "build/cgra_top_eco2/final.def", "build/cgra_top_eco2/final.spef"]

[[fault]]
name = "arming_eco2_after_one_edge"
build = "python3 tests/faults/damage.py patch-copy build/eco2/src tests/faults/arming_early.patch"
command = "make --no-print-directory check-arming-eco2"
says = "assertion arming: failed:"
