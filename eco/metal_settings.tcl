# Settings of the metal-only ECO, by level

# The changed nets are routed on these layers only. Every layer above them
# keeps its masks, and the sign-off configuration holds those layers.
set ::metal(route_layers,ce_antenna) M2-M3
set ::metal(route_layers,kootenay_ce) M2-M3

# A patch gate is looked for among the spares of its kind within this
# distance of where its pins pull it, in um, before the search widens.
set ::metal(spare_reach) 30.0

# A cone stops at nets with more loads than this, which are shared
# distribution (reset trees and their scan bypass, wide enables) that a fix
# reuses rather than copies.
set ::metal(shared_fanout) 8

# A cone that needs more gates than this is a redesign, not a metal fix.
set ::metal(max_cone_cells) 40
