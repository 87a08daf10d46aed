# Top-level settings shared by the base and the metal fix

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cgra_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgra_top/shift.sdc"]

# Functional ports in shift mode, at their functional budgets
[[timing.port]]
name = ["dfe_in_*", "dfe_out_*"]
modes = ["shift"]
input_ns = [0.0, 0.661]
output_ns = [0.0, 0.661]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["l1_in_*", "l1_out_*"]
modes = ["shift"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["axil_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.017]
output_ns = [0.0, 1.017]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan chains, a quarter of the period each way
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2543]
output_ns = [0.0, 0.2543]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and test controls
[[timing.port]]
name = ["clk", "axi_aclk", "rst_n", "axi_aresetn", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"

# Sample banks inside the tiles
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Context memories inside the tiles
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Scan chains, stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, so only the layout has them"

# Reset synchronizers in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "each raw reset clears only the two synchronizer flops of its own domain"

# Test controls
[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "the tester holds scan_en for a whole load or capture and test_mode for a whole test, and each mode fixes both by case analysis"

# Byte address bits of the AXI4-Lite slave, which the specification ignores
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "every register is a 32-bit word, so address bits [1:0] are ignored"

# Each tile's own sign-off power on the workload, SRAMs included, since its
# timing view carries none and the top's drop must see every tile's current
[power]
macro_mw.cgra_row = 20.2
