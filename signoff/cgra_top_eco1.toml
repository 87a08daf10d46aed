# Top-level sign-off of release 1.1
include = ["signoff/cgra_top.limits.toml"]
design = "designs/cgra_top_eco1.json"

# Function checks run on the patched copies that make eco-source writes. The
# address error checks run inside the registers run and also alone as
# +test=address_errors, because the bench may have twelve runs at most.

# Sample banks inside the tiles
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Context memories inside the tiles
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Scan chains, stitched after placement
# The mutant check also reads this hold, so that a change seen only with the
# clock gates' test enable high is set aside as in release 1.0.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, so only the layout has them"
