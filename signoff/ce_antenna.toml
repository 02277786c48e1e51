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

# The extra bench of the top, which holds the partition four times, with the
# runs of the top's configuration other than the two reset runs
[[extra_bench]]
top = "kootenay_ce_extra_tb"
files = ["rtl/ce_sync.v", "rtl/ce_reset_sync.v", "rtl/ce_gold_gen.v", "rtl/ce_re_fanout.v", "rtl/ce_ring_master.v",
         "rtl/ce_readout.v", "rtl/ce_llr_pipe.v", "rtl/kootenay_ce.v", "tb/kootenay_ce_extra_tb.sv"]
inc = ["rtl"]
timescale = "1ns/1ps"
plusargs = ["+test=row +seed=1", "+test=row_read +seed=2", "+test=abandon +seed=3", "+test=abandon +seed=4",
            "+test=mid_re_reset +seed=5", "+test=mid_re_start +seed=6", "+test=mid_re_abandon +seed=7",
            "+test=arrival +seed=13", "+test=second_start +seed=14",
            "+test=mid_re_abandon +seed=7 +fast_from_end=0", "+test=mid_re_abandon +seed=7 +fast_from_end=1",
            "+test=mid_re_abandon +seed=7 +fast_from_end=2", "+test=late_extra +seed=15",
            "+test=completion_tie +seed=20"]

# Power on the sign-off workload, with 2 mW a SRAM. The SRAMs' figures are
# estimates, since their timing view is typical only and charges the clock
# pin whatever the enable.
[[goal]]
figure = "power_mw"
max = 36.0
