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
  ["M9", 18.381, 44.260], ["M9", 18.381, 50.260], ["M9", 18.381, 56.260], ["M9", 25.524, 44.260], ["M9", 25.524, 50.260], ["M9", 25.524, 56.260], ["M9", 32.667, 44.260], ["M9", 32.667, 50.260], ["M9", 32.667, 56.260],
  ["M9", 18.381, 94.260], ["M9", 18.381, 100.260], ["M9", 18.381, 106.260], ["M9", 25.524, 94.260], ["M9", 25.524, 100.260], ["M9", 25.524, 106.260], ["M9", 32.667, 94.260], ["M9", 32.667, 100.260], ["M9", 32.667, 106.260],
  ["M9", 18.381, 144.260], ["M9", 18.381, 150.260], ["M9", 18.381, 156.260], ["M9", 25.524, 144.260], ["M9", 25.524, 150.260], ["M9", 25.524, 156.260], ["M9", 32.667, 144.260], ["M9", 32.667, 150.260], ["M9", 32.667, 156.260],
  ["M9", 18.381, 194.260], ["M9", 18.381, 200.260], ["M9", 18.381, 206.260], ["M9", 25.524, 194.260], ["M9", 25.524, 200.260], ["M9", 25.524, 206.260], ["M9", 32.667, 194.260], ["M9", 32.667, 200.260], ["M9", 32.667, 206.260],
  ["M9", 18.381, 244.260], ["M9", 18.381, 250.260], ["M9", 18.381, 256.260], ["M9", 25.524, 244.260], ["M9", 25.524, 250.260], ["M9", 25.524, 256.260], ["M9", 32.667, 244.260], ["M9", 32.667, 250.260], ["M9", 32.667, 256.260],
  ["M9", 18.381, 294.260], ["M9", 18.381, 300.260], ["M9", 18.381, 306.260], ["M9", 25.524, 294.260], ["M9", 25.524, 300.260], ["M9", 25.524, 306.260], ["M9", 32.667, 294.260], ["M9", 32.667, 300.260], ["M9", 32.667, 306.260],
  ["M9", 18.381, 344.260], ["M9", 18.381, 350.260], ["M9", 18.381, 356.260], ["M9", 25.524, 344.260], ["M9", 25.524, 350.260], ["M9", 25.524, 356.260], ["M9", 32.667, 344.260], ["M9", 32.667, 350.260], ["M9", 32.667, 356.260],
  ["M9", 18.381, 394.260], ["M9", 18.381, 400.260], ["M9", 18.381, 406.260], ["M9", 25.524, 394.260], ["M9", 25.524, 400.260], ["M9", 25.524, 406.260], ["M9", 32.667, 394.260], ["M9", 32.667, 400.260], ["M9", 32.667, 406.260],
  ["M9", 68.382, 44.260], ["M9", 68.382, 50.260], ["M9", 68.382, 56.260], ["M9", 75.525, 44.260], ["M9", 75.525, 50.260], ["M9", 75.525, 56.260], ["M9", 82.668, 44.260], ["M9", 82.668, 50.260], ["M9", 82.668, 56.260],
  ["M9", 68.382, 94.260], ["M9", 68.382, 100.260], ["M9", 68.382, 106.260], ["M9", 75.525, 94.260], ["M9", 75.525, 100.260], ["M9", 75.525, 106.260], ["M9", 82.668, 94.260], ["M9", 82.668, 100.260], ["M9", 82.668, 106.260],
  ["M9", 68.382, 144.260], ["M9", 68.382, 150.260], ["M9", 68.382, 156.260], ["M9", 75.525, 144.260], ["M9", 75.525, 150.260], ["M9", 75.525, 156.260], ["M9", 82.668, 144.260], ["M9", 82.668, 150.260], ["M9", 82.668, 156.260],
  ["M9", 68.382, 194.260], ["M9", 68.382, 200.260], ["M9", 68.382, 206.260], ["M9", 75.525, 194.260], ["M9", 75.525, 200.260], ["M9", 75.525, 206.260], ["M9", 82.668, 194.260], ["M9", 82.668, 200.260], ["M9", 82.668, 206.260],
  ["M9", 68.382, 244.260], ["M9", 68.382, 250.260], ["M9", 68.382, 256.260], ["M9", 75.525, 244.260], ["M9", 75.525, 250.260], ["M9", 75.525, 256.260], ["M9", 82.668, 244.260], ["M9", 82.668, 250.260], ["M9", 82.668, 256.260],
  ["M9", 68.382, 294.260], ["M9", 68.382, 300.260], ["M9", 68.382, 306.260], ["M9", 75.525, 294.260], ["M9", 75.525, 300.260], ["M9", 75.525, 306.260], ["M9", 82.668, 294.260], ["M9", 82.668, 300.260], ["M9", 82.668, 306.260],
  ["M9", 68.382, 344.260], ["M9", 68.382, 350.260], ["M9", 68.382, 356.260], ["M9", 75.525, 344.260], ["M9", 75.525, 350.260], ["M9", 75.525, 356.260], ["M9", 82.668, 344.260], ["M9", 82.668, 350.260], ["M9", 82.668, 356.260],
  ["M9", 68.382, 394.260], ["M9", 68.382, 400.260], ["M9", 68.382, 406.260], ["M9", 75.525, 394.260], ["M9", 75.525, 400.260], ["M9", 75.525, 406.260], ["M9", 82.668, 394.260], ["M9", 82.668, 400.260], ["M9", 82.668, 406.260],
  ["M9", 118.383, 44.260], ["M9", 118.383, 50.260], ["M9", 118.383, 56.260], ["M9", 125.526, 44.260], ["M9", 125.526, 50.260], ["M9", 125.526, 56.260], ["M9", 132.669, 44.260], ["M9", 132.669, 50.260], ["M9", 132.669, 56.260],
  ["M9", 118.383, 94.260], ["M9", 118.383, 100.260], ["M9", 118.383, 106.260], ["M9", 125.526, 94.260], ["M9", 125.526, 100.260], ["M9", 125.526, 106.260], ["M9", 132.669, 94.260], ["M9", 132.669, 100.260], ["M9", 132.669, 106.260],
  ["M9", 118.383, 144.260], ["M9", 118.383, 150.260], ["M9", 118.383, 156.260], ["M9", 125.526, 144.260], ["M9", 125.526, 150.260], ["M9", 125.526, 156.260], ["M9", 132.669, 144.260], ["M9", 132.669, 150.260], ["M9", 132.669, 156.260],
  ["M9", 118.383, 194.260], ["M9", 118.383, 200.260], ["M9", 118.383, 206.260], ["M9", 125.526, 194.260], ["M9", 125.526, 200.260], ["M9", 125.526, 206.260], ["M9", 132.669, 194.260], ["M9", 132.669, 200.260], ["M9", 132.669, 206.260],
  ["M9", 118.383, 244.260], ["M9", 118.383, 250.260], ["M9", 118.383, 256.260], ["M9", 125.526, 244.260], ["M9", 125.526, 250.260], ["M9", 125.526, 256.260], ["M9", 132.669, 244.260], ["M9", 132.669, 250.260], ["M9", 132.669, 256.260],
  ["M9", 118.383, 294.260], ["M9", 118.383, 300.260], ["M9", 118.383, 306.260], ["M9", 125.526, 294.260], ["M9", 125.526, 300.260], ["M9", 125.526, 306.260], ["M9", 132.669, 294.260], ["M9", 132.669, 300.260], ["M9", 132.669, 306.260],
  ["M9", 118.383, 344.260], ["M9", 118.383, 350.260], ["M9", 118.383, 356.260], ["M9", 125.526, 344.260], ["M9", 125.526, 350.260], ["M9", 125.526, 356.260], ["M9", 132.669, 344.260], ["M9", 132.669, 350.260], ["M9", 132.669, 356.260],
  ["M9", 118.383, 394.260], ["M9", 118.383, 400.260], ["M9", 118.383, 406.260], ["M9", 125.526, 394.260], ["M9", 125.526, 400.260], ["M9", 125.526, 406.260], ["M9", 132.669, 394.260], ["M9", 132.669, 400.260], ["M9", 132.669, 406.260],
  ["M9", 168.384, 44.260], ["M9", 168.384, 50.260], ["M9", 168.384, 56.260], ["M9", 175.527, 44.260], ["M9", 175.527, 50.260], ["M9", 175.527, 56.260], ["M9", 182.670, 44.260], ["M9", 182.670, 50.260], ["M9", 182.670, 56.260],
  ["M9", 168.384, 94.260], ["M9", 168.384, 100.260], ["M9", 168.384, 106.260], ["M9", 175.527, 94.260], ["M9", 175.527, 100.260], ["M9", 175.527, 106.260], ["M9", 182.670, 94.260], ["M9", 182.670, 100.260], ["M9", 182.670, 106.260],
  ["M9", 168.384, 144.260], ["M9", 168.384, 150.260], ["M9", 168.384, 156.260], ["M9", 175.527, 144.260], ["M9", 175.527, 150.260], ["M9", 175.527, 156.260], ["M9", 182.670, 144.260], ["M9", 182.670, 150.260], ["M9", 182.670, 156.260],
  ["M9", 168.384, 194.260], ["M9", 168.384, 200.260], ["M9", 168.384, 206.260], ["M9", 175.527, 194.260], ["M9", 175.527, 200.260], ["M9", 175.527, 206.260], ["M9", 182.670, 194.260], ["M9", 182.670, 200.260], ["M9", 182.670, 206.260],
  ["M9", 168.384, 244.260], ["M9", 168.384, 250.260], ["M9", 168.384, 256.260], ["M9", 175.527, 244.260], ["M9", 175.527, 250.260], ["M9", 175.527, 256.260], ["M9", 182.670, 244.260], ["M9", 182.670, 250.260], ["M9", 182.670, 256.260],
  ["M9", 168.384, 294.260], ["M9", 168.384, 300.260], ["M9", 168.384, 306.260], ["M9", 175.527, 294.260], ["M9", 175.527, 300.260], ["M9", 175.527, 306.260], ["M9", 182.670, 294.260], ["M9", 182.670, 300.260], ["M9", 182.670, 306.260],
  ["M9", 168.384, 344.260], ["M9", 168.384, 350.260], ["M9", 168.384, 356.260], ["M9", 175.527, 344.260], ["M9", 175.527, 350.260], ["M9", 175.527, 356.260], ["M9", 182.670, 344.260], ["M9", 182.670, 350.260], ["M9", 182.670, 356.260],
  ["M9", 168.384, 394.260], ["M9", 168.384, 400.260], ["M9", 168.384, 406.260], ["M9", 175.527, 394.260], ["M9", 175.527, 400.260], ["M9", 175.527, 406.260], ["M9", 182.670, 394.260], ["M9", 182.670, 400.260], ["M9", 182.670, 406.260],
  ["M9", 218.385, 44.260], ["M9", 218.385, 50.260], ["M9", 218.385, 56.260], ["M9", 225.528, 44.260], ["M9", 225.528, 50.260], ["M9", 225.528, 56.260], ["M9", 232.671, 44.260], ["M9", 232.671, 50.260], ["M9", 232.671, 56.260],
  ["M9", 218.385, 94.260], ["M9", 218.385, 100.260], ["M9", 218.385, 106.260], ["M9", 225.528, 94.260], ["M9", 225.528, 100.260], ["M9", 225.528, 106.260], ["M9", 232.671, 94.260], ["M9", 232.671, 100.260], ["M9", 232.671, 106.260],
  ["M9", 218.385, 144.260], ["M9", 218.385, 150.260], ["M9", 218.385, 156.260], ["M9", 225.528, 144.260], ["M9", 225.528, 150.260], ["M9", 225.528, 156.260], ["M9", 232.671, 144.260], ["M9", 232.671, 150.260], ["M9", 232.671, 156.260],
  ["M9", 218.385, 194.260], ["M9", 218.385, 200.260], ["M9", 218.385, 206.260], ["M9", 225.528, 194.260], ["M9", 225.528, 200.260], ["M9", 225.528, 206.260], ["M9", 232.671, 194.260], ["M9", 232.671, 200.260], ["M9", 232.671, 206.260],
  ["M9", 218.385, 244.260], ["M9", 218.385, 250.260], ["M9", 218.385, 256.260], ["M9", 225.528, 244.260], ["M9", 225.528, 250.260], ["M9", 225.528, 256.260], ["M9", 232.671, 244.260], ["M9", 232.671, 250.260], ["M9", 232.671, 256.260],
  ["M9", 218.385, 294.260], ["M9", 218.385, 300.260], ["M9", 218.385, 306.260], ["M9", 225.528, 294.260], ["M9", 225.528, 300.260], ["M9", 225.528, 306.260], ["M9", 232.671, 294.260], ["M9", 232.671, 300.260], ["M9", 232.671, 306.260],
  ["M9", 218.385, 344.260], ["M9", 218.385, 350.260], ["M9", 218.385, 356.260], ["M9", 225.528, 344.260], ["M9", 225.528, 350.260], ["M9", 225.528, 356.260], ["M9", 232.671, 344.260], ["M9", 232.671, 350.260], ["M9", 232.671, 356.260],
  ["M9", 218.385, 394.260], ["M9", 218.385, 400.260], ["M9", 218.385, 406.260], ["M9", 225.528, 394.260], ["M9", 225.528, 400.260], ["M9", 225.528, 406.260], ["M9", 232.671, 394.260], ["M9", 232.671, 400.260], ["M9", 232.671, 406.260],
]
sources.VSS = [
  ["M9", 43.381, 19.260], ["M9", 43.381, 25.260], ["M9", 43.381, 31.260], ["M9", 50.524, 19.260], ["M9", 50.524, 25.260], ["M9", 50.524, 31.260], ["M9", 57.667, 19.260], ["M9", 57.667, 25.260], ["M9", 57.667, 31.260],
  ["M9", 43.381, 69.260], ["M9", 43.381, 75.260], ["M9", 43.381, 81.260], ["M9", 50.524, 69.260], ["M9", 50.524, 75.260], ["M9", 50.524, 81.260], ["M9", 57.667, 69.260], ["M9", 57.667, 75.260], ["M9", 57.667, 81.260],
  ["M9", 43.381, 119.260], ["M9", 43.381, 125.260], ["M9", 43.381, 131.260], ["M9", 50.524, 119.260], ["M9", 50.524, 125.260], ["M9", 50.524, 131.260], ["M9", 57.667, 119.260], ["M9", 57.667, 125.260], ["M9", 57.667, 131.260],
  ["M9", 43.381, 169.260], ["M9", 43.381, 175.260], ["M9", 43.381, 181.260], ["M9", 50.524, 169.260], ["M9", 50.524, 175.260], ["M9", 50.524, 181.260], ["M9", 57.667, 169.260], ["M9", 57.667, 175.260], ["M9", 57.667, 181.260],
  ["M9", 43.381, 219.260], ["M9", 43.381, 225.260], ["M9", 43.381, 231.260], ["M9", 50.524, 219.260], ["M9", 50.524, 225.260], ["M9", 50.524, 231.260], ["M9", 57.667, 219.260], ["M9", 57.667, 225.260], ["M9", 57.667, 231.260],
  ["M9", 43.381, 269.260], ["M9", 43.381, 275.260], ["M9", 43.381, 281.260], ["M9", 50.524, 269.260], ["M9", 50.524, 275.260], ["M9", 50.524, 281.260], ["M9", 57.667, 269.260], ["M9", 57.667, 275.260], ["M9", 57.667, 281.260],
  ["M9", 43.381, 319.260], ["M9", 43.381, 325.260], ["M9", 43.381, 331.260], ["M9", 50.524, 319.260], ["M9", 50.524, 325.260], ["M9", 50.524, 331.260], ["M9", 57.667, 319.260], ["M9", 57.667, 325.260], ["M9", 57.667, 331.260],
  ["M9", 43.381, 369.260], ["M9", 43.381, 375.260], ["M9", 43.381, 381.260], ["M9", 50.524, 369.260], ["M9", 50.524, 375.260], ["M9", 50.524, 381.260], ["M9", 57.667, 369.260], ["M9", 57.667, 375.260], ["M9", 57.667, 381.260],
  ["M9", 93.382, 19.260], ["M9", 93.382, 25.260], ["M9", 93.382, 31.260], ["M9", 100.525, 19.260], ["M9", 100.525, 25.260], ["M9", 100.525, 31.260], ["M9", 107.668, 19.260], ["M9", 107.668, 25.260], ["M9", 107.668, 31.260],
  ["M9", 93.382, 69.260], ["M9", 93.382, 75.260], ["M9", 93.382, 81.260], ["M9", 100.525, 69.260], ["M9", 100.525, 75.260], ["M9", 100.525, 81.260], ["M9", 107.668, 69.260], ["M9", 107.668, 75.260], ["M9", 107.668, 81.260],
  ["M9", 93.382, 119.260], ["M9", 93.382, 125.260], ["M9", 93.382, 131.260], ["M9", 100.525, 119.260], ["M9", 100.525, 125.260], ["M9", 100.525, 131.260], ["M9", 107.668, 119.260], ["M9", 107.668, 125.260], ["M9", 107.668, 131.260],
  ["M9", 93.382, 169.260], ["M9", 93.382, 175.260], ["M9", 93.382, 181.260], ["M9", 100.525, 169.260], ["M9", 100.525, 175.260], ["M9", 100.525, 181.260], ["M9", 107.668, 169.260], ["M9", 107.668, 175.260], ["M9", 107.668, 181.260],
  ["M9", 93.382, 219.260], ["M9", 93.382, 225.260], ["M9", 93.382, 231.260], ["M9", 100.525, 219.260], ["M9", 100.525, 225.260], ["M9", 100.525, 231.260], ["M9", 107.668, 219.260], ["M9", 107.668, 225.260], ["M9", 107.668, 231.260],
  ["M9", 93.382, 269.260], ["M9", 93.382, 275.260], ["M9", 93.382, 281.260], ["M9", 100.525, 269.260], ["M9", 100.525, 275.260], ["M9", 100.525, 281.260], ["M9", 107.668, 269.260], ["M9", 107.668, 275.260], ["M9", 107.668, 281.260],
  ["M9", 93.382, 319.260], ["M9", 93.382, 325.260], ["M9", 93.382, 331.260], ["M9", 100.525, 319.260], ["M9", 100.525, 325.260], ["M9", 100.525, 331.260], ["M9", 107.668, 319.260], ["M9", 107.668, 325.260], ["M9", 107.668, 331.260],
  ["M9", 93.382, 369.260], ["M9", 93.382, 375.260], ["M9", 93.382, 381.260], ["M9", 100.525, 369.260], ["M9", 100.525, 375.260], ["M9", 100.525, 381.260], ["M9", 107.668, 369.260], ["M9", 107.668, 375.260], ["M9", 107.668, 381.260],
  ["M9", 143.383, 19.260], ["M9", 143.383, 25.260], ["M9", 143.383, 31.260], ["M9", 150.526, 19.260], ["M9", 150.526, 25.260], ["M9", 150.526, 31.260], ["M9", 157.669, 19.260], ["M9", 157.669, 25.260], ["M9", 157.669, 31.260],
  ["M9", 143.383, 69.260], ["M9", 143.383, 75.260], ["M9", 143.383, 81.260], ["M9", 150.526, 69.260], ["M9", 150.526, 75.260], ["M9", 150.526, 81.260], ["M9", 157.669, 69.260], ["M9", 157.669, 75.260], ["M9", 157.669, 81.260],
  ["M9", 143.383, 119.260], ["M9", 143.383, 125.260], ["M9", 143.383, 131.260], ["M9", 150.526, 119.260], ["M9", 150.526, 125.260], ["M9", 150.526, 131.260], ["M9", 157.669, 119.260], ["M9", 157.669, 125.260], ["M9", 157.669, 131.260],
  ["M9", 143.383, 169.260], ["M9", 143.383, 175.260], ["M9", 143.383, 181.260], ["M9", 150.526, 169.260], ["M9", 150.526, 175.260], ["M9", 150.526, 181.260], ["M9", 157.669, 169.260], ["M9", 157.669, 175.260], ["M9", 157.669, 181.260],
  ["M9", 143.383, 219.260], ["M9", 143.383, 225.260], ["M9", 143.383, 231.260], ["M9", 150.526, 219.260], ["M9", 150.526, 225.260], ["M9", 150.526, 231.260], ["M9", 157.669, 219.260], ["M9", 157.669, 225.260], ["M9", 157.669, 231.260],
  ["M9", 143.383, 269.260], ["M9", 143.383, 275.260], ["M9", 143.383, 281.260], ["M9", 150.526, 269.260], ["M9", 150.526, 275.260], ["M9", 150.526, 281.260], ["M9", 157.669, 269.260], ["M9", 157.669, 275.260], ["M9", 157.669, 281.260],
  ["M9", 143.383, 319.260], ["M9", 143.383, 325.260], ["M9", 143.383, 331.260], ["M9", 150.526, 319.260], ["M9", 150.526, 325.260], ["M9", 150.526, 331.260], ["M9", 157.669, 319.260], ["M9", 157.669, 325.260], ["M9", 157.669, 331.260],
  ["M9", 143.383, 369.260], ["M9", 143.383, 375.260], ["M9", 143.383, 381.260], ["M9", 150.526, 369.260], ["M9", 150.526, 375.260], ["M9", 150.526, 381.260], ["M9", 157.669, 369.260], ["M9", 157.669, 375.260], ["M9", 157.669, 381.260],
  ["M9", 193.384, 19.260], ["M9", 193.384, 25.260], ["M9", 193.384, 31.260], ["M9", 200.527, 19.260], ["M9", 200.527, 25.260], ["M9", 200.527, 31.260], ["M9", 207.670, 19.260], ["M9", 207.670, 25.260], ["M9", 207.670, 31.260],
  ["M9", 193.384, 69.260], ["M9", 193.384, 75.260], ["M9", 193.384, 81.260], ["M9", 200.527, 69.260], ["M9", 200.527, 75.260], ["M9", 200.527, 81.260], ["M9", 207.670, 69.260], ["M9", 207.670, 75.260], ["M9", 207.670, 81.260],
  ["M9", 193.384, 119.260], ["M9", 193.384, 125.260], ["M9", 193.384, 131.260], ["M9", 200.527, 119.260], ["M9", 200.527, 125.260], ["M9", 200.527, 131.260], ["M9", 207.670, 119.260], ["M9", 207.670, 125.260], ["M9", 207.670, 131.260],
  ["M9", 193.384, 169.260], ["M9", 193.384, 175.260], ["M9", 193.384, 181.260], ["M9", 200.527, 169.260], ["M9", 200.527, 175.260], ["M9", 200.527, 181.260], ["M9", 207.670, 169.260], ["M9", 207.670, 175.260], ["M9", 207.670, 181.260],
  ["M9", 193.384, 219.260], ["M9", 193.384, 225.260], ["M9", 193.384, 231.260], ["M9", 200.527, 219.260], ["M9", 200.527, 225.260], ["M9", 200.527, 231.260], ["M9", 207.670, 219.260], ["M9", 207.670, 225.260], ["M9", 207.670, 231.260],
  ["M9", 193.384, 269.260], ["M9", 193.384, 275.260], ["M9", 193.384, 281.260], ["M9", 200.527, 269.260], ["M9", 200.527, 275.260], ["M9", 200.527, 281.260], ["M9", 207.670, 269.260], ["M9", 207.670, 275.260], ["M9", 207.670, 281.260],
  ["M9", 193.384, 319.260], ["M9", 193.384, 325.260], ["M9", 193.384, 331.260], ["M9", 200.527, 319.260], ["M9", 200.527, 325.260], ["M9", 200.527, 331.260], ["M9", 207.670, 319.260], ["M9", 207.670, 325.260], ["M9", 207.670, 331.260],
  ["M9", 193.384, 369.260], ["M9", 193.384, 375.260], ["M9", 193.384, 381.260], ["M9", 200.527, 369.260], ["M9", 200.527, 375.260], ["M9", 200.527, 381.260], ["M9", 207.670, 369.260], ["M9", 207.670, 375.260], ["M9", 207.670, 381.260],
  ["M9", 243.385, 19.260], ["M9", 243.385, 25.260], ["M9", 243.385, 31.260], ["M9", 250.528, 19.260], ["M9", 250.528, 25.260], ["M9", 250.528, 31.260], ["M9", 257.671, 19.260], ["M9", 257.671, 25.260], ["M9", 257.671, 31.260],
  ["M9", 243.385, 69.260], ["M9", 243.385, 75.260], ["M9", 243.385, 81.260], ["M9", 250.528, 69.260], ["M9", 250.528, 75.260], ["M9", 250.528, 81.260], ["M9", 257.671, 69.260], ["M9", 257.671, 75.260], ["M9", 257.671, 81.260],
  ["M9", 243.385, 119.260], ["M9", 243.385, 125.260], ["M9", 243.385, 131.260], ["M9", 250.528, 119.260], ["M9", 250.528, 125.260], ["M9", 250.528, 131.260], ["M9", 257.671, 119.260], ["M9", 257.671, 125.260], ["M9", 257.671, 131.260],
  ["M9", 243.385, 169.260], ["M9", 243.385, 175.260], ["M9", 243.385, 181.260], ["M9", 250.528, 169.260], ["M9", 250.528, 175.260], ["M9", 250.528, 181.260], ["M9", 257.671, 169.260], ["M9", 257.671, 175.260], ["M9", 257.671, 181.260],
  ["M9", 243.385, 219.260], ["M9", 243.385, 225.260], ["M9", 243.385, 231.260], ["M9", 250.528, 219.260], ["M9", 250.528, 225.260], ["M9", 250.528, 231.260], ["M9", 257.671, 219.260], ["M9", 257.671, 225.260], ["M9", 257.671, 231.260],
  ["M9", 243.385, 269.260], ["M9", 243.385, 275.260], ["M9", 243.385, 281.260], ["M9", 250.528, 269.260], ["M9", 250.528, 275.260], ["M9", 250.528, 281.260], ["M9", 257.671, 269.260], ["M9", 257.671, 275.260], ["M9", 257.671, 281.260],
  ["M9", 243.385, 319.260], ["M9", 243.385, 325.260], ["M9", 243.385, 331.260], ["M9", 250.528, 319.260], ["M9", 250.528, 325.260], ["M9", 250.528, 331.260], ["M9", 257.671, 319.260], ["M9", 257.671, 325.260], ["M9", 257.671, 331.260],
  ["M9", 243.385, 369.260], ["M9", 243.385, 375.260], ["M9", 243.385, 381.260], ["M9", 250.528, 369.260], ["M9", 250.528, 375.260], ["M9", 250.528, 381.260], ["M9", 257.671, 369.260], ["M9", 257.671, 375.260], ["M9", 257.671, 381.260],
]

# Rows of 273-PRB symbols at the fastest legal rate, and the symbols after an
# abandoned one under regularization, against the cases in tests/extra/
[[extra_bench]]
top = "kootenay_ce_extra_tb"
files = ["tb/kootenay_ce_extra_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=row +seed=1", "+test=row_read +seed=2", "+test=abandon +seed=3", "+test=abandon +seed=4"]
