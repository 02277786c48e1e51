# Hardened partition, one per receive antenna
include = "signoff/ce_antenna.limits.toml"
design = "designs/ce_antenna.json"

[files]
synth = "build/ce_antenna/synth.v"
def = "build/ce_antenna/final.def"
gds = "build/ce_antenna/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ce_antenna.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ce_antenna.shift.sdc"]

# Boundary budgets. Every port is registered at the boundary, so an input
# arrives between 20 and 450 ps after the mean clock arrival and an output is
# valid 450 ps before the next edge, which leaves each top-level leg its wire.
# The chains shift at the top's scan budget.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
input_ns = [0.020, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode belongs to the partition's test interface, but nothing inside needs it: the partition's reset arrives synchronous from the spine, whose reset synchronizers are the ones bypassed in scan mode"
