# Top-level sign-off of release 1.1, the ECO on release 1.0's routed top
include = ["signoff/cgra_top.limits.toml", "flow/cgra_top/power_sources.toml", "signoff/cgra_top_common.toml"]
design = "designs/cgra_top_eco1.json"

# Function checks run on the patched copies that make eco-source writes. The
# address error checks run inside the registers run and also alone as
# +test=address_errors, because the bench may have twelve runs at most.

# Netlist and layout of the ECO, with release 1.0's tile
[files]
synth = "build/cgra_top_eco1/synth/netlist.v"
def = "build/cgra_top_eco1/final.def"
gds = "build/cgra_top_eco1/final.gds"

# Everything but the patched cones stays as release 1.0 placed, clocked and pinned it
# The frozen check counts a removed cell against placement, so the gates that the
# new cones left dead are named here; added and resized cells it does not count.
# The list is that of eco/changed_cells.rpt, which the rebuilt check holds to the build.
[frozen]
start = "build/cgra_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_34046_",
  "_34047_",
  "_34050_",
  "_34049_",
  "_34052_",
  "_34054_",
  "_34055_",
  "_34056_",
  "_34057_",
  "_34058_",
  "_36306_",
  "_36307_",
  "_36314_",
  "_36315_",
  "_36316_",
  "_36317_",
  "_36320_",
  "_36319_",
  "_36321_",
  "_36322_",
  "_36323_",
  "_36761_",
  "_36847_",
  "_36849_",
  "_36850_",
  "_36891_",
  "_36918_",
  "_36919_",
  "_36949_",
  "_36962_",
  "rebuffer2117",
  "rebuffer2118",
  "rebuffer2119",
  "_31556_",
  "_31570_",
  "_31569_",
  "_31572_",
  "_31574_",
  "_31576_",
  "_31578_",
  "_31580_",
  "_31582_",
  "_31584_",
  "_31586_",
  "_31588_",
  "_31600_",
  "_31590_",
  "_31602_",
  "_31592_",
  "_31604_",
  "_31594_",
  "_31606_",
  "_31596_",
  "_31608_",
  "_31598_",
  "_31610_",
  "_31612_",
  "_31614_",
  "_31616_",
  "_31618_",
  "_31620_",
  "_31622_",
  "_31624_",
  "_31626_",
  "_31628_",
  "_31630_",
  "_31632_",
  "_31634_",
  "_31713_",
  "_31715_"

]
reason = "the ECO removes the gates that the patched cones of the AXI slave and the bridge left dead"

# Size of the change
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 199

[[goal]]
figure = "cells_moved"
max = 0

# Slack no worse than release 1.0's less 5 ps, setup at SS and hold at FF
[[goal]]
figure = "setup_slack_ns"
min = 0.035171

[[goal]]
figure = "hold_slack_ns"
min = 0.003409

# Committed files that the build writes again: the ECO's changes and the pin order of its hand-off
[[rebuilt]]
committed = "eco/changed_cells.rpt"
built = "build/cgra_top_eco1/reports/6_final.changed_cells.rpt"

[[rebuilt]]
committed = "doc/pin_order.rst"
built = "build/handoff/pin_order.rst"

[[rebuilt]]
committed = "doc/pin_order.csv"
built = "build/handoff/pin_order.csv"

# Planted faults of the hand-off checks, whose views come from this layout
# Each damages a copy of a built file, and the check that make handoff runs on
# that file must fail with the message given.
[[fault]]
name = "assembly_tile_moved"
build = "python3 tests/faults/damage.py move-gds-instance build/cgra_top_eco1/final.gds cgra_row 1.0"
command = "make --no-print-directory check-assembly"
says = "assembly check: FAIL"
needs = ["build/cgra_top_eco1/final.gds", "build/cgra_row/final.gds", "build/cgra_top_eco1/final.def"]

[[fault]]
name = "netlist_tile_dropped"
build = "python3 tests/faults/damage.py drop-instance build/handoff/netlist/cgra_top_flat.v cgra_row"
command = "make --no-print-directory check-netlist"
says = "netlist check failed: tile_copies"
needs = ["build/handoff/netlist/cgra_top_flat.v"]

[[fault]]
name = "flat_views_spef_off"
build = "python3 tests/faults/damage.py scale-spef build/handoff/spef/cgra_row.spef 2"
command = "make --no-print-directory check-flat-views"
says = "ERROR: flat views check failed"
needs = ["build/handoff/netlist/cgra_top_flat.v", "build/handoff/spef/cgra_row.spef", "build/handoff/spef/cgra_top.spef"]
release = true

[[fault]]
name = "pin_order_swapped"
build = "python3 tests/faults/damage.py swap-pins build/cgra_top_eco1/final.def 'dfe_in_tdata[0]' 'dfe_in_tdata[1]'"
command = "make --no-print-directory check-pin-order"
says = "pin order check: FAIL"
needs = ["build/cgra_top_eco1/final.def"]

[[fault]]
name = "eco_scan_cut_chain"
build = "python3 tests/faults/damage.py cut-scan build/cgra_top_eco1/final.v"
command = "make --no-print-directory check-eco1-scan-top"
says = "passed, 1 failed"
needs = ["build/cgra_row/final.v", "build/cgra_top_eco1/final.v"]
