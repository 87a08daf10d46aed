# Row tile sign-off
include = ["signoff/cgra_row.limits.toml", "signoff/cgra_row_common.toml"]
design = "designs/cgra_row.json"

# Netlist and layout of the tile flow
[files]
synth = "build/cgra_row/synth/netlist.v"
def = "build/cgra_row/final.def"
gds = "build/cgra_row/final.gds"

# Committed picture, drawn again from the final layout
[[rebuilt]]
committed = "doc/images/cgra_row.png"
built = "build/pictures/cgra_row.png"

# Planted faults, one for each of the project's own checks of the tile
# Each damages a copy of a built file or patches a source, and the check that
# make signoff runs on that file must fail with the message given.
[[fault]]
name = "floorplan_pin_off_track"
build = "python3 tests/faults/damage.py move-pin build/cgra_row/final.def 'link_in_ctx_addr[0]' 0 10"
command = "make --no-print-directory check-floorplan"
says = "FAIL  tracks/west_column"
needs = ["build/cgra_row/final.def", "build/cgra_row/synth/netlist.v"]

[[fault]]
name = "scan_row_cut_chain"
build = "python3 tests/faults/damage.py cut-scan build/cgra_row/final.v"
command = "make --no-print-directory check-scan-row"
says = "passed, 1 failed"
needs = ["build/cgra_row/final.v"]

[[fault]]
name = "targets_slvt_share"
build = "python3 tests/faults/damage.py reflavour build/cgra_row/final.def R SL"
command = "make --no-print-directory check-targets"
says = "FAIL  slvt/cgra_row"
needs = ["build/cgra_row/final.def", "build/cgra_top/final.def", "build/cgra_top/final.spef"]

[[fault]]
name = "targets_utilization"
patch = "tests/faults/utilization_setting.patch"
command = "make --no-print-directory check-targets"
says = "FAIL  utilization/start"
needs = ["build/cgra_row/final.def", "build/cgra_top/final.def", "build/cgra_top/final.spef"]

[[fault]]
name = "targets_layers"
build = "python3 tests/faults/damage.py relayer build/cgra_row/final.def M6 M7"
command = "make --no-print-directory check-targets"
says = "FAIL  layers/cgra_row"
needs = ["build/cgra_row/final.def", "build/cgra_top/final.def", "build/cgra_top/final.spef"]

[[fault]]
name = "targets_spare_kind_dropped"
build = "python3 tests/faults/damage.py drop-spares build/cgra_row/final.def spare_g00 xor2"
command = "make --no-print-directory check-targets"
says = "FAIL  spares/kinds/cgra_row"
needs = ["build/cgra_row/final.def", "build/cgra_top/final.def", "build/cgra_top/final.spef"]

[[fault]]
name = "targets_spare_reach"
build = "python3 tests/faults/damage.py drop-spares build/cgra_row/final.def 'spare_g0[0-9]' xor2"
command = "make --no-print-directory check-targets"
says = "FAIL  spares/reach/cgra_row"
needs = ["build/cgra_row/final.def", "build/cgra_top/final.def", "build/cgra_top/final.spef"]

[[fault]]
name = "targets_spare_on_chain"
build = "python3 tests/faults/damage.py join-scan build/cgra_row/final.def spare_g00_flop_0 QN"
command = "make --no-print-directory check-targets"
says = "FAIL  spares/chain/cgra_row"
needs = ["build/cgra_row/final.def", "build/cgra_row/reports/3_2_stitch.chains.rpt", "build/cgra_top/final.def", "build/cgra_top/final.spef"]

[[fault]]
name = "targets_spare_count"
build = "python3 tests/faults/damage.py drop-spares build/cgra_row/final.def 'spare_g..' 'nand2|nor2|aoi21|oai21|ao21'"
command = "make --no-print-directory check-targets"
says = "FAIL  spares/count/cgra_row"
needs = ["build/cgra_row/final.def", "build/cgra_top/final.def", "build/cgra_top/final.spef"]

[[fault]]
name = "targets_spare_in_halo"
build = "python3 tests/faults/damage.py move-component build/cgra_row/final.def spare_g17_nand2_0 12000 0"
command = "make --no-print-directory check-targets"
says = "FAIL  spares/keep_out/cgra_row"
needs = ["build/cgra_row/final.def", "build/cgra_top/final.def", "build/cgra_top/final.spef"]

[[fault]]
name = "abstract_pin_moved"
build = "python3 tests/faults/damage.py move-lef-pin build/cgra_row/views/cgra_row.lef 'link_in_ctx_addr[0]' 0.144"
command = "make --no-print-directory check-abstract"
says = "abstract check: FAIL"
needs = ["build/cgra_row/final.def", "build/cgra_row/final.gds", "build/cgra_top/final.def"]

[[fault]]
name = "arcs_fast_view_slow"
build = "python3 tests/faults/damage.py slow-view build/cgra_row/views/cgra_row_SS.lib build/cgra_row/views/cgra_row_FF.lib"
command = "make --no-print-directory check-arcs"
says = "tile arcs check: FAIL at FF"
needs = ["build/cgra_row/final.def", "build/cgra_row/final.spef", "build/cgra_row/final.v"]
release = true

[[fault]]
name = "arming_after_one_edge"
patch = "tests/faults/arming_early.patch"
command = "make --no-print-directory check-arming"
says = "assertion arming: failed:"

# Release 3.0's power target on the locked workload
[[goal]]
figure = "power_mw"
max = 24.40
