# Top-level sign-off
include = ["signoff/cgra_top.limits.toml", "flow/cgra_top/power_sources.toml", "signoff/cgra_top_common.toml"]
design = "designs/cgra_top.json"

# Netlist and layout of the top flow
[files]
synth = "build/cgra_top/synth/netlist.v"
def = "build/cgra_top/final.def"
gds = "build/cgra_top/final.gds"

# Committed files that the build writes again: bump feed points, bench cases and pictures
[[rebuilt]]
committed = "flow/cgra_top/power_sources.toml"
built = "build/cgra_top/power_sources.toml"

[[rebuilt]]
committed = "tests/cases/*.hex"
built = "build/cases/*.hex"

[[rebuilt]]
committed = "doc/images/cgra_top_assembly.png"
built = "build/pictures/cgra_top_assembly.png"

[[rebuilt]]
committed = "doc/images/cgra_top_place.png"
built = "build/pictures/cgra_top_place.png"

# Planted faults, one for each of the project's own checks of the top
# Each damages a copy of a built file or patches a source, and the check that
# make signoff runs on that file must fail with the message given. The hand-off
# checks have theirs in the configuration of release 1.1, whose layout they read.
[[fault]]
name = "scan_top_cut_chain"
build = "python3 tests/faults/damage.py cut-scan build/cgra_top/final.v"
command = "make --no-print-directory check-scan-top"
says = "passed, 1 failed"
needs = ["build/cgra_row/final.v", "build/cgra_top/final.v"]

[[fault]]
name = "reset_state_unreset"
patch = "tests/faults/reset_unreset_state.patch"
command = "make --no-print-directory check-reset"
says = "reset check: top FAILED"
needs = ["build/cgra_row/synth/netlist.v"]

[[fault]]
name = "flat_period_cut"
patch = "tests/faults/flat_period.patch"
command = "make --no-print-directory check-flat"
says = "flat timing: FAIL"
needs = ["build/cgra_row/final.v", "build/cgra_row/final.spef", "build/cgra_top/final.v", "build/cgra_top/final.spef"]
release = true

[[fault]]
name = "targets_channel_width"
build = "python3 tests/faults/damage.py move-component build/cgra_top/final.def 'g_row\\[1\\].u_row' 0 6000"
command = "make --no-print-directory check-targets"
says = "FAIL  channels/width"
needs = ["build/cgra_row/final.def", "build/cgra_top/final.def", "build/cgra_top/final.spef"]

[[fault]]
name = "targets_port_register_skew"
build = "python3 tests/faults/damage.py scale-spef build/cgra_top/final.spef 100 --net clknet_leaf_129_clk"
command = "make --no-print-directory check-targets"
says = "FAIL  clocks/DFE"
needs = ["build/cgra_row/final.def", "build/cgra_top/final.def", "build/cgra_top/final.spef"]

[[fault]]
name = "targets_tile_budget"
build = "python3 tests/faults/damage.py scale-spef build/cgra_top/final.spef 50 --net net3164"
command = "make --no-print-directory check-targets"
says = "FAIL  budgets/load"
needs = ["build/cgra_row/final.def", "build/cgra_top/final.def", "build/cgra_top/final.spef"]

[[fault]]
name = "targets_outline"
build = "python3 tests/faults/damage.py resize-die build/cgra_top/final.def 54 0"
command = "make --no-print-directory check-targets"
says = "FAIL  outline/cgra_top"
needs = ["build/cgra_row/final.def", "build/cgra_top/final.def", "build/cgra_top/final.spef"]
