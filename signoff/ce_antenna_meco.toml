# Metal-only rehearsal of the partition: the next state of seven registers
# of the descrambler rebuilt from spares, and one of them cloned onto a spare
# flop, on the routed partition of release 1.4, at unchanged function
include = "signoff/ce_antenna.limits.toml"
design = "designs/ce_antenna.json"

# Function is unchanged, so the base's synthesis is the reference.
[files]
synth = "build/ce_antenna/synth.v"
def = "build/meco/ce_antenna/final.def"
gds = "build/meco/ce_antenna/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ce_antenna.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ce_antenna.shift.sdc"]

# Boundary budgets, derived leg by leg in Partition port budgets. Every port
# is registered at the boundary. An input arrives between -10 and 450 ps
# after the mean clock arrival, the early edge set by a spine register
# clocked up to 30 ps before the mean, and an output is valid 450 ps before
# the next edge. The chains reach the top's pins through the spine's buffers
# alone, so their windows are the top's scan budget plus 400 ps of leg.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.030, 2.4]
output_ns = [0.0, 2.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.030, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
input_ns = [-0.010, 0.450]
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

# The extra bench of the top, which holds the partition four times
[[extra_bench]]
top = "kootenay_ce_extra_tb"
files = ["rtl/ce_sync.v", "rtl/ce_reset_sync.v", "rtl/ce_gold_gen.v", "rtl/ce_re_fanout.v", "rtl/ce_ring_master.v",
         "rtl/ce_readout.v", "rtl/ce_llr_pipe.v", "rtl/kootenay_ce.v", "tb/kootenay_ce_extra_tb.sv"]
inc = ["rtl"]
timescale = "1ns/1ps"
plusargs = ["+test=row +seed=1", "+test=row_read +seed=2", "+test=abandon +seed=3", "+test=abandon +seed=4",
            "+test=mid_re_reset +seed=5", "+test=mid_re_start +seed=6", "+test=mid_re_abandon +seed=7"]

# Power on the sign-off workload, with 2 mW a SRAM. The SRAMs' figures are
# estimates, since their timing view is typical only and charges the clock
# pin whatever the enable.
[[goal]]
figure = "power_mw"
max = 36.0

# Every cell of the base stays where it is, and only connections change.
# The change is routed on M2 and M3, but the wires that it takes out of the
# changed nets ran up to M6 (tie nets of the spare groups on M4, and leaf
# nets up to M6), so only the layers above the partition's routing stay
# untouched.
[frozen]
start = "build/ce_antenna/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change: spares are rewired in place, every other net is held as it was, and the changed nets reach down from M6"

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

# Set from the rehearsal's first patch before the first run. The scratch
# route holds every net that the patch did not change, so the figure is the
# changed nets: then 49 whose pins changed (17 of them new) and 5 outputs of
# dead gates taken out. The cones now stop at shared logic and buffers, and
# the patch changes 46 and takes out 5.
[[goal]]
figure = "nets_rerouted"
max = 54
