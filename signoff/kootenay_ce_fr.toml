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

# Supply feeds: the grid stage writes the bump points of this outline to
# reports/bumps.toml.
[power]
sources.VDD = []
sources.VSS = []

# Rows of 273-PRB symbols at one RE a cycle, the symbols after an abandoned
# one under regularization, core resets, symbol starts and abandons in the
# cycle after an RE, the status that a start leaves after a late RE or
# before a second start, symbols back to back and resets close to an edge,
# against the cases in tests/extra_fr/
[[extra_bench]]
top = "kootenay_ce_fr_extra_tb"
files = ["tb/kootenay_ce_fr_extra_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=row +seed=1", "+test=row_read +seed=2", "+test=abandon +seed=3", "+test=abandon +seed=4",
            "+test=after_re_reset +seed=5", "+test=after_re_start +seed=6", "+test=after_re_abandon +seed=7",
            "+test=after_re_abandon +seed=7 +short=24", "+test=arrival +seed=13", "+test=second_start +seed=14",
            "+test=late_extra +seed=15", "+test=back_to_back +seed=18", "+test=core_reset +seed=16",
            "+test=ring_reset +seed=17"]
