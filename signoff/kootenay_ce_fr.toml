# Top level of the full-rate derivative, four partitions and the spine
include = "signoff/kootenay_ce_fr.limits.toml"
design = "designs/kootenay_ce_fr.json"

[files]
synth = "build/kootenay_ce_fr/synth.v"
def = "build/kootenay_ce_fr/final.def"
gds = "build/kootenay_ce_fr/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "ce_antenna_fr"
lef = "build/ce_antenna_fr/ce_antenna_fr.lef"
gds = "build/ce_antenna_fr/final.gds"
lib = { slow = "build/ce_antenna_fr/ce_antenna_fr_ss.lib", typical = "build/ce_antenna_fr/ce_antenna_fr_tt.lib", fast = "build/ce_antenna_fr/ce_antenna_fr_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/kootenay_ce_fr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kootenay_ce_fr.shift.sdc"]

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
# its own net under it, at its centre and 6 um to either side. The points are
# those that the grid stage of the derivative's top wrote to
# reports/bumps.toml for its 293.652 x 456.300 um die.
[power]
sources.VDD = [
  ["M9", 27.184, 9.650], ["M9", 27.184, 15.650], ["M9", 27.184, 21.650], ["M9", 34.327, 9.650], ["M9", 34.327, 15.650], ["M9", 34.327, 21.650], ["M9", 41.470, 9.650], ["M9", 41.470, 15.650], ["M9", 41.470, 21.650],
  ["M9", 27.184, 59.650], ["M9", 27.184, 65.650], ["M9", 27.184, 71.650], ["M9", 34.327, 59.650], ["M9", 34.327, 65.650], ["M9", 34.327, 71.650], ["M9", 41.470, 59.650], ["M9", 41.470, 65.650], ["M9", 41.470, 71.650],
  ["M9", 27.184, 109.650], ["M9", 27.184, 115.650], ["M9", 27.184, 121.650], ["M9", 34.327, 109.650], ["M9", 34.327, 115.650], ["M9", 34.327, 121.650], ["M9", 41.470, 109.650], ["M9", 41.470, 115.650], ["M9", 41.470, 121.650],
  ["M9", 27.184, 159.650], ["M9", 27.184, 165.650], ["M9", 27.184, 171.650], ["M9", 34.327, 159.650], ["M9", 34.327, 165.650], ["M9", 34.327, 171.650], ["M9", 41.470, 159.650], ["M9", 41.470, 165.650], ["M9", 41.470, 171.650],
  ["M9", 27.184, 209.650], ["M9", 27.184, 215.650], ["M9", 27.184, 221.650], ["M9", 34.327, 209.650], ["M9", 34.327, 215.650], ["M9", 34.327, 221.650], ["M9", 41.470, 209.650], ["M9", 41.470, 215.650], ["M9", 41.470, 221.650],
  ["M9", 27.184, 259.650], ["M9", 27.184, 265.650], ["M9", 27.184, 271.650], ["M9", 34.327, 259.650], ["M9", 34.327, 265.650], ["M9", 34.327, 271.650], ["M9", 41.470, 259.650], ["M9", 41.470, 265.650], ["M9", 41.470, 271.650],
  ["M9", 27.184, 309.650], ["M9", 27.184, 315.650], ["M9", 27.184, 321.650], ["M9", 34.327, 309.650], ["M9", 34.327, 315.650], ["M9", 34.327, 321.650], ["M9", 41.470, 309.650], ["M9", 41.470, 315.650], ["M9", 41.470, 321.650],
  ["M9", 27.184, 359.650], ["M9", 27.184, 365.650], ["M9", 27.184, 371.650], ["M9", 34.327, 359.650], ["M9", 34.327, 365.650], ["M9", 34.327, 371.650], ["M9", 41.470, 359.650], ["M9", 41.470, 365.650], ["M9", 41.470, 371.650],
  ["M9", 27.184, 409.650], ["M9", 27.184, 415.650], ["M9", 27.184, 421.650], ["M9", 34.327, 409.650], ["M9", 34.327, 415.650], ["M9", 34.327, 421.650], ["M9", 41.470, 409.650], ["M9", 41.470, 415.650], ["M9", 41.470, 421.650],
  ["M9", 77.185, 9.650], ["M9", 77.185, 15.650], ["M9", 77.185, 21.650], ["M9", 84.328, 9.650], ["M9", 84.328, 15.650], ["M9", 84.328, 21.650], ["M9", 91.471, 9.650], ["M9", 91.471, 15.650], ["M9", 91.471, 21.650],
  ["M9", 77.185, 59.650], ["M9", 77.185, 65.650], ["M9", 77.185, 71.650], ["M9", 84.328, 59.650], ["M9", 84.328, 65.650], ["M9", 84.328, 71.650], ["M9", 91.471, 59.650], ["M9", 91.471, 65.650], ["M9", 91.471, 71.650],
  ["M9", 77.185, 109.650], ["M9", 77.185, 115.650], ["M9", 77.185, 121.650], ["M9", 84.328, 109.650], ["M9", 84.328, 115.650], ["M9", 84.328, 121.650], ["M9", 91.471, 109.650], ["M9", 91.471, 115.650], ["M9", 91.471, 121.650],
  ["M9", 77.185, 159.650], ["M9", 77.185, 165.650], ["M9", 77.185, 171.650], ["M9", 84.328, 159.650], ["M9", 84.328, 165.650], ["M9", 84.328, 171.650], ["M9", 91.471, 159.650], ["M9", 91.471, 165.650], ["M9", 91.471, 171.650],
  ["M9", 77.185, 209.650], ["M9", 77.185, 215.650], ["M9", 77.185, 221.650], ["M9", 84.328, 209.650], ["M9", 84.328, 215.650], ["M9", 84.328, 221.650], ["M9", 91.471, 209.650], ["M9", 91.471, 215.650], ["M9", 91.471, 221.650],
  ["M9", 77.185, 259.650], ["M9", 77.185, 265.650], ["M9", 77.185, 271.650], ["M9", 84.328, 259.650], ["M9", 84.328, 265.650], ["M9", 84.328, 271.650], ["M9", 91.471, 259.650], ["M9", 91.471, 265.650], ["M9", 91.471, 271.650],
  ["M9", 77.185, 309.650], ["M9", 77.185, 315.650], ["M9", 77.185, 321.650], ["M9", 84.328, 309.650], ["M9", 84.328, 315.650], ["M9", 84.328, 321.650], ["M9", 91.471, 309.650], ["M9", 91.471, 315.650], ["M9", 91.471, 321.650],
  ["M9", 77.185, 359.650], ["M9", 77.185, 365.650], ["M9", 77.185, 371.650], ["M9", 84.328, 359.650], ["M9", 84.328, 365.650], ["M9", 84.328, 371.650], ["M9", 91.471, 359.650], ["M9", 91.471, 365.650], ["M9", 91.471, 371.650],
  ["M9", 77.185, 409.650], ["M9", 77.185, 415.650], ["M9", 77.185, 421.650], ["M9", 84.328, 409.650], ["M9", 84.328, 415.650], ["M9", 84.328, 421.650], ["M9", 91.471, 409.650], ["M9", 91.471, 415.650], ["M9", 91.471, 421.650],
  ["M9", 127.186, 9.650], ["M9", 127.186, 15.650], ["M9", 127.186, 21.650], ["M9", 134.329, 9.650], ["M9", 134.329, 15.650], ["M9", 134.329, 21.650], ["M9", 141.472, 9.650], ["M9", 141.472, 15.650], ["M9", 141.472, 21.650],
  ["M9", 127.186, 59.650], ["M9", 127.186, 65.650], ["M9", 127.186, 71.650], ["M9", 134.329, 59.650], ["M9", 134.329, 65.650], ["M9", 134.329, 71.650], ["M9", 141.472, 59.650], ["M9", 141.472, 65.650], ["M9", 141.472, 71.650],
  ["M9", 127.186, 109.650], ["M9", 127.186, 115.650], ["M9", 127.186, 121.650], ["M9", 134.329, 109.650], ["M9", 134.329, 115.650], ["M9", 134.329, 121.650], ["M9", 141.472, 109.650], ["M9", 141.472, 115.650], ["M9", 141.472, 121.650],
  ["M9", 127.186, 159.650], ["M9", 127.186, 165.650], ["M9", 127.186, 171.650], ["M9", 134.329, 159.650], ["M9", 134.329, 165.650], ["M9", 134.329, 171.650], ["M9", 141.472, 159.650], ["M9", 141.472, 165.650], ["M9", 141.472, 171.650],
  ["M9", 127.186, 209.650], ["M9", 127.186, 215.650], ["M9", 127.186, 221.650], ["M9", 134.329, 209.650], ["M9", 134.329, 215.650], ["M9", 134.329, 221.650], ["M9", 141.472, 209.650], ["M9", 141.472, 215.650], ["M9", 141.472, 221.650],
  ["M9", 127.186, 259.650], ["M9", 127.186, 265.650], ["M9", 127.186, 271.650], ["M9", 134.329, 259.650], ["M9", 134.329, 265.650], ["M9", 134.329, 271.650], ["M9", 141.472, 259.650], ["M9", 141.472, 265.650], ["M9", 141.472, 271.650],
  ["M9", 127.186, 309.650], ["M9", 127.186, 315.650], ["M9", 127.186, 321.650], ["M9", 134.329, 309.650], ["M9", 134.329, 315.650], ["M9", 134.329, 321.650], ["M9", 141.472, 309.650], ["M9", 141.472, 315.650], ["M9", 141.472, 321.650],
  ["M9", 127.186, 359.650], ["M9", 127.186, 365.650], ["M9", 127.186, 371.650], ["M9", 134.329, 359.650], ["M9", 134.329, 365.650], ["M9", 134.329, 371.650], ["M9", 141.472, 359.650], ["M9", 141.472, 365.650], ["M9", 141.472, 371.650],
  ["M9", 127.186, 409.650], ["M9", 127.186, 415.650], ["M9", 127.186, 421.650], ["M9", 134.329, 409.650], ["M9", 134.329, 415.650], ["M9", 134.329, 421.650], ["M9", 141.472, 409.650], ["M9", 141.472, 415.650], ["M9", 141.472, 421.650],
  ["M9", 177.187, 9.650], ["M9", 177.187, 15.650], ["M9", 177.187, 21.650], ["M9", 184.330, 9.650], ["M9", 184.330, 15.650], ["M9", 184.330, 21.650], ["M9", 191.473, 9.650], ["M9", 191.473, 15.650], ["M9", 191.473, 21.650],
  ["M9", 177.187, 59.650], ["M9", 177.187, 65.650], ["M9", 177.187, 71.650], ["M9", 184.330, 59.650], ["M9", 184.330, 65.650], ["M9", 184.330, 71.650], ["M9", 191.473, 59.650], ["M9", 191.473, 65.650], ["M9", 191.473, 71.650],
  ["M9", 177.187, 109.650], ["M9", 177.187, 115.650], ["M9", 177.187, 121.650], ["M9", 184.330, 109.650], ["M9", 184.330, 115.650], ["M9", 184.330, 121.650], ["M9", 191.473, 109.650], ["M9", 191.473, 115.650], ["M9", 191.473, 121.650],
  ["M9", 177.187, 159.650], ["M9", 177.187, 165.650], ["M9", 177.187, 171.650], ["M9", 184.330, 159.650], ["M9", 184.330, 165.650], ["M9", 184.330, 171.650], ["M9", 191.473, 159.650], ["M9", 191.473, 165.650], ["M9", 191.473, 171.650],
  ["M9", 177.187, 209.650], ["M9", 177.187, 215.650], ["M9", 177.187, 221.650], ["M9", 184.330, 209.650], ["M9", 184.330, 215.650], ["M9", 184.330, 221.650], ["M9", 191.473, 209.650], ["M9", 191.473, 215.650], ["M9", 191.473, 221.650],
  ["M9", 177.187, 259.650], ["M9", 177.187, 265.650], ["M9", 177.187, 271.650], ["M9", 184.330, 259.650], ["M9", 184.330, 265.650], ["M9", 184.330, 271.650], ["M9", 191.473, 259.650], ["M9", 191.473, 265.650], ["M9", 191.473, 271.650],
  ["M9", 177.187, 309.650], ["M9", 177.187, 315.650], ["M9", 177.187, 321.650], ["M9", 184.330, 309.650], ["M9", 184.330, 315.650], ["M9", 184.330, 321.650], ["M9", 191.473, 309.650], ["M9", 191.473, 315.650], ["M9", 191.473, 321.650],
  ["M9", 177.187, 359.650], ["M9", 177.187, 365.650], ["M9", 177.187, 371.650], ["M9", 184.330, 359.650], ["M9", 184.330, 365.650], ["M9", 184.330, 371.650], ["M9", 191.473, 359.650], ["M9", 191.473, 365.650], ["M9", 191.473, 371.650],
  ["M9", 177.187, 409.650], ["M9", 177.187, 415.650], ["M9", 177.187, 421.650], ["M9", 184.330, 409.650], ["M9", 184.330, 415.650], ["M9", 184.330, 421.650], ["M9", 191.473, 409.650], ["M9", 191.473, 415.650], ["M9", 191.473, 421.650],
  ["M9", 227.188, 9.650], ["M9", 227.188, 15.650], ["M9", 227.188, 21.650], ["M9", 234.331, 9.650], ["M9", 234.331, 15.650], ["M9", 234.331, 21.650], ["M9", 241.474, 9.650], ["M9", 241.474, 15.650], ["M9", 241.474, 21.650],
  ["M9", 227.188, 59.650], ["M9", 227.188, 65.650], ["M9", 227.188, 71.650], ["M9", 234.331, 59.650], ["M9", 234.331, 65.650], ["M9", 234.331, 71.650], ["M9", 241.474, 59.650], ["M9", 241.474, 65.650], ["M9", 241.474, 71.650],
  ["M9", 227.188, 109.650], ["M9", 227.188, 115.650], ["M9", 227.188, 121.650], ["M9", 234.331, 109.650], ["M9", 234.331, 115.650], ["M9", 234.331, 121.650], ["M9", 241.474, 109.650], ["M9", 241.474, 115.650], ["M9", 241.474, 121.650],
  ["M9", 227.188, 159.650], ["M9", 227.188, 165.650], ["M9", 227.188, 171.650], ["M9", 234.331, 159.650], ["M9", 234.331, 165.650], ["M9", 234.331, 171.650], ["M9", 241.474, 159.650], ["M9", 241.474, 165.650], ["M9", 241.474, 171.650],
  ["M9", 227.188, 209.650], ["M9", 227.188, 215.650], ["M9", 227.188, 221.650], ["M9", 234.331, 209.650], ["M9", 234.331, 215.650], ["M9", 234.331, 221.650], ["M9", 241.474, 209.650], ["M9", 241.474, 215.650], ["M9", 241.474, 221.650],
  ["M9", 227.188, 259.650], ["M9", 227.188, 265.650], ["M9", 227.188, 271.650], ["M9", 234.331, 259.650], ["M9", 234.331, 265.650], ["M9", 234.331, 271.650], ["M9", 241.474, 259.650], ["M9", 241.474, 265.650], ["M9", 241.474, 271.650],
  ["M9", 227.188, 309.650], ["M9", 227.188, 315.650], ["M9", 227.188, 321.650], ["M9", 234.331, 309.650], ["M9", 234.331, 315.650], ["M9", 234.331, 321.650], ["M9", 241.474, 309.650], ["M9", 241.474, 315.650], ["M9", 241.474, 321.650],
  ["M9", 227.188, 359.650], ["M9", 227.188, 365.650], ["M9", 227.188, 371.650], ["M9", 234.331, 359.650], ["M9", 234.331, 365.650], ["M9", 234.331, 371.650], ["M9", 241.474, 359.650], ["M9", 241.474, 365.650], ["M9", 241.474, 371.650],
  ["M9", 227.188, 409.650], ["M9", 227.188, 415.650], ["M9", 227.188, 421.650], ["M9", 234.331, 409.650], ["M9", 234.331, 415.650], ["M9", 234.331, 421.650], ["M9", 241.474, 409.650], ["M9", 241.474, 415.650], ["M9", 241.474, 421.650],
  ["M9", 277.189, 9.650], ["M9", 277.189, 15.650], ["M9", 277.189, 21.650], ["M9", 284.332, 9.650], ["M9", 284.332, 15.650], ["M9", 284.332, 21.650], ["M9", 291.475, 9.650], ["M9", 291.475, 15.650], ["M9", 291.475, 21.650],
  ["M9", 277.189, 59.650], ["M9", 277.189, 65.650], ["M9", 277.189, 71.650], ["M9", 284.332, 59.650], ["M9", 284.332, 65.650], ["M9", 284.332, 71.650], ["M9", 291.475, 59.650], ["M9", 291.475, 65.650], ["M9", 291.475, 71.650],
  ["M9", 277.189, 109.650], ["M9", 277.189, 115.650], ["M9", 277.189, 121.650], ["M9", 284.332, 109.650], ["M9", 284.332, 115.650], ["M9", 284.332, 121.650], ["M9", 291.475, 109.650], ["M9", 291.475, 115.650], ["M9", 291.475, 121.650],
  ["M9", 277.189, 159.650], ["M9", 277.189, 165.650], ["M9", 277.189, 171.650], ["M9", 284.332, 159.650], ["M9", 284.332, 165.650], ["M9", 284.332, 171.650], ["M9", 291.475, 159.650], ["M9", 291.475, 165.650], ["M9", 291.475, 171.650],
  ["M9", 277.189, 209.650], ["M9", 277.189, 215.650], ["M9", 277.189, 221.650], ["M9", 284.332, 209.650], ["M9", 284.332, 215.650], ["M9", 284.332, 221.650], ["M9", 291.475, 209.650], ["M9", 291.475, 215.650], ["M9", 291.475, 221.650],
  ["M9", 277.189, 259.650], ["M9", 277.189, 265.650], ["M9", 277.189, 271.650], ["M9", 284.332, 259.650], ["M9", 284.332, 265.650], ["M9", 284.332, 271.650], ["M9", 291.475, 259.650], ["M9", 291.475, 265.650], ["M9", 291.475, 271.650],
  ["M9", 277.189, 309.650], ["M9", 277.189, 315.650], ["M9", 277.189, 321.650], ["M9", 284.332, 309.650], ["M9", 284.332, 315.650], ["M9", 284.332, 321.650], ["M9", 291.475, 309.650], ["M9", 291.475, 315.650], ["M9", 291.475, 321.650],
  ["M9", 277.189, 359.650], ["M9", 277.189, 365.650], ["M9", 277.189, 371.650], ["M9", 284.332, 359.650], ["M9", 284.332, 365.650], ["M9", 284.332, 371.650], ["M9", 291.475, 359.650], ["M9", 291.475, 365.650], ["M9", 291.475, 371.650],
  ["M9", 277.189, 409.650], ["M9", 277.189, 415.650], ["M9", 277.189, 421.650], ["M9", 284.332, 409.650], ["M9", 284.332, 415.650], ["M9", 284.332, 421.650], ["M9", 291.475, 409.650], ["M9", 291.475, 415.650], ["M9", 291.475, 421.650],
]
sources.VSS = [
  ["M9", 9.326, 34.650], ["M9", 9.326, 40.650], ["M9", 9.326, 46.650], ["M9", 16.469, 34.650], ["M9", 16.469, 40.650], ["M9", 16.469, 46.650],
  ["M9", 9.326, 84.650], ["M9", 9.326, 90.650], ["M9", 9.326, 96.650], ["M9", 16.469, 84.650], ["M9", 16.469, 90.650], ["M9", 16.469, 96.650],
  ["M9", 9.326, 134.650], ["M9", 9.326, 140.650], ["M9", 9.326, 146.650], ["M9", 16.469, 134.650], ["M9", 16.469, 140.650], ["M9", 16.469, 146.650],
  ["M9", 9.326, 184.650], ["M9", 9.326, 190.650], ["M9", 9.326, 196.650], ["M9", 16.469, 184.650], ["M9", 16.469, 190.650], ["M9", 16.469, 196.650],
  ["M9", 9.326, 234.650], ["M9", 9.326, 240.650], ["M9", 9.326, 246.650], ["M9", 16.469, 234.650], ["M9", 16.469, 240.650], ["M9", 16.469, 246.650],
  ["M9", 9.326, 284.650], ["M9", 9.326, 290.650], ["M9", 9.326, 296.650], ["M9", 16.469, 284.650], ["M9", 16.469, 290.650], ["M9", 16.469, 296.650],
  ["M9", 9.326, 334.650], ["M9", 9.326, 340.650], ["M9", 9.326, 346.650], ["M9", 16.469, 334.650], ["M9", 16.469, 340.650], ["M9", 16.469, 346.650],
  ["M9", 9.326, 384.650], ["M9", 9.326, 390.650], ["M9", 9.326, 396.650], ["M9", 16.469, 384.650], ["M9", 16.469, 390.650], ["M9", 16.469, 396.650],
  ["M9", 9.326, 434.650], ["M9", 9.326, 440.650], ["M9", 9.326, 446.650], ["M9", 16.469, 434.650], ["M9", 16.469, 440.650], ["M9", 16.469, 446.650],
  ["M9", 52.184, 34.650], ["M9", 52.184, 40.650], ["M9", 52.184, 46.650], ["M9", 59.327, 34.650], ["M9", 59.327, 40.650], ["M9", 59.327, 46.650], ["M9", 66.470, 34.650], ["M9", 66.470, 40.650], ["M9", 66.470, 46.650],
  ["M9", 52.184, 84.650], ["M9", 52.184, 90.650], ["M9", 52.184, 96.650], ["M9", 59.327, 84.650], ["M9", 59.327, 90.650], ["M9", 59.327, 96.650], ["M9", 66.470, 84.650], ["M9", 66.470, 90.650], ["M9", 66.470, 96.650],
  ["M9", 52.184, 134.650], ["M9", 52.184, 140.650], ["M9", 52.184, 146.650], ["M9", 59.327, 134.650], ["M9", 59.327, 140.650], ["M9", 59.327, 146.650], ["M9", 66.470, 134.650], ["M9", 66.470, 140.650], ["M9", 66.470, 146.650],
  ["M9", 52.184, 184.650], ["M9", 52.184, 190.650], ["M9", 52.184, 196.650], ["M9", 59.327, 184.650], ["M9", 59.327, 190.650], ["M9", 59.327, 196.650], ["M9", 66.470, 184.650], ["M9", 66.470, 190.650], ["M9", 66.470, 196.650],
  ["M9", 52.184, 234.650], ["M9", 52.184, 240.650], ["M9", 52.184, 246.650], ["M9", 59.327, 234.650], ["M9", 59.327, 240.650], ["M9", 59.327, 246.650], ["M9", 66.470, 234.650], ["M9", 66.470, 240.650], ["M9", 66.470, 246.650],
  ["M9", 52.184, 284.650], ["M9", 52.184, 290.650], ["M9", 52.184, 296.650], ["M9", 59.327, 284.650], ["M9", 59.327, 290.650], ["M9", 59.327, 296.650], ["M9", 66.470, 284.650], ["M9", 66.470, 290.650], ["M9", 66.470, 296.650],
  ["M9", 52.184, 334.650], ["M9", 52.184, 340.650], ["M9", 52.184, 346.650], ["M9", 59.327, 334.650], ["M9", 59.327, 340.650], ["M9", 59.327, 346.650], ["M9", 66.470, 334.650], ["M9", 66.470, 340.650], ["M9", 66.470, 346.650],
  ["M9", 52.184, 384.650], ["M9", 52.184, 390.650], ["M9", 52.184, 396.650], ["M9", 59.327, 384.650], ["M9", 59.327, 390.650], ["M9", 59.327, 396.650], ["M9", 66.470, 384.650], ["M9", 66.470, 390.650], ["M9", 66.470, 396.650],
  ["M9", 52.184, 434.650], ["M9", 52.184, 440.650], ["M9", 52.184, 446.650], ["M9", 59.327, 434.650], ["M9", 59.327, 440.650], ["M9", 59.327, 446.650], ["M9", 66.470, 434.650], ["M9", 66.470, 440.650], ["M9", 66.470, 446.650],
  ["M9", 102.185, 34.650], ["M9", 102.185, 40.650], ["M9", 102.185, 46.650], ["M9", 109.328, 34.650], ["M9", 109.328, 40.650], ["M9", 109.328, 46.650], ["M9", 116.471, 34.650], ["M9", 116.471, 40.650], ["M9", 116.471, 46.650],
  ["M9", 102.185, 84.650], ["M9", 102.185, 90.650], ["M9", 102.185, 96.650], ["M9", 109.328, 84.650], ["M9", 109.328, 90.650], ["M9", 109.328, 96.650], ["M9", 116.471, 84.650], ["M9", 116.471, 90.650], ["M9", 116.471, 96.650],
  ["M9", 102.185, 134.650], ["M9", 102.185, 140.650], ["M9", 102.185, 146.650], ["M9", 109.328, 134.650], ["M9", 109.328, 140.650], ["M9", 109.328, 146.650], ["M9", 116.471, 134.650], ["M9", 116.471, 140.650], ["M9", 116.471, 146.650],
  ["M9", 102.185, 184.650], ["M9", 102.185, 190.650], ["M9", 102.185, 196.650], ["M9", 109.328, 184.650], ["M9", 109.328, 190.650], ["M9", 109.328, 196.650], ["M9", 116.471, 184.650], ["M9", 116.471, 190.650], ["M9", 116.471, 196.650],
  ["M9", 102.185, 234.650], ["M9", 102.185, 240.650], ["M9", 102.185, 246.650], ["M9", 109.328, 234.650], ["M9", 109.328, 240.650], ["M9", 109.328, 246.650], ["M9", 116.471, 234.650], ["M9", 116.471, 240.650], ["M9", 116.471, 246.650],
  ["M9", 102.185, 284.650], ["M9", 102.185, 290.650], ["M9", 102.185, 296.650], ["M9", 109.328, 284.650], ["M9", 109.328, 290.650], ["M9", 109.328, 296.650], ["M9", 116.471, 284.650], ["M9", 116.471, 290.650], ["M9", 116.471, 296.650],
  ["M9", 102.185, 334.650], ["M9", 102.185, 340.650], ["M9", 102.185, 346.650], ["M9", 109.328, 334.650], ["M9", 109.328, 340.650], ["M9", 109.328, 346.650], ["M9", 116.471, 334.650], ["M9", 116.471, 340.650], ["M9", 116.471, 346.650],
  ["M9", 102.185, 384.650], ["M9", 102.185, 390.650], ["M9", 102.185, 396.650], ["M9", 109.328, 384.650], ["M9", 109.328, 390.650], ["M9", 109.328, 396.650], ["M9", 116.471, 384.650], ["M9", 116.471, 390.650], ["M9", 116.471, 396.650],
  ["M9", 102.185, 434.650], ["M9", 102.185, 440.650], ["M9", 102.185, 446.650], ["M9", 109.328, 434.650], ["M9", 109.328, 440.650], ["M9", 109.328, 446.650], ["M9", 116.471, 434.650], ["M9", 116.471, 440.650], ["M9", 116.471, 446.650],
  ["M9", 152.186, 34.650], ["M9", 152.186, 40.650], ["M9", 152.186, 46.650], ["M9", 159.329, 34.650], ["M9", 159.329, 40.650], ["M9", 159.329, 46.650], ["M9", 166.472, 34.650], ["M9", 166.472, 40.650], ["M9", 166.472, 46.650],
  ["M9", 152.186, 84.650], ["M9", 152.186, 90.650], ["M9", 152.186, 96.650], ["M9", 159.329, 84.650], ["M9", 159.329, 90.650], ["M9", 159.329, 96.650], ["M9", 166.472, 84.650], ["M9", 166.472, 90.650], ["M9", 166.472, 96.650],
  ["M9", 152.186, 134.650], ["M9", 152.186, 140.650], ["M9", 152.186, 146.650], ["M9", 159.329, 134.650], ["M9", 159.329, 140.650], ["M9", 159.329, 146.650], ["M9", 166.472, 134.650], ["M9", 166.472, 140.650], ["M9", 166.472, 146.650],
  ["M9", 152.186, 184.650], ["M9", 152.186, 190.650], ["M9", 152.186, 196.650], ["M9", 159.329, 184.650], ["M9", 159.329, 190.650], ["M9", 159.329, 196.650], ["M9", 166.472, 184.650], ["M9", 166.472, 190.650], ["M9", 166.472, 196.650],
  ["M9", 152.186, 234.650], ["M9", 152.186, 240.650], ["M9", 152.186, 246.650], ["M9", 159.329, 234.650], ["M9", 159.329, 240.650], ["M9", 159.329, 246.650], ["M9", 166.472, 234.650], ["M9", 166.472, 240.650], ["M9", 166.472, 246.650],
  ["M9", 152.186, 284.650], ["M9", 152.186, 290.650], ["M9", 152.186, 296.650], ["M9", 159.329, 284.650], ["M9", 159.329, 290.650], ["M9", 159.329, 296.650], ["M9", 166.472, 284.650], ["M9", 166.472, 290.650], ["M9", 166.472, 296.650],
  ["M9", 152.186, 334.650], ["M9", 152.186, 340.650], ["M9", 152.186, 346.650], ["M9", 159.329, 334.650], ["M9", 159.329, 340.650], ["M9", 159.329, 346.650], ["M9", 166.472, 334.650], ["M9", 166.472, 340.650], ["M9", 166.472, 346.650],
  ["M9", 152.186, 384.650], ["M9", 152.186, 390.650], ["M9", 152.186, 396.650], ["M9", 159.329, 384.650], ["M9", 159.329, 390.650], ["M9", 159.329, 396.650], ["M9", 166.472, 384.650], ["M9", 166.472, 390.650], ["M9", 166.472, 396.650],
  ["M9", 152.186, 434.650], ["M9", 152.186, 440.650], ["M9", 152.186, 446.650], ["M9", 159.329, 434.650], ["M9", 159.329, 440.650], ["M9", 159.329, 446.650], ["M9", 166.472, 434.650], ["M9", 166.472, 440.650], ["M9", 166.472, 446.650],
  ["M9", 202.187, 34.650], ["M9", 202.187, 40.650], ["M9", 202.187, 46.650], ["M9", 209.330, 34.650], ["M9", 209.330, 40.650], ["M9", 209.330, 46.650], ["M9", 216.473, 34.650], ["M9", 216.473, 40.650], ["M9", 216.473, 46.650],
  ["M9", 202.187, 84.650], ["M9", 202.187, 90.650], ["M9", 202.187, 96.650], ["M9", 209.330, 84.650], ["M9", 209.330, 90.650], ["M9", 209.330, 96.650], ["M9", 216.473, 84.650], ["M9", 216.473, 90.650], ["M9", 216.473, 96.650],
  ["M9", 202.187, 134.650], ["M9", 202.187, 140.650], ["M9", 202.187, 146.650], ["M9", 209.330, 134.650], ["M9", 209.330, 140.650], ["M9", 209.330, 146.650], ["M9", 216.473, 134.650], ["M9", 216.473, 140.650], ["M9", 216.473, 146.650],
  ["M9", 202.187, 184.650], ["M9", 202.187, 190.650], ["M9", 202.187, 196.650], ["M9", 209.330, 184.650], ["M9", 209.330, 190.650], ["M9", 209.330, 196.650], ["M9", 216.473, 184.650], ["M9", 216.473, 190.650], ["M9", 216.473, 196.650],
  ["M9", 202.187, 234.650], ["M9", 202.187, 240.650], ["M9", 202.187, 246.650], ["M9", 209.330, 234.650], ["M9", 209.330, 240.650], ["M9", 209.330, 246.650], ["M9", 216.473, 234.650], ["M9", 216.473, 240.650], ["M9", 216.473, 246.650],
  ["M9", 202.187, 284.650], ["M9", 202.187, 290.650], ["M9", 202.187, 296.650], ["M9", 209.330, 284.650], ["M9", 209.330, 290.650], ["M9", 209.330, 296.650], ["M9", 216.473, 284.650], ["M9", 216.473, 290.650], ["M9", 216.473, 296.650],
  ["M9", 202.187, 334.650], ["M9", 202.187, 340.650], ["M9", 202.187, 346.650], ["M9", 209.330, 334.650], ["M9", 209.330, 340.650], ["M9", 209.330, 346.650], ["M9", 216.473, 334.650], ["M9", 216.473, 340.650], ["M9", 216.473, 346.650],
  ["M9", 202.187, 384.650], ["M9", 202.187, 390.650], ["M9", 202.187, 396.650], ["M9", 209.330, 384.650], ["M9", 209.330, 390.650], ["M9", 209.330, 396.650], ["M9", 216.473, 384.650], ["M9", 216.473, 390.650], ["M9", 216.473, 396.650],
  ["M9", 202.187, 434.650], ["M9", 202.187, 440.650], ["M9", 202.187, 446.650], ["M9", 209.330, 434.650], ["M9", 209.330, 440.650], ["M9", 209.330, 446.650], ["M9", 216.473, 434.650], ["M9", 216.473, 440.650], ["M9", 216.473, 446.650],
  ["M9", 252.188, 34.650], ["M9", 252.188, 40.650], ["M9", 252.188, 46.650], ["M9", 259.331, 34.650], ["M9", 259.331, 40.650], ["M9", 259.331, 46.650], ["M9", 266.474, 34.650], ["M9", 266.474, 40.650], ["M9", 266.474, 46.650],
  ["M9", 252.188, 84.650], ["M9", 252.188, 90.650], ["M9", 252.188, 96.650], ["M9", 259.331, 84.650], ["M9", 259.331, 90.650], ["M9", 259.331, 96.650], ["M9", 266.474, 84.650], ["M9", 266.474, 90.650], ["M9", 266.474, 96.650],
  ["M9", 252.188, 134.650], ["M9", 252.188, 140.650], ["M9", 252.188, 146.650], ["M9", 259.331, 134.650], ["M9", 259.331, 140.650], ["M9", 259.331, 146.650], ["M9", 266.474, 134.650], ["M9", 266.474, 140.650], ["M9", 266.474, 146.650],
  ["M9", 252.188, 184.650], ["M9", 252.188, 190.650], ["M9", 252.188, 196.650], ["M9", 259.331, 184.650], ["M9", 259.331, 190.650], ["M9", 259.331, 196.650], ["M9", 266.474, 184.650], ["M9", 266.474, 190.650], ["M9", 266.474, 196.650],
  ["M9", 252.188, 234.650], ["M9", 252.188, 240.650], ["M9", 252.188, 246.650], ["M9", 259.331, 234.650], ["M9", 259.331, 240.650], ["M9", 259.331, 246.650], ["M9", 266.474, 234.650], ["M9", 266.474, 240.650], ["M9", 266.474, 246.650],
  ["M9", 252.188, 284.650], ["M9", 252.188, 290.650], ["M9", 252.188, 296.650], ["M9", 259.331, 284.650], ["M9", 259.331, 290.650], ["M9", 259.331, 296.650], ["M9", 266.474, 284.650], ["M9", 266.474, 290.650], ["M9", 266.474, 296.650],
  ["M9", 252.188, 334.650], ["M9", 252.188, 340.650], ["M9", 252.188, 346.650], ["M9", 259.331, 334.650], ["M9", 259.331, 340.650], ["M9", 259.331, 346.650], ["M9", 266.474, 334.650], ["M9", 266.474, 340.650], ["M9", 266.474, 346.650],
  ["M9", 252.188, 384.650], ["M9", 252.188, 390.650], ["M9", 252.188, 396.650], ["M9", 259.331, 384.650], ["M9", 259.331, 390.650], ["M9", 259.331, 396.650], ["M9", 266.474, 384.650], ["M9", 266.474, 390.650], ["M9", 266.474, 396.650],
  ["M9", 252.188, 434.650], ["M9", 252.188, 440.650], ["M9", 252.188, 446.650], ["M9", 259.331, 434.650], ["M9", 259.331, 440.650], ["M9", 259.331, 446.650], ["M9", 266.474, 434.650], ["M9", 266.474, 440.650], ["M9", 266.474, 446.650],
]

# Rows of 273-PRB symbols at one RE a cycle, the symbols after an abandoned
# one under regularization, core resets, symbol starts and abandons in the
# cycle after an RE, the status that a start leaves after a late RE or
# before a second start, symbols back to back, resets close to an edge and
# the next start swept across a symbol's completion, against the cases in
# tests/extra_fr/
[[extra_bench]]
top = "kootenay_ce_fr_extra_tb"
files = ["tb/kootenay_ce_fr_extra_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=row +seed=1", "+test=row_read +seed=2", "+test=abandon +seed=3", "+test=abandon +seed=4",
            "+test=after_re_reset +seed=5", "+test=after_re_start +seed=6", "+test=after_re_abandon +seed=7",
            "+test=after_re_abandon +seed=7 +short=24", "+test=arrival +seed=13", "+test=second_start +seed=14",
            "+test=late_extra +seed=15", "+test=back_to_back +seed=18", "+test=core_reset +seed=16",
            "+test=ring_reset +seed=17", "+test=six_pair +seed=19", "+test=completion_tie +seed=20"]
