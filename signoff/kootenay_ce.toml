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
  ["M9", 17.679, 43.720], ["M9", 17.679, 49.720], ["M9", 17.679, 55.720], ["M9", 24.822, 43.720], ["M9", 24.822, 49.720], ["M9", 24.822, 55.720], ["M9", 31.965, 43.720], ["M9", 31.965, 49.720], ["M9", 31.965, 55.720],
  ["M9", 17.679, 93.720], ["M9", 17.679, 99.720], ["M9", 17.679, 105.720], ["M9", 24.822, 93.720], ["M9", 24.822, 99.720], ["M9", 24.822, 105.720], ["M9", 31.965, 93.720], ["M9", 31.965, 99.720], ["M9", 31.965, 105.720],
  ["M9", 17.679, 143.720], ["M9", 17.679, 149.720], ["M9", 17.679, 155.720], ["M9", 24.822, 143.720], ["M9", 24.822, 149.720], ["M9", 24.822, 155.720], ["M9", 31.965, 143.720], ["M9", 31.965, 149.720], ["M9", 31.965, 155.720],
  ["M9", 17.679, 193.720], ["M9", 17.679, 199.720], ["M9", 17.679, 205.720], ["M9", 24.822, 193.720], ["M9", 24.822, 199.720], ["M9", 24.822, 205.720], ["M9", 31.965, 193.720], ["M9", 31.965, 199.720], ["M9", 31.965, 205.720],
  ["M9", 17.679, 243.720], ["M9", 17.679, 249.720], ["M9", 17.679, 255.720], ["M9", 24.822, 243.720], ["M9", 24.822, 249.720], ["M9", 24.822, 255.720], ["M9", 31.965, 243.720], ["M9", 31.965, 249.720], ["M9", 31.965, 255.720],
  ["M9", 17.679, 293.720], ["M9", 17.679, 299.720], ["M9", 17.679, 305.720], ["M9", 24.822, 293.720], ["M9", 24.822, 299.720], ["M9", 24.822, 305.720], ["M9", 31.965, 293.720], ["M9", 31.965, 299.720], ["M9", 31.965, 305.720],
  ["M9", 17.679, 343.720], ["M9", 17.679, 349.720], ["M9", 17.679, 355.720], ["M9", 24.822, 343.720], ["M9", 24.822, 349.720], ["M9", 24.822, 355.720], ["M9", 31.965, 343.720], ["M9", 31.965, 349.720], ["M9", 31.965, 355.720],
  ["M9", 17.679, 393.720], ["M9", 17.679, 399.720], ["M9", 17.679, 405.720], ["M9", 24.822, 393.720], ["M9", 24.822, 399.720], ["M9", 24.822, 405.720], ["M9", 31.965, 393.720], ["M9", 31.965, 399.720], ["M9", 31.965, 405.720],
  ["M9", 67.680, 43.720], ["M9", 67.680, 49.720], ["M9", 67.680, 55.720], ["M9", 74.823, 43.720], ["M9", 74.823, 49.720], ["M9", 74.823, 55.720], ["M9", 81.966, 43.720], ["M9", 81.966, 49.720], ["M9", 81.966, 55.720],
  ["M9", 67.680, 93.720], ["M9", 67.680, 99.720], ["M9", 67.680, 105.720], ["M9", 74.823, 93.720], ["M9", 74.823, 99.720], ["M9", 74.823, 105.720], ["M9", 81.966, 93.720], ["M9", 81.966, 99.720], ["M9", 81.966, 105.720],
  ["M9", 67.680, 143.720], ["M9", 67.680, 149.720], ["M9", 67.680, 155.720], ["M9", 74.823, 143.720], ["M9", 74.823, 149.720], ["M9", 74.823, 155.720], ["M9", 81.966, 143.720], ["M9", 81.966, 149.720], ["M9", 81.966, 155.720],
  ["M9", 67.680, 193.720], ["M9", 67.680, 199.720], ["M9", 67.680, 205.720], ["M9", 74.823, 193.720], ["M9", 74.823, 199.720], ["M9", 74.823, 205.720], ["M9", 81.966, 193.720], ["M9", 81.966, 199.720], ["M9", 81.966, 205.720],
  ["M9", 67.680, 243.720], ["M9", 67.680, 249.720], ["M9", 67.680, 255.720], ["M9", 74.823, 243.720], ["M9", 74.823, 249.720], ["M9", 74.823, 255.720], ["M9", 81.966, 243.720], ["M9", 81.966, 249.720], ["M9", 81.966, 255.720],
  ["M9", 67.680, 293.720], ["M9", 67.680, 299.720], ["M9", 67.680, 305.720], ["M9", 74.823, 293.720], ["M9", 74.823, 299.720], ["M9", 74.823, 305.720], ["M9", 81.966, 293.720], ["M9", 81.966, 299.720], ["M9", 81.966, 305.720],
  ["M9", 67.680, 343.720], ["M9", 67.680, 349.720], ["M9", 67.680, 355.720], ["M9", 74.823, 343.720], ["M9", 74.823, 349.720], ["M9", 74.823, 355.720], ["M9", 81.966, 343.720], ["M9", 81.966, 349.720], ["M9", 81.966, 355.720],
  ["M9", 67.680, 393.720], ["M9", 67.680, 399.720], ["M9", 67.680, 405.720], ["M9", 74.823, 393.720], ["M9", 74.823, 399.720], ["M9", 74.823, 405.720], ["M9", 81.966, 393.720], ["M9", 81.966, 399.720], ["M9", 81.966, 405.720],
  ["M9", 117.681, 43.720], ["M9", 117.681, 49.720], ["M9", 117.681, 55.720], ["M9", 124.824, 43.720], ["M9", 124.824, 49.720], ["M9", 124.824, 55.720], ["M9", 131.967, 43.720], ["M9", 131.967, 49.720], ["M9", 131.967, 55.720],
  ["M9", 117.681, 93.720], ["M9", 117.681, 99.720], ["M9", 117.681, 105.720], ["M9", 124.824, 93.720], ["M9", 124.824, 99.720], ["M9", 124.824, 105.720], ["M9", 131.967, 93.720], ["M9", 131.967, 99.720], ["M9", 131.967, 105.720],
  ["M9", 117.681, 143.720], ["M9", 117.681, 149.720], ["M9", 117.681, 155.720], ["M9", 124.824, 143.720], ["M9", 124.824, 149.720], ["M9", 124.824, 155.720], ["M9", 131.967, 143.720], ["M9", 131.967, 149.720], ["M9", 131.967, 155.720],
  ["M9", 117.681, 193.720], ["M9", 117.681, 199.720], ["M9", 117.681, 205.720], ["M9", 124.824, 193.720], ["M9", 124.824, 199.720], ["M9", 124.824, 205.720], ["M9", 131.967, 193.720], ["M9", 131.967, 199.720], ["M9", 131.967, 205.720],
  ["M9", 117.681, 243.720], ["M9", 117.681, 249.720], ["M9", 117.681, 255.720], ["M9", 124.824, 243.720], ["M9", 124.824, 249.720], ["M9", 124.824, 255.720], ["M9", 131.967, 243.720], ["M9", 131.967, 249.720], ["M9", 131.967, 255.720],
  ["M9", 117.681, 293.720], ["M9", 117.681, 299.720], ["M9", 117.681, 305.720], ["M9", 124.824, 293.720], ["M9", 124.824, 299.720], ["M9", 124.824, 305.720], ["M9", 131.967, 293.720], ["M9", 131.967, 299.720], ["M9", 131.967, 305.720],
  ["M9", 117.681, 343.720], ["M9", 117.681, 349.720], ["M9", 117.681, 355.720], ["M9", 124.824, 343.720], ["M9", 124.824, 349.720], ["M9", 124.824, 355.720], ["M9", 131.967, 343.720], ["M9", 131.967, 349.720], ["M9", 131.967, 355.720],
  ["M9", 117.681, 393.720], ["M9", 117.681, 399.720], ["M9", 117.681, 405.720], ["M9", 124.824, 393.720], ["M9", 124.824, 399.720], ["M9", 124.824, 405.720], ["M9", 131.967, 393.720], ["M9", 131.967, 399.720], ["M9", 131.967, 405.720],
  ["M9", 167.682, 43.720], ["M9", 167.682, 49.720], ["M9", 167.682, 55.720], ["M9", 174.825, 43.720], ["M9", 174.825, 49.720], ["M9", 174.825, 55.720], ["M9", 181.968, 43.720], ["M9", 181.968, 49.720], ["M9", 181.968, 55.720],
  ["M9", 167.682, 93.720], ["M9", 167.682, 99.720], ["M9", 167.682, 105.720], ["M9", 174.825, 93.720], ["M9", 174.825, 99.720], ["M9", 174.825, 105.720], ["M9", 181.968, 93.720], ["M9", 181.968, 99.720], ["M9", 181.968, 105.720],
  ["M9", 167.682, 143.720], ["M9", 167.682, 149.720], ["M9", 167.682, 155.720], ["M9", 174.825, 143.720], ["M9", 174.825, 149.720], ["M9", 174.825, 155.720], ["M9", 181.968, 143.720], ["M9", 181.968, 149.720], ["M9", 181.968, 155.720],
  ["M9", 167.682, 193.720], ["M9", 167.682, 199.720], ["M9", 167.682, 205.720], ["M9", 174.825, 193.720], ["M9", 174.825, 199.720], ["M9", 174.825, 205.720], ["M9", 181.968, 193.720], ["M9", 181.968, 199.720], ["M9", 181.968, 205.720],
  ["M9", 167.682, 243.720], ["M9", 167.682, 249.720], ["M9", 167.682, 255.720], ["M9", 174.825, 243.720], ["M9", 174.825, 249.720], ["M9", 174.825, 255.720], ["M9", 181.968, 243.720], ["M9", 181.968, 249.720], ["M9", 181.968, 255.720],
  ["M9", 167.682, 293.720], ["M9", 167.682, 299.720], ["M9", 167.682, 305.720], ["M9", 174.825, 293.720], ["M9", 174.825, 299.720], ["M9", 174.825, 305.720], ["M9", 181.968, 293.720], ["M9", 181.968, 299.720], ["M9", 181.968, 305.720],
  ["M9", 167.682, 343.720], ["M9", 167.682, 349.720], ["M9", 167.682, 355.720], ["M9", 174.825, 343.720], ["M9", 174.825, 349.720], ["M9", 174.825, 355.720], ["M9", 181.968, 343.720], ["M9", 181.968, 349.720], ["M9", 181.968, 355.720],
  ["M9", 167.682, 393.720], ["M9", 167.682, 399.720], ["M9", 167.682, 405.720], ["M9", 174.825, 393.720], ["M9", 174.825, 399.720], ["M9", 174.825, 405.720], ["M9", 181.968, 393.720], ["M9", 181.968, 399.720], ["M9", 181.968, 405.720],
  ["M9", 217.683, 43.720], ["M9", 217.683, 49.720], ["M9", 217.683, 55.720], ["M9", 224.826, 43.720], ["M9", 224.826, 49.720], ["M9", 224.826, 55.720], ["M9", 231.969, 43.720], ["M9", 231.969, 49.720], ["M9", 231.969, 55.720],
  ["M9", 217.683, 93.720], ["M9", 217.683, 99.720], ["M9", 217.683, 105.720], ["M9", 224.826, 93.720], ["M9", 224.826, 99.720], ["M9", 224.826, 105.720], ["M9", 231.969, 93.720], ["M9", 231.969, 99.720], ["M9", 231.969, 105.720],
  ["M9", 217.683, 143.720], ["M9", 217.683, 149.720], ["M9", 217.683, 155.720], ["M9", 224.826, 143.720], ["M9", 224.826, 149.720], ["M9", 224.826, 155.720], ["M9", 231.969, 143.720], ["M9", 231.969, 149.720], ["M9", 231.969, 155.720],
  ["M9", 217.683, 193.720], ["M9", 217.683, 199.720], ["M9", 217.683, 205.720], ["M9", 224.826, 193.720], ["M9", 224.826, 199.720], ["M9", 224.826, 205.720], ["M9", 231.969, 193.720], ["M9", 231.969, 199.720], ["M9", 231.969, 205.720],
  ["M9", 217.683, 243.720], ["M9", 217.683, 249.720], ["M9", 217.683, 255.720], ["M9", 224.826, 243.720], ["M9", 224.826, 249.720], ["M9", 224.826, 255.720], ["M9", 231.969, 243.720], ["M9", 231.969, 249.720], ["M9", 231.969, 255.720],
  ["M9", 217.683, 293.720], ["M9", 217.683, 299.720], ["M9", 217.683, 305.720], ["M9", 224.826, 293.720], ["M9", 224.826, 299.720], ["M9", 224.826, 305.720], ["M9", 231.969, 293.720], ["M9", 231.969, 299.720], ["M9", 231.969, 305.720],
  ["M9", 217.683, 343.720], ["M9", 217.683, 349.720], ["M9", 217.683, 355.720], ["M9", 224.826, 343.720], ["M9", 224.826, 349.720], ["M9", 224.826, 355.720], ["M9", 231.969, 343.720], ["M9", 231.969, 349.720], ["M9", 231.969, 355.720],
  ["M9", 217.683, 393.720], ["M9", 217.683, 399.720], ["M9", 217.683, 405.720], ["M9", 224.826, 393.720], ["M9", 224.826, 399.720], ["M9", 224.826, 405.720], ["M9", 231.969, 393.720], ["M9", 231.969, 399.720], ["M9", 231.969, 405.720],
]
sources.VSS = [
  ["M9", 42.679, 18.720], ["M9", 42.679, 24.720], ["M9", 42.679, 30.720], ["M9", 49.822, 18.720], ["M9", 49.822, 24.720], ["M9", 49.822, 30.720], ["M9", 56.965, 18.720], ["M9", 56.965, 24.720], ["M9", 56.965, 30.720],
  ["M9", 42.679, 68.720], ["M9", 42.679, 74.720], ["M9", 42.679, 80.720], ["M9", 49.822, 68.720], ["M9", 49.822, 74.720], ["M9", 49.822, 80.720], ["M9", 56.965, 68.720], ["M9", 56.965, 74.720], ["M9", 56.965, 80.720],
  ["M9", 42.679, 118.720], ["M9", 42.679, 124.720], ["M9", 42.679, 130.720], ["M9", 49.822, 118.720], ["M9", 49.822, 124.720], ["M9", 49.822, 130.720], ["M9", 56.965, 118.720], ["M9", 56.965, 124.720], ["M9", 56.965, 130.720],
  ["M9", 42.679, 168.720], ["M9", 42.679, 174.720], ["M9", 42.679, 180.720], ["M9", 49.822, 168.720], ["M9", 49.822, 174.720], ["M9", 49.822, 180.720], ["M9", 56.965, 168.720], ["M9", 56.965, 174.720], ["M9", 56.965, 180.720],
  ["M9", 42.679, 218.720], ["M9", 42.679, 224.720], ["M9", 42.679, 230.720], ["M9", 49.822, 218.720], ["M9", 49.822, 224.720], ["M9", 49.822, 230.720], ["M9", 56.965, 218.720], ["M9", 56.965, 224.720], ["M9", 56.965, 230.720],
  ["M9", 42.679, 268.720], ["M9", 42.679, 274.720], ["M9", 42.679, 280.720], ["M9", 49.822, 268.720], ["M9", 49.822, 274.720], ["M9", 49.822, 280.720], ["M9", 56.965, 268.720], ["M9", 56.965, 274.720], ["M9", 56.965, 280.720],
  ["M9", 42.679, 318.720], ["M9", 42.679, 324.720], ["M9", 42.679, 330.720], ["M9", 49.822, 318.720], ["M9", 49.822, 324.720], ["M9", 49.822, 330.720], ["M9", 56.965, 318.720], ["M9", 56.965, 324.720], ["M9", 56.965, 330.720],
  ["M9", 42.679, 368.720], ["M9", 42.679, 374.720], ["M9", 42.679, 380.720], ["M9", 49.822, 368.720], ["M9", 49.822, 374.720], ["M9", 49.822, 380.720], ["M9", 56.965, 368.720], ["M9", 56.965, 374.720], ["M9", 56.965, 380.720],
  ["M9", 92.680, 18.720], ["M9", 92.680, 24.720], ["M9", 92.680, 30.720], ["M9", 99.823, 18.720], ["M9", 99.823, 24.720], ["M9", 99.823, 30.720], ["M9", 106.966, 18.720], ["M9", 106.966, 24.720], ["M9", 106.966, 30.720],
  ["M9", 92.680, 68.720], ["M9", 92.680, 74.720], ["M9", 92.680, 80.720], ["M9", 99.823, 68.720], ["M9", 99.823, 74.720], ["M9", 99.823, 80.720], ["M9", 106.966, 68.720], ["M9", 106.966, 74.720], ["M9", 106.966, 80.720],
  ["M9", 92.680, 118.720], ["M9", 92.680, 124.720], ["M9", 92.680, 130.720], ["M9", 99.823, 118.720], ["M9", 99.823, 124.720], ["M9", 99.823, 130.720], ["M9", 106.966, 118.720], ["M9", 106.966, 124.720], ["M9", 106.966, 130.720],
  ["M9", 92.680, 168.720], ["M9", 92.680, 174.720], ["M9", 92.680, 180.720], ["M9", 99.823, 168.720], ["M9", 99.823, 174.720], ["M9", 99.823, 180.720], ["M9", 106.966, 168.720], ["M9", 106.966, 174.720], ["M9", 106.966, 180.720],
  ["M9", 92.680, 218.720], ["M9", 92.680, 224.720], ["M9", 92.680, 230.720], ["M9", 99.823, 218.720], ["M9", 99.823, 224.720], ["M9", 99.823, 230.720], ["M9", 106.966, 218.720], ["M9", 106.966, 224.720], ["M9", 106.966, 230.720],
  ["M9", 92.680, 268.720], ["M9", 92.680, 274.720], ["M9", 92.680, 280.720], ["M9", 99.823, 268.720], ["M9", 99.823, 274.720], ["M9", 99.823, 280.720], ["M9", 106.966, 268.720], ["M9", 106.966, 274.720], ["M9", 106.966, 280.720],
  ["M9", 92.680, 318.720], ["M9", 92.680, 324.720], ["M9", 92.680, 330.720], ["M9", 99.823, 318.720], ["M9", 99.823, 324.720], ["M9", 99.823, 330.720], ["M9", 106.966, 318.720], ["M9", 106.966, 324.720], ["M9", 106.966, 330.720],
  ["M9", 92.680, 368.720], ["M9", 92.680, 374.720], ["M9", 92.680, 380.720], ["M9", 99.823, 368.720], ["M9", 99.823, 374.720], ["M9", 99.823, 380.720], ["M9", 106.966, 368.720], ["M9", 106.966, 374.720], ["M9", 106.966, 380.720],
  ["M9", 142.681, 18.720], ["M9", 142.681, 24.720], ["M9", 142.681, 30.720], ["M9", 149.824, 18.720], ["M9", 149.824, 24.720], ["M9", 149.824, 30.720], ["M9", 156.967, 18.720], ["M9", 156.967, 24.720], ["M9", 156.967, 30.720],
  ["M9", 142.681, 68.720], ["M9", 142.681, 74.720], ["M9", 142.681, 80.720], ["M9", 149.824, 68.720], ["M9", 149.824, 74.720], ["M9", 149.824, 80.720], ["M9", 156.967, 68.720], ["M9", 156.967, 74.720], ["M9", 156.967, 80.720],
  ["M9", 142.681, 118.720], ["M9", 142.681, 124.720], ["M9", 142.681, 130.720], ["M9", 149.824, 118.720], ["M9", 149.824, 124.720], ["M9", 149.824, 130.720], ["M9", 156.967, 118.720], ["M9", 156.967, 124.720], ["M9", 156.967, 130.720],
  ["M9", 142.681, 168.720], ["M9", 142.681, 174.720], ["M9", 142.681, 180.720], ["M9", 149.824, 168.720], ["M9", 149.824, 174.720], ["M9", 149.824, 180.720], ["M9", 156.967, 168.720], ["M9", 156.967, 174.720], ["M9", 156.967, 180.720],
  ["M9", 142.681, 218.720], ["M9", 142.681, 224.720], ["M9", 142.681, 230.720], ["M9", 149.824, 218.720], ["M9", 149.824, 224.720], ["M9", 149.824, 230.720], ["M9", 156.967, 218.720], ["M9", 156.967, 224.720], ["M9", 156.967, 230.720],
  ["M9", 142.681, 268.720], ["M9", 142.681, 274.720], ["M9", 142.681, 280.720], ["M9", 149.824, 268.720], ["M9", 149.824, 274.720], ["M9", 149.824, 280.720], ["M9", 156.967, 268.720], ["M9", 156.967, 274.720], ["M9", 156.967, 280.720],
  ["M9", 142.681, 318.720], ["M9", 142.681, 324.720], ["M9", 142.681, 330.720], ["M9", 149.824, 318.720], ["M9", 149.824, 324.720], ["M9", 149.824, 330.720], ["M9", 156.967, 318.720], ["M9", 156.967, 324.720], ["M9", 156.967, 330.720],
  ["M9", 142.681, 368.720], ["M9", 142.681, 374.720], ["M9", 142.681, 380.720], ["M9", 149.824, 368.720], ["M9", 149.824, 374.720], ["M9", 149.824, 380.720], ["M9", 156.967, 368.720], ["M9", 156.967, 374.720], ["M9", 156.967, 380.720],
  ["M9", 192.682, 18.720], ["M9", 192.682, 24.720], ["M9", 192.682, 30.720], ["M9", 199.825, 18.720], ["M9", 199.825, 24.720], ["M9", 199.825, 30.720], ["M9", 206.968, 18.720], ["M9", 206.968, 24.720], ["M9", 206.968, 30.720],
  ["M9", 192.682, 68.720], ["M9", 192.682, 74.720], ["M9", 192.682, 80.720], ["M9", 199.825, 68.720], ["M9", 199.825, 74.720], ["M9", 199.825, 80.720], ["M9", 206.968, 68.720], ["M9", 206.968, 74.720], ["M9", 206.968, 80.720],
  ["M9", 192.682, 118.720], ["M9", 192.682, 124.720], ["M9", 192.682, 130.720], ["M9", 199.825, 118.720], ["M9", 199.825, 124.720], ["M9", 199.825, 130.720], ["M9", 206.968, 118.720], ["M9", 206.968, 124.720], ["M9", 206.968, 130.720],
  ["M9", 192.682, 168.720], ["M9", 192.682, 174.720], ["M9", 192.682, 180.720], ["M9", 199.825, 168.720], ["M9", 199.825, 174.720], ["M9", 199.825, 180.720], ["M9", 206.968, 168.720], ["M9", 206.968, 174.720], ["M9", 206.968, 180.720],
  ["M9", 192.682, 218.720], ["M9", 192.682, 224.720], ["M9", 192.682, 230.720], ["M9", 199.825, 218.720], ["M9", 199.825, 224.720], ["M9", 199.825, 230.720], ["M9", 206.968, 218.720], ["M9", 206.968, 224.720], ["M9", 206.968, 230.720],
  ["M9", 192.682, 268.720], ["M9", 192.682, 274.720], ["M9", 192.682, 280.720], ["M9", 199.825, 268.720], ["M9", 199.825, 274.720], ["M9", 199.825, 280.720], ["M9", 206.968, 268.720], ["M9", 206.968, 274.720], ["M9", 206.968, 280.720],
  ["M9", 192.682, 318.720], ["M9", 192.682, 324.720], ["M9", 192.682, 330.720], ["M9", 199.825, 318.720], ["M9", 199.825, 324.720], ["M9", 199.825, 330.720], ["M9", 206.968, 318.720], ["M9", 206.968, 324.720], ["M9", 206.968, 330.720],
  ["M9", 192.682, 368.720], ["M9", 192.682, 374.720], ["M9", 192.682, 380.720], ["M9", 199.825, 368.720], ["M9", 199.825, 374.720], ["M9", 199.825, 380.720], ["M9", 206.968, 368.720], ["M9", 206.968, 374.720], ["M9", 206.968, 380.720],
  ["M9", 242.683, 18.720], ["M9", 242.683, 24.720], ["M9", 242.683, 30.720], ["M9", 249.826, 18.720], ["M9", 249.826, 24.720], ["M9", 249.826, 30.720], ["M9", 256.969, 18.720], ["M9", 256.969, 24.720], ["M9", 256.969, 30.720],
  ["M9", 242.683, 68.720], ["M9", 242.683, 74.720], ["M9", 242.683, 80.720], ["M9", 249.826, 68.720], ["M9", 249.826, 74.720], ["M9", 249.826, 80.720], ["M9", 256.969, 68.720], ["M9", 256.969, 74.720], ["M9", 256.969, 80.720],
  ["M9", 242.683, 118.720], ["M9", 242.683, 124.720], ["M9", 242.683, 130.720], ["M9", 249.826, 118.720], ["M9", 249.826, 124.720], ["M9", 249.826, 130.720], ["M9", 256.969, 118.720], ["M9", 256.969, 124.720], ["M9", 256.969, 130.720],
  ["M9", 242.683, 168.720], ["M9", 242.683, 174.720], ["M9", 242.683, 180.720], ["M9", 249.826, 168.720], ["M9", 249.826, 174.720], ["M9", 249.826, 180.720], ["M9", 256.969, 168.720], ["M9", 256.969, 174.720], ["M9", 256.969, 180.720],
  ["M9", 242.683, 218.720], ["M9", 242.683, 224.720], ["M9", 242.683, 230.720], ["M9", 249.826, 218.720], ["M9", 249.826, 224.720], ["M9", 249.826, 230.720], ["M9", 256.969, 218.720], ["M9", 256.969, 224.720], ["M9", 256.969, 230.720],
  ["M9", 242.683, 268.720], ["M9", 242.683, 274.720], ["M9", 242.683, 280.720], ["M9", 249.826, 268.720], ["M9", 249.826, 274.720], ["M9", 249.826, 280.720], ["M9", 256.969, 268.720], ["M9", 256.969, 274.720], ["M9", 256.969, 280.720],
  ["M9", 242.683, 318.720], ["M9", 242.683, 324.720], ["M9", 242.683, 330.720], ["M9", 249.826, 318.720], ["M9", 249.826, 324.720], ["M9", 249.826, 330.720], ["M9", 256.969, 318.720], ["M9", 256.969, 324.720], ["M9", 256.969, 330.720],
  ["M9", 242.683, 368.720], ["M9", 242.683, 374.720], ["M9", 242.683, 380.720], ["M9", 249.826, 368.720], ["M9", 249.826, 374.720], ["M9", 249.826, 380.720], ["M9", 256.969, 368.720], ["M9", 256.969, 374.720], ["M9", 256.969, 380.720],
]

# Rows of 273-PRB symbols at the fastest legal rate, the symbols after an
# abandoned one under regularization, core resets, symbol starts and
# abandons in the second cycle of an RE, the status that a start leaves
# after a late RE or before a second start, resets close to an edge, and
# the next start swept across a symbol's completion, against the cases in
# tests/extra/
[[extra_bench]]
top = "kootenay_ce_extra_tb"
files = ["tb/kootenay_ce_extra_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=row +seed=1", "+test=row_read +seed=2", "+test=abandon +seed=3", "+test=abandon +seed=4",
            "+test=mid_re_reset +seed=5", "+test=mid_re_start +seed=6", "+test=mid_re_abandon +seed=7",
            "+test=arrival +seed=13", "+test=second_start +seed=14",
            "+test=mid_re_abandon +seed=7 +fast_from_end=0", "+test=mid_re_abandon +seed=7 +fast_from_end=1",
            "+test=mid_re_abandon +seed=7 +fast_from_end=2", "+test=late_extra +seed=15",
            "+test=core_reset +seed=16", "+test=ring_reset +seed=17", "+test=completion_tie +seed=20"]

# Power on the sign-off workload, the four partitions at their own runs'
# figures and the spine. The SRAMs' figures in them are estimates.
[[goal]]
figure = "power_mw"
max = 150.0
