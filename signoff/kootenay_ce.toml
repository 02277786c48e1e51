# Top level, four partitions and the spine
include = "signoff/kootenay_ce.limits.toml"
design = "design.json"

[files]
synth = "build/kootenay_ce/synth.v"
def = "build/kootenay_ce/final.def"
gds = "build/kootenay_ce/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "ce_antenna"
lef = "build/ce_antenna/ce_antenna.lef"
gds = "build/ce_antenna/final.gds"
lib = { slow = "build/ce_antenna/ce_antenna_ss.lib", typical = "build/ce_antenna/ce_antenna_tt.lib", fast = "build/ce_antenna/ce_antenna_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/kootenay_ce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kootenay_ce.shift.sdc"]

# Budgets that the specification leaves open: in shift every functional port
# keeps its functional budget. In functional mode the chains carry no data and
# nothing samples them, so they keep 100 ps outside and the rest of the period
# for the chip.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "fft_*"
modes = ["shift"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "hreq_*"
modes = ["shift"]
input_ns = [0.0, 0.405]

[[timing.port]]
name = "llr_in_*"
modes = ["shift"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = "hword_*"
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "llr_out_*"
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 1.6]

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, released through the two-stage reset synchronizers"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "in scan mode the reset pins bypass the synchronizers, so that the tester controls every reset"

# settings and status handshakes between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = [
  "u_ring_master.core_alive",
  "u_ring_master.settings_ack",
  "u_ring_master.status_request",
  "u_ring_master.ring_alive",
  "u_ring_master.settings_request",
  "u_ring_master.status_ack",
]
reason = "out-of-reset levels and four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.settings_transfer", "u_ring_master.status_transfer"]
reason = "held transfer registers, loaded one cycle before the request rises and captured only while the synchronized request is high"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Supply feeds. VDD and VSS bumps stand each on a 50 um grid, the two grids
# half a pitch apart in x and y. Every 16 um pad feeds the three M9 straps of
# its own net under it, at its centre and 6 um to either side. The grid stage
# writes these points to reports/bumps.toml from the straps as laid.
[power]
sources.VDD = [
  ["M9", 27.778, 10.190], ["M9", 27.778, 16.190], ["M9", 27.778, 22.190], ["M9", 34.921, 10.190], ["M9", 34.921, 16.190], ["M9", 34.921, 22.190], ["M9", 42.064, 10.190], ["M9", 42.064, 16.190], ["M9", 42.064, 22.190],
  ["M9", 27.778, 60.190], ["M9", 27.778, 66.190], ["M9", 27.778, 72.190], ["M9", 34.921, 60.190], ["M9", 34.921, 66.190], ["M9", 34.921, 72.190], ["M9", 42.064, 60.190], ["M9", 42.064, 66.190], ["M9", 42.064, 72.190],
  ["M9", 27.778, 110.190], ["M9", 27.778, 116.190], ["M9", 27.778, 122.190], ["M9", 34.921, 110.190], ["M9", 34.921, 116.190], ["M9", 34.921, 122.190], ["M9", 42.064, 110.190], ["M9", 42.064, 116.190], ["M9", 42.064, 122.190],
  ["M9", 27.778, 160.190], ["M9", 27.778, 166.190], ["M9", 27.778, 172.190], ["M9", 34.921, 160.190], ["M9", 34.921, 166.190], ["M9", 34.921, 172.190], ["M9", 42.064, 160.190], ["M9", 42.064, 166.190], ["M9", 42.064, 172.190],
  ["M9", 27.778, 210.190], ["M9", 27.778, 216.190], ["M9", 27.778, 222.190], ["M9", 34.921, 210.190], ["M9", 34.921, 216.190], ["M9", 34.921, 222.190], ["M9", 42.064, 210.190], ["M9", 42.064, 216.190], ["M9", 42.064, 222.190],
  ["M9", 27.778, 260.190], ["M9", 27.778, 266.190], ["M9", 27.778, 272.190], ["M9", 34.921, 260.190], ["M9", 34.921, 266.190], ["M9", 34.921, 272.190], ["M9", 42.064, 260.190], ["M9", 42.064, 266.190], ["M9", 42.064, 272.190],
  ["M9", 27.778, 310.190], ["M9", 27.778, 316.190], ["M9", 27.778, 322.190], ["M9", 34.921, 310.190], ["M9", 34.921, 316.190], ["M9", 34.921, 322.190], ["M9", 42.064, 310.190], ["M9", 42.064, 316.190], ["M9", 42.064, 322.190],
  ["M9", 27.778, 360.190], ["M9", 27.778, 366.190], ["M9", 27.778, 372.190], ["M9", 34.921, 360.190], ["M9", 34.921, 366.190], ["M9", 34.921, 372.190], ["M9", 42.064, 360.190], ["M9", 42.064, 366.190], ["M9", 42.064, 372.190],
  ["M9", 27.778, 410.190], ["M9", 27.778, 416.190], ["M9", 27.778, 422.190], ["M9", 34.921, 410.190], ["M9", 34.921, 416.190], ["M9", 34.921, 422.190], ["M9", 42.064, 410.190], ["M9", 42.064, 416.190], ["M9", 42.064, 422.190],
  ["M9", 77.779, 10.190], ["M9", 77.779, 16.190], ["M9", 77.779, 22.190], ["M9", 84.922, 10.190], ["M9", 84.922, 16.190], ["M9", 84.922, 22.190], ["M9", 92.065, 10.190], ["M9", 92.065, 16.190], ["M9", 92.065, 22.190],
  ["M9", 77.779, 60.190], ["M9", 77.779, 66.190], ["M9", 77.779, 72.190], ["M9", 84.922, 60.190], ["M9", 84.922, 66.190], ["M9", 84.922, 72.190], ["M9", 92.065, 60.190], ["M9", 92.065, 66.190], ["M9", 92.065, 72.190],
  ["M9", 77.779, 110.190], ["M9", 77.779, 116.190], ["M9", 77.779, 122.190], ["M9", 84.922, 110.190], ["M9", 84.922, 116.190], ["M9", 84.922, 122.190], ["M9", 92.065, 110.190], ["M9", 92.065, 116.190], ["M9", 92.065, 122.190],
  ["M9", 77.779, 160.190], ["M9", 77.779, 166.190], ["M9", 77.779, 172.190], ["M9", 84.922, 160.190], ["M9", 84.922, 166.190], ["M9", 84.922, 172.190], ["M9", 92.065, 160.190], ["M9", 92.065, 166.190], ["M9", 92.065, 172.190],
  ["M9", 77.779, 210.190], ["M9", 77.779, 216.190], ["M9", 77.779, 222.190], ["M9", 84.922, 210.190], ["M9", 84.922, 216.190], ["M9", 84.922, 222.190], ["M9", 92.065, 210.190], ["M9", 92.065, 216.190], ["M9", 92.065, 222.190],
  ["M9", 77.779, 260.190], ["M9", 77.779, 266.190], ["M9", 77.779, 272.190], ["M9", 84.922, 260.190], ["M9", 84.922, 266.190], ["M9", 84.922, 272.190], ["M9", 92.065, 260.190], ["M9", 92.065, 266.190], ["M9", 92.065, 272.190],
  ["M9", 77.779, 310.190], ["M9", 77.779, 316.190], ["M9", 77.779, 322.190], ["M9", 84.922, 310.190], ["M9", 84.922, 316.190], ["M9", 84.922, 322.190], ["M9", 92.065, 310.190], ["M9", 92.065, 316.190], ["M9", 92.065, 322.190],
  ["M9", 77.779, 360.190], ["M9", 77.779, 366.190], ["M9", 77.779, 372.190], ["M9", 84.922, 360.190], ["M9", 84.922, 366.190], ["M9", 84.922, 372.190], ["M9", 92.065, 360.190], ["M9", 92.065, 366.190], ["M9", 92.065, 372.190],
  ["M9", 77.779, 410.190], ["M9", 77.779, 416.190], ["M9", 77.779, 422.190], ["M9", 84.922, 410.190], ["M9", 84.922, 416.190], ["M9", 84.922, 422.190], ["M9", 92.065, 410.190], ["M9", 92.065, 416.190], ["M9", 92.065, 422.190],
  ["M9", 127.780, 10.190], ["M9", 127.780, 16.190], ["M9", 127.780, 22.190], ["M9", 134.923, 10.190], ["M9", 134.923, 16.190], ["M9", 134.923, 22.190], ["M9", 142.066, 10.190], ["M9", 142.066, 16.190], ["M9", 142.066, 22.190],
  ["M9", 127.780, 60.190], ["M9", 127.780, 66.190], ["M9", 127.780, 72.190], ["M9", 134.923, 60.190], ["M9", 134.923, 66.190], ["M9", 134.923, 72.190], ["M9", 142.066, 60.190], ["M9", 142.066, 66.190], ["M9", 142.066, 72.190],
  ["M9", 127.780, 110.190], ["M9", 127.780, 116.190], ["M9", 127.780, 122.190], ["M9", 134.923, 110.190], ["M9", 134.923, 116.190], ["M9", 134.923, 122.190], ["M9", 142.066, 110.190], ["M9", 142.066, 116.190], ["M9", 142.066, 122.190],
  ["M9", 127.780, 160.190], ["M9", 127.780, 166.190], ["M9", 127.780, 172.190], ["M9", 134.923, 160.190], ["M9", 134.923, 166.190], ["M9", 134.923, 172.190], ["M9", 142.066, 160.190], ["M9", 142.066, 166.190], ["M9", 142.066, 172.190],
  ["M9", 127.780, 210.190], ["M9", 127.780, 216.190], ["M9", 127.780, 222.190], ["M9", 134.923, 210.190], ["M9", 134.923, 216.190], ["M9", 134.923, 222.190], ["M9", 142.066, 210.190], ["M9", 142.066, 216.190], ["M9", 142.066, 222.190],
  ["M9", 127.780, 260.190], ["M9", 127.780, 266.190], ["M9", 127.780, 272.190], ["M9", 134.923, 260.190], ["M9", 134.923, 266.190], ["M9", 134.923, 272.190], ["M9", 142.066, 260.190], ["M9", 142.066, 266.190], ["M9", 142.066, 272.190],
  ["M9", 127.780, 310.190], ["M9", 127.780, 316.190], ["M9", 127.780, 322.190], ["M9", 134.923, 310.190], ["M9", 134.923, 316.190], ["M9", 134.923, 322.190], ["M9", 142.066, 310.190], ["M9", 142.066, 316.190], ["M9", 142.066, 322.190],
  ["M9", 127.780, 360.190], ["M9", 127.780, 366.190], ["M9", 127.780, 372.190], ["M9", 134.923, 360.190], ["M9", 134.923, 366.190], ["M9", 134.923, 372.190], ["M9", 142.066, 360.190], ["M9", 142.066, 366.190], ["M9", 142.066, 372.190],
  ["M9", 127.780, 410.190], ["M9", 127.780, 416.190], ["M9", 127.780, 422.190], ["M9", 134.923, 410.190], ["M9", 134.923, 416.190], ["M9", 134.923, 422.190], ["M9", 142.066, 410.190], ["M9", 142.066, 416.190], ["M9", 142.066, 422.190],
  ["M9", 177.781, 10.190], ["M9", 177.781, 16.190], ["M9", 177.781, 22.190], ["M9", 184.924, 10.190], ["M9", 184.924, 16.190], ["M9", 184.924, 22.190], ["M9", 192.067, 10.190], ["M9", 192.067, 16.190], ["M9", 192.067, 22.190],
  ["M9", 177.781, 60.190], ["M9", 177.781, 66.190], ["M9", 177.781, 72.190], ["M9", 184.924, 60.190], ["M9", 184.924, 66.190], ["M9", 184.924, 72.190], ["M9", 192.067, 60.190], ["M9", 192.067, 66.190], ["M9", 192.067, 72.190],
  ["M9", 177.781, 110.190], ["M9", 177.781, 116.190], ["M9", 177.781, 122.190], ["M9", 184.924, 110.190], ["M9", 184.924, 116.190], ["M9", 184.924, 122.190], ["M9", 192.067, 110.190], ["M9", 192.067, 116.190], ["M9", 192.067, 122.190],
  ["M9", 177.781, 160.190], ["M9", 177.781, 166.190], ["M9", 177.781, 172.190], ["M9", 184.924, 160.190], ["M9", 184.924, 166.190], ["M9", 184.924, 172.190], ["M9", 192.067, 160.190], ["M9", 192.067, 166.190], ["M9", 192.067, 172.190],
  ["M9", 177.781, 210.190], ["M9", 177.781, 216.190], ["M9", 177.781, 222.190], ["M9", 184.924, 210.190], ["M9", 184.924, 216.190], ["M9", 184.924, 222.190], ["M9", 192.067, 210.190], ["M9", 192.067, 216.190], ["M9", 192.067, 222.190],
  ["M9", 177.781, 260.190], ["M9", 177.781, 266.190], ["M9", 177.781, 272.190], ["M9", 184.924, 260.190], ["M9", 184.924, 266.190], ["M9", 184.924, 272.190], ["M9", 192.067, 260.190], ["M9", 192.067, 266.190], ["M9", 192.067, 272.190],
  ["M9", 177.781, 310.190], ["M9", 177.781, 316.190], ["M9", 177.781, 322.190], ["M9", 184.924, 310.190], ["M9", 184.924, 316.190], ["M9", 184.924, 322.190], ["M9", 192.067, 310.190], ["M9", 192.067, 316.190], ["M9", 192.067, 322.190],
  ["M9", 177.781, 360.190], ["M9", 177.781, 366.190], ["M9", 177.781, 372.190], ["M9", 184.924, 360.190], ["M9", 184.924, 366.190], ["M9", 184.924, 372.190], ["M9", 192.067, 360.190], ["M9", 192.067, 366.190], ["M9", 192.067, 372.190],
  ["M9", 177.781, 410.190], ["M9", 177.781, 416.190], ["M9", 177.781, 422.190], ["M9", 184.924, 410.190], ["M9", 184.924, 416.190], ["M9", 184.924, 422.190], ["M9", 192.067, 410.190], ["M9", 192.067, 416.190], ["M9", 192.067, 422.190],
  ["M9", 227.782, 10.190], ["M9", 227.782, 16.190], ["M9", 227.782, 22.190], ["M9", 234.925, 10.190], ["M9", 234.925, 16.190], ["M9", 234.925, 22.190], ["M9", 242.068, 10.190], ["M9", 242.068, 16.190], ["M9", 242.068, 22.190],
  ["M9", 227.782, 60.190], ["M9", 227.782, 66.190], ["M9", 227.782, 72.190], ["M9", 234.925, 60.190], ["M9", 234.925, 66.190], ["M9", 234.925, 72.190], ["M9", 242.068, 60.190], ["M9", 242.068, 66.190], ["M9", 242.068, 72.190],
  ["M9", 227.782, 110.190], ["M9", 227.782, 116.190], ["M9", 227.782, 122.190], ["M9", 234.925, 110.190], ["M9", 234.925, 116.190], ["M9", 234.925, 122.190], ["M9", 242.068, 110.190], ["M9", 242.068, 116.190], ["M9", 242.068, 122.190],
  ["M9", 227.782, 160.190], ["M9", 227.782, 166.190], ["M9", 227.782, 172.190], ["M9", 234.925, 160.190], ["M9", 234.925, 166.190], ["M9", 234.925, 172.190], ["M9", 242.068, 160.190], ["M9", 242.068, 166.190], ["M9", 242.068, 172.190],
  ["M9", 227.782, 210.190], ["M9", 227.782, 216.190], ["M9", 227.782, 222.190], ["M9", 234.925, 210.190], ["M9", 234.925, 216.190], ["M9", 234.925, 222.190], ["M9", 242.068, 210.190], ["M9", 242.068, 216.190], ["M9", 242.068, 222.190],
  ["M9", 227.782, 260.190], ["M9", 227.782, 266.190], ["M9", 227.782, 272.190], ["M9", 234.925, 260.190], ["M9", 234.925, 266.190], ["M9", 234.925, 272.190], ["M9", 242.068, 260.190], ["M9", 242.068, 266.190], ["M9", 242.068, 272.190],
  ["M9", 227.782, 310.190], ["M9", 227.782, 316.190], ["M9", 227.782, 322.190], ["M9", 234.925, 310.190], ["M9", 234.925, 316.190], ["M9", 234.925, 322.190], ["M9", 242.068, 310.190], ["M9", 242.068, 316.190], ["M9", 242.068, 322.190],
  ["M9", 227.782, 360.190], ["M9", 227.782, 366.190], ["M9", 227.782, 372.190], ["M9", 234.925, 360.190], ["M9", 234.925, 366.190], ["M9", 234.925, 372.190], ["M9", 242.068, 360.190], ["M9", 242.068, 366.190], ["M9", 242.068, 372.190],
  ["M9", 227.782, 410.190], ["M9", 227.782, 416.190], ["M9", 227.782, 422.190], ["M9", 234.925, 410.190], ["M9", 234.925, 416.190], ["M9", 234.925, 422.190], ["M9", 242.068, 410.190], ["M9", 242.068, 416.190], ["M9", 242.068, 422.190],
  ["M9", 277.783, 10.190], ["M9", 277.783, 16.190], ["M9", 277.783, 22.190], ["M9", 284.926, 10.190], ["M9", 284.926, 16.190], ["M9", 284.926, 22.190], ["M9", 292.069, 10.190], ["M9", 292.069, 16.190], ["M9", 292.069, 22.190],
  ["M9", 277.783, 60.190], ["M9", 277.783, 66.190], ["M9", 277.783, 72.190], ["M9", 284.926, 60.190], ["M9", 284.926, 66.190], ["M9", 284.926, 72.190], ["M9", 292.069, 60.190], ["M9", 292.069, 66.190], ["M9", 292.069, 72.190],
  ["M9", 277.783, 110.190], ["M9", 277.783, 116.190], ["M9", 277.783, 122.190], ["M9", 284.926, 110.190], ["M9", 284.926, 116.190], ["M9", 284.926, 122.190], ["M9", 292.069, 110.190], ["M9", 292.069, 116.190], ["M9", 292.069, 122.190],
  ["M9", 277.783, 160.190], ["M9", 277.783, 166.190], ["M9", 277.783, 172.190], ["M9", 284.926, 160.190], ["M9", 284.926, 166.190], ["M9", 284.926, 172.190], ["M9", 292.069, 160.190], ["M9", 292.069, 166.190], ["M9", 292.069, 172.190],
  ["M9", 277.783, 210.190], ["M9", 277.783, 216.190], ["M9", 277.783, 222.190], ["M9", 284.926, 210.190], ["M9", 284.926, 216.190], ["M9", 284.926, 222.190], ["M9", 292.069, 210.190], ["M9", 292.069, 216.190], ["M9", 292.069, 222.190],
  ["M9", 277.783, 260.190], ["M9", 277.783, 266.190], ["M9", 277.783, 272.190], ["M9", 284.926, 260.190], ["M9", 284.926, 266.190], ["M9", 284.926, 272.190], ["M9", 292.069, 260.190], ["M9", 292.069, 266.190], ["M9", 292.069, 272.190],
  ["M9", 277.783, 310.190], ["M9", 277.783, 316.190], ["M9", 277.783, 322.190], ["M9", 284.926, 310.190], ["M9", 284.926, 316.190], ["M9", 284.926, 322.190], ["M9", 292.069, 310.190], ["M9", 292.069, 316.190], ["M9", 292.069, 322.190],
  ["M9", 277.783, 360.190], ["M9", 277.783, 366.190], ["M9", 277.783, 372.190], ["M9", 284.926, 360.190], ["M9", 284.926, 366.190], ["M9", 284.926, 372.190], ["M9", 292.069, 360.190], ["M9", 292.069, 366.190], ["M9", 292.069, 372.190],
  ["M9", 277.783, 410.190], ["M9", 277.783, 416.190], ["M9", 277.783, 422.190], ["M9", 284.926, 410.190], ["M9", 284.926, 416.190], ["M9", 284.926, 422.190], ["M9", 292.069, 410.190], ["M9", 292.069, 416.190], ["M9", 292.069, 422.190],
]
sources.VSS = [
  ["M9", 9.920, 35.190], ["M9", 9.920, 41.190], ["M9", 9.920, 47.190], ["M9", 17.063, 35.190], ["M9", 17.063, 41.190], ["M9", 17.063, 47.190],
  ["M9", 9.920, 85.190], ["M9", 9.920, 91.190], ["M9", 9.920, 97.190], ["M9", 17.063, 85.190], ["M9", 17.063, 91.190], ["M9", 17.063, 97.190],
  ["M9", 9.920, 135.190], ["M9", 9.920, 141.190], ["M9", 9.920, 147.190], ["M9", 17.063, 135.190], ["M9", 17.063, 141.190], ["M9", 17.063, 147.190],
  ["M9", 9.920, 185.190], ["M9", 9.920, 191.190], ["M9", 9.920, 197.190], ["M9", 17.063, 185.190], ["M9", 17.063, 191.190], ["M9", 17.063, 197.190],
  ["M9", 9.920, 235.190], ["M9", 9.920, 241.190], ["M9", 9.920, 247.190], ["M9", 17.063, 235.190], ["M9", 17.063, 241.190], ["M9", 17.063, 247.190],
  ["M9", 9.920, 285.190], ["M9", 9.920, 291.190], ["M9", 9.920, 297.190], ["M9", 17.063, 285.190], ["M9", 17.063, 291.190], ["M9", 17.063, 297.190],
  ["M9", 9.920, 335.190], ["M9", 9.920, 341.190], ["M9", 9.920, 347.190], ["M9", 17.063, 335.190], ["M9", 17.063, 341.190], ["M9", 17.063, 347.190],
  ["M9", 9.920, 385.190], ["M9", 9.920, 391.190], ["M9", 9.920, 397.190], ["M9", 17.063, 385.190], ["M9", 17.063, 391.190], ["M9", 17.063, 397.190],
  ["M9", 9.920, 435.190], ["M9", 9.920, 441.190], ["M9", 9.920, 447.190], ["M9", 17.063, 435.190], ["M9", 17.063, 441.190], ["M9", 17.063, 447.190],
  ["M9", 52.778, 35.190], ["M9", 52.778, 41.190], ["M9", 52.778, 47.190], ["M9", 59.921, 35.190], ["M9", 59.921, 41.190], ["M9", 59.921, 47.190], ["M9", 67.064, 35.190], ["M9", 67.064, 41.190], ["M9", 67.064, 47.190],
  ["M9", 52.778, 85.190], ["M9", 52.778, 91.190], ["M9", 52.778, 97.190], ["M9", 59.921, 85.190], ["M9", 59.921, 91.190], ["M9", 59.921, 97.190], ["M9", 67.064, 85.190], ["M9", 67.064, 91.190], ["M9", 67.064, 97.190],
  ["M9", 52.778, 135.190], ["M9", 52.778, 141.190], ["M9", 52.778, 147.190], ["M9", 59.921, 135.190], ["M9", 59.921, 141.190], ["M9", 59.921, 147.190], ["M9", 67.064, 135.190], ["M9", 67.064, 141.190], ["M9", 67.064, 147.190],
  ["M9", 52.778, 185.190], ["M9", 52.778, 191.190], ["M9", 52.778, 197.190], ["M9", 59.921, 185.190], ["M9", 59.921, 191.190], ["M9", 59.921, 197.190], ["M9", 67.064, 185.190], ["M9", 67.064, 191.190], ["M9", 67.064, 197.190],
  ["M9", 52.778, 235.190], ["M9", 52.778, 241.190], ["M9", 52.778, 247.190], ["M9", 59.921, 235.190], ["M9", 59.921, 241.190], ["M9", 59.921, 247.190], ["M9", 67.064, 235.190], ["M9", 67.064, 241.190], ["M9", 67.064, 247.190],
  ["M9", 52.778, 285.190], ["M9", 52.778, 291.190], ["M9", 52.778, 297.190], ["M9", 59.921, 285.190], ["M9", 59.921, 291.190], ["M9", 59.921, 297.190], ["M9", 67.064, 285.190], ["M9", 67.064, 291.190], ["M9", 67.064, 297.190],
  ["M9", 52.778, 335.190], ["M9", 52.778, 341.190], ["M9", 52.778, 347.190], ["M9", 59.921, 335.190], ["M9", 59.921, 341.190], ["M9", 59.921, 347.190], ["M9", 67.064, 335.190], ["M9", 67.064, 341.190], ["M9", 67.064, 347.190],
  ["M9", 52.778, 385.190], ["M9", 52.778, 391.190], ["M9", 52.778, 397.190], ["M9", 59.921, 385.190], ["M9", 59.921, 391.190], ["M9", 59.921, 397.190], ["M9", 67.064, 385.190], ["M9", 67.064, 391.190], ["M9", 67.064, 397.190],
  ["M9", 52.778, 435.190], ["M9", 52.778, 441.190], ["M9", 52.778, 447.190], ["M9", 59.921, 435.190], ["M9", 59.921, 441.190], ["M9", 59.921, 447.190], ["M9", 67.064, 435.190], ["M9", 67.064, 441.190], ["M9", 67.064, 447.190],
  ["M9", 102.779, 35.190], ["M9", 102.779, 41.190], ["M9", 102.779, 47.190], ["M9", 109.922, 35.190], ["M9", 109.922, 41.190], ["M9", 109.922, 47.190], ["M9", 117.065, 35.190], ["M9", 117.065, 41.190], ["M9", 117.065, 47.190],
  ["M9", 102.779, 85.190], ["M9", 102.779, 91.190], ["M9", 102.779, 97.190], ["M9", 109.922, 85.190], ["M9", 109.922, 91.190], ["M9", 109.922, 97.190], ["M9", 117.065, 85.190], ["M9", 117.065, 91.190], ["M9", 117.065, 97.190],
  ["M9", 102.779, 135.190], ["M9", 102.779, 141.190], ["M9", 102.779, 147.190], ["M9", 109.922, 135.190], ["M9", 109.922, 141.190], ["M9", 109.922, 147.190], ["M9", 117.065, 135.190], ["M9", 117.065, 141.190], ["M9", 117.065, 147.190],
  ["M9", 102.779, 185.190], ["M9", 102.779, 191.190], ["M9", 102.779, 197.190], ["M9", 109.922, 185.190], ["M9", 109.922, 191.190], ["M9", 109.922, 197.190], ["M9", 117.065, 185.190], ["M9", 117.065, 191.190], ["M9", 117.065, 197.190],
  ["M9", 102.779, 235.190], ["M9", 102.779, 241.190], ["M9", 102.779, 247.190], ["M9", 109.922, 235.190], ["M9", 109.922, 241.190], ["M9", 109.922, 247.190], ["M9", 117.065, 235.190], ["M9", 117.065, 241.190], ["M9", 117.065, 247.190],
  ["M9", 102.779, 285.190], ["M9", 102.779, 291.190], ["M9", 102.779, 297.190], ["M9", 109.922, 285.190], ["M9", 109.922, 291.190], ["M9", 109.922, 297.190], ["M9", 117.065, 285.190], ["M9", 117.065, 291.190], ["M9", 117.065, 297.190],
  ["M9", 102.779, 335.190], ["M9", 102.779, 341.190], ["M9", 102.779, 347.190], ["M9", 109.922, 335.190], ["M9", 109.922, 341.190], ["M9", 109.922, 347.190], ["M9", 117.065, 335.190], ["M9", 117.065, 341.190], ["M9", 117.065, 347.190],
  ["M9", 102.779, 385.190], ["M9", 102.779, 391.190], ["M9", 102.779, 397.190], ["M9", 109.922, 385.190], ["M9", 109.922, 391.190], ["M9", 109.922, 397.190], ["M9", 117.065, 385.190], ["M9", 117.065, 391.190], ["M9", 117.065, 397.190],
  ["M9", 102.779, 435.190], ["M9", 102.779, 441.190], ["M9", 102.779, 447.190], ["M9", 109.922, 435.190], ["M9", 109.922, 441.190], ["M9", 109.922, 447.190], ["M9", 117.065, 435.190], ["M9", 117.065, 441.190], ["M9", 117.065, 447.190],
  ["M9", 152.780, 35.190], ["M9", 152.780, 41.190], ["M9", 152.780, 47.190], ["M9", 159.923, 35.190], ["M9", 159.923, 41.190], ["M9", 159.923, 47.190], ["M9", 167.066, 35.190], ["M9", 167.066, 41.190], ["M9", 167.066, 47.190],
  ["M9", 152.780, 85.190], ["M9", 152.780, 91.190], ["M9", 152.780, 97.190], ["M9", 159.923, 85.190], ["M9", 159.923, 91.190], ["M9", 159.923, 97.190], ["M9", 167.066, 85.190], ["M9", 167.066, 91.190], ["M9", 167.066, 97.190],
  ["M9", 152.780, 135.190], ["M9", 152.780, 141.190], ["M9", 152.780, 147.190], ["M9", 159.923, 135.190], ["M9", 159.923, 141.190], ["M9", 159.923, 147.190], ["M9", 167.066, 135.190], ["M9", 167.066, 141.190], ["M9", 167.066, 147.190],
  ["M9", 152.780, 185.190], ["M9", 152.780, 191.190], ["M9", 152.780, 197.190], ["M9", 159.923, 185.190], ["M9", 159.923, 191.190], ["M9", 159.923, 197.190], ["M9", 167.066, 185.190], ["M9", 167.066, 191.190], ["M9", 167.066, 197.190],
  ["M9", 152.780, 235.190], ["M9", 152.780, 241.190], ["M9", 152.780, 247.190], ["M9", 159.923, 235.190], ["M9", 159.923, 241.190], ["M9", 159.923, 247.190], ["M9", 167.066, 235.190], ["M9", 167.066, 241.190], ["M9", 167.066, 247.190],
  ["M9", 152.780, 285.190], ["M9", 152.780, 291.190], ["M9", 152.780, 297.190], ["M9", 159.923, 285.190], ["M9", 159.923, 291.190], ["M9", 159.923, 297.190], ["M9", 167.066, 285.190], ["M9", 167.066, 291.190], ["M9", 167.066, 297.190],
  ["M9", 152.780, 335.190], ["M9", 152.780, 341.190], ["M9", 152.780, 347.190], ["M9", 159.923, 335.190], ["M9", 159.923, 341.190], ["M9", 159.923, 347.190], ["M9", 167.066, 335.190], ["M9", 167.066, 341.190], ["M9", 167.066, 347.190],
  ["M9", 152.780, 385.190], ["M9", 152.780, 391.190], ["M9", 152.780, 397.190], ["M9", 159.923, 385.190], ["M9", 159.923, 391.190], ["M9", 159.923, 397.190], ["M9", 167.066, 385.190], ["M9", 167.066, 391.190], ["M9", 167.066, 397.190],
  ["M9", 152.780, 435.190], ["M9", 152.780, 441.190], ["M9", 152.780, 447.190], ["M9", 159.923, 435.190], ["M9", 159.923, 441.190], ["M9", 159.923, 447.190], ["M9", 167.066, 435.190], ["M9", 167.066, 441.190], ["M9", 167.066, 447.190],
  ["M9", 202.781, 35.190], ["M9", 202.781, 41.190], ["M9", 202.781, 47.190], ["M9", 209.924, 35.190], ["M9", 209.924, 41.190], ["M9", 209.924, 47.190], ["M9", 217.067, 35.190], ["M9", 217.067, 41.190], ["M9", 217.067, 47.190],
  ["M9", 202.781, 85.190], ["M9", 202.781, 91.190], ["M9", 202.781, 97.190], ["M9", 209.924, 85.190], ["M9", 209.924, 91.190], ["M9", 209.924, 97.190], ["M9", 217.067, 85.190], ["M9", 217.067, 91.190], ["M9", 217.067, 97.190],
  ["M9", 202.781, 135.190], ["M9", 202.781, 141.190], ["M9", 202.781, 147.190], ["M9", 209.924, 135.190], ["M9", 209.924, 141.190], ["M9", 209.924, 147.190], ["M9", 217.067, 135.190], ["M9", 217.067, 141.190], ["M9", 217.067, 147.190],
  ["M9", 202.781, 185.190], ["M9", 202.781, 191.190], ["M9", 202.781, 197.190], ["M9", 209.924, 185.190], ["M9", 209.924, 191.190], ["M9", 209.924, 197.190], ["M9", 217.067, 185.190], ["M9", 217.067, 191.190], ["M9", 217.067, 197.190],
  ["M9", 202.781, 235.190], ["M9", 202.781, 241.190], ["M9", 202.781, 247.190], ["M9", 209.924, 235.190], ["M9", 209.924, 241.190], ["M9", 209.924, 247.190], ["M9", 217.067, 235.190], ["M9", 217.067, 241.190], ["M9", 217.067, 247.190],
  ["M9", 202.781, 285.190], ["M9", 202.781, 291.190], ["M9", 202.781, 297.190], ["M9", 209.924, 285.190], ["M9", 209.924, 291.190], ["M9", 209.924, 297.190], ["M9", 217.067, 285.190], ["M9", 217.067, 291.190], ["M9", 217.067, 297.190],
  ["M9", 202.781, 335.190], ["M9", 202.781, 341.190], ["M9", 202.781, 347.190], ["M9", 209.924, 335.190], ["M9", 209.924, 341.190], ["M9", 209.924, 347.190], ["M9", 217.067, 335.190], ["M9", 217.067, 341.190], ["M9", 217.067, 347.190],
  ["M9", 202.781, 385.190], ["M9", 202.781, 391.190], ["M9", 202.781, 397.190], ["M9", 209.924, 385.190], ["M9", 209.924, 391.190], ["M9", 209.924, 397.190], ["M9", 217.067, 385.190], ["M9", 217.067, 391.190], ["M9", 217.067, 397.190],
  ["M9", 202.781, 435.190], ["M9", 202.781, 441.190], ["M9", 202.781, 447.190], ["M9", 209.924, 435.190], ["M9", 209.924, 441.190], ["M9", 209.924, 447.190], ["M9", 217.067, 435.190], ["M9", 217.067, 441.190], ["M9", 217.067, 447.190],
  ["M9", 252.782, 35.190], ["M9", 252.782, 41.190], ["M9", 252.782, 47.190], ["M9", 259.925, 35.190], ["M9", 259.925, 41.190], ["M9", 259.925, 47.190], ["M9", 267.068, 35.190], ["M9", 267.068, 41.190], ["M9", 267.068, 47.190],
  ["M9", 252.782, 85.190], ["M9", 252.782, 91.190], ["M9", 252.782, 97.190], ["M9", 259.925, 85.190], ["M9", 259.925, 91.190], ["M9", 259.925, 97.190], ["M9", 267.068, 85.190], ["M9", 267.068, 91.190], ["M9", 267.068, 97.190],
  ["M9", 252.782, 135.190], ["M9", 252.782, 141.190], ["M9", 252.782, 147.190], ["M9", 259.925, 135.190], ["M9", 259.925, 141.190], ["M9", 259.925, 147.190], ["M9", 267.068, 135.190], ["M9", 267.068, 141.190], ["M9", 267.068, 147.190],
  ["M9", 252.782, 185.190], ["M9", 252.782, 191.190], ["M9", 252.782, 197.190], ["M9", 259.925, 185.190], ["M9", 259.925, 191.190], ["M9", 259.925, 197.190], ["M9", 267.068, 185.190], ["M9", 267.068, 191.190], ["M9", 267.068, 197.190],
  ["M9", 252.782, 235.190], ["M9", 252.782, 241.190], ["M9", 252.782, 247.190], ["M9", 259.925, 235.190], ["M9", 259.925, 241.190], ["M9", 259.925, 247.190], ["M9", 267.068, 235.190], ["M9", 267.068, 241.190], ["M9", 267.068, 247.190],
  ["M9", 252.782, 285.190], ["M9", 252.782, 291.190], ["M9", 252.782, 297.190], ["M9", 259.925, 285.190], ["M9", 259.925, 291.190], ["M9", 259.925, 297.190], ["M9", 267.068, 285.190], ["M9", 267.068, 291.190], ["M9", 267.068, 297.190],
  ["M9", 252.782, 335.190], ["M9", 252.782, 341.190], ["M9", 252.782, 347.190], ["M9", 259.925, 335.190], ["M9", 259.925, 341.190], ["M9", 259.925, 347.190], ["M9", 267.068, 335.190], ["M9", 267.068, 341.190], ["M9", 267.068, 347.190],
  ["M9", 252.782, 385.190], ["M9", 252.782, 391.190], ["M9", 252.782, 397.190], ["M9", 259.925, 385.190], ["M9", 259.925, 391.190], ["M9", 259.925, 397.190], ["M9", 267.068, 385.190], ["M9", 267.068, 391.190], ["M9", 267.068, 397.190],
  ["M9", 252.782, 435.190], ["M9", 252.782, 441.190], ["M9", 252.782, 447.190], ["M9", 259.925, 435.190], ["M9", 259.925, 441.190], ["M9", 259.925, 447.190], ["M9", 267.068, 435.190], ["M9", 267.068, 441.190], ["M9", 267.068, 447.190],
]
