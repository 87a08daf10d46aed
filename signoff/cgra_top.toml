# Top-level sign-off
include = ["signoff/cgra_top.limits.toml", "flow/cgra_top/power_sources.toml", "signoff/cgra_top_common.toml"]
design = "designs/cgra_top.json"

# Folder of the tile's abstract and timing views
[vars]
tile_views = "build/cgra_row/views"

# Row tile, hardened and placed eight times
[[macro]]
name = "cgra_row"
lef = "$tile_views/cgra_row.lef"
gds = "build/cgra_row/final.gds"
lib = { slow = "$tile_views/cgra_row_SS.lib", typical = "$tile_views/cgra_row_TT.lib", fast = "$tile_views/cgra_row_FF.lib" }

# Netlist and layout of the top flow
[files]
synth = "build/cgra_top/synth/netlist.v"
def = "build/cgra_top/final.def"
gds = "build/cgra_top/final.gds"

# Committed files that the build writes again: bump feed points, bench cases, pictures, pin places and pin orders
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

[[rebuilt]]
committed = "flow/cgra_top/pin_places.tcl"
built = "build/cgra_top/pin_places.tcl"

[[rebuilt]]
committed = "doc/pin_order.rst"
built = "build/handoff/pin_order.rst"

[[rebuilt]]
committed = "doc/pin_order.csv"
built = "build/handoff/pin_order.csv"

# Planted faults, one for each of the project's own checks of the top
# Each damages a copy of a built file or patches a source, and the check that
# make signoff or make handoff runs on that file must fail with the message given.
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
build = "python3 tests/faults/damage.py scale-spef build/cgra_top/final.spef 100 --pin 'u_dfe_in.port_data[0]$_DFF_P_/CLK'"
command = "make --no-print-directory check-targets"
says = "FAIL  clocks/DFE"
needs = ["build/cgra_row/final.def", "build/cgra_top/final.def", "build/cgra_top/final.spef"]

[[fault]]
name = "targets_tile_budget"
build = "python3 tests/faults/damage.py scale-spef build/cgra_top/final.spef 50 --pin 'g_row[0].u_row/ld_addr[0]'"
command = "make --no-print-directory check-targets"
says = "FAIL  budgets/load"
needs = ["build/cgra_row/final.def", "build/cgra_top/final.def", "build/cgra_top/final.spef"]

[[fault]]
name = "targets_outline"
build = "python3 tests/faults/damage.py resize-die build/cgra_top/final.def 54 0"
command = "make --no-print-directory check-targets"
says = "FAIL  outline/cgra_top"
needs = ["build/cgra_row/final.def", "build/cgra_top/final.def", "build/cgra_top/final.spef"]

[[fault]]
name = "targets_spare_reach_top"
build = "python3 tests/faults/damage.py drop-spares build/cgra_top/final.def 'spare_g1[0-4]' xor2"
command = "make --no-print-directory check-targets"
says = "FAIL  spares/reach/cgra_top"
needs = ["build/cgra_row/final.def", "build/cgra_top/final.def", "build/cgra_top/final.spef"]

[[fault]]
name = "targets_spare_on_clock"
build = "python3 tests/faults/damage.py join-scan build/cgra_top/final.def spare_g05_flop_1 CLK --onto CLK"
command = "make --no-print-directory check-targets"
says = "FAIL  spares/clock/cgra_top"
needs = ["build/cgra_row/final.def", "build/cgra_top/final.def", "build/cgra_top/final.spef"]

[[fault]]
name = "assembly_tile_moved"
build = "python3 tests/faults/damage.py move-gds-instance build/cgra_top/final.gds cgra_row 1.0"
command = "make --no-print-directory check-assembly"
says = "assembly check: FAIL"
needs = ["build/cgra_top/final.gds", "build/cgra_row/final.gds", "build/cgra_top/final.def"]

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
build = "python3 tests/faults/damage.py swap-pins build/cgra_top/final.def 'dfe_in_tdata[0]' 'dfe_in_tdata[1]'"
command = "make --no-print-directory check-pin-order"
says = "pin order check: FAIL"
needs = ["build/cgra_top/final.def"]

# Release 3.0's target for the spine's own power, the tiles taken off
[[goal]]
figure = "spine_power_mw"
value = "power_mw - macro_power_mw"
max = 9.50
