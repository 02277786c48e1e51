# Settings of the metal-only ECO, by level

# The changed nets are routed on these layers only, so that their new wiring
# adds no shape above them.
set ::metal(route_layers,ce_antenna) M2-M3
set ::metal(route_layers,kootenay_ce) M2-M3

# A split's branch is routed higher the farther its farthest load lies from
# the driver: up to the first distance (um) on the layers above, up to the
# second on M2-M5, and beyond on every signal layer of the level. The patch
# stage writes the layers that it chose for the route.
set ::metal(branch_layers,ce_antenna) {40.0 M2-M3 100.0 M2-M5 M2-M6}
set ::metal(branch_layers,kootenay_ce) {40.0 M2-M3 100.0 M2-M5 M2-M7}

# A branch gets a repeater at least every 60 um, which a BUFx2 or INVx1
# spare drives with an SS slew well inside the library's limit.
set ::metal(repeater_spacing) 60.0

# A cone stops at nets with more loads than this, which a fix reuses rather
# than copies.
set ::metal(shared_fanout) 24

# A patch gate takes a spare at most this far from where its pins pull it,
# in um along x and y. Where a kind runs out nearby, the patch bars that kind
# from its synthesis ("bar KIND") and the cone is built from other kinds.
set ::metal(spare_reach) 40.0

# A cone that needs more gates than this is a redesign, not a metal fix.
set ::metal(max_cone_cells) 40
