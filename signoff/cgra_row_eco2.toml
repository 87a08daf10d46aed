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
