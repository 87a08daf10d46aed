# Row tile settings shared by the base and the metal fix

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cgra_row/func.sdc", "constraints/cgra_row/drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgra_row/shift.sdc", "constraints/cgra_row/drivers.sdc"]

# Port budgets against the spine's registers, one set for all eight tiles
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.030, 0.2543]
output_ns = [-0.037, 0.2034]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.030, 2.5]
output_ns = [-0.037, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sample banks, with the project's model in place of the kit's
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Context memory, whose kit model is an empty stub
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Scan chains, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, so only the layout has them"

# Scan enable
[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "the tester holds scan_en for a whole load or capture, and each mode fixes it by case analysis"
