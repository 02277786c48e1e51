# Settings of the metal-only ECO, by level

# The changed nets are routed on these layers only, so that their new wiring
# adds no shape above them.
set ::metal(route_layers,ce_antenna) M2-M3
set ::metal(route_layers,kootenay_ce) M2-M3

# A cone stops at nets with more loads than this, which a fix reuses rather
# than copies.
set ::metal(shared_fanout) 24

# A patch gate takes a spare at most this far from where its pins pull it,
# in um along x and y. Where a kind runs out nearby, the patch bars that kind
# from its synthesis ("bar KIND") and the cone is built from other kinds.
set ::metal(spare_reach) 40.0

# A cone that needs more gates than this is a redesign, not a metal fix.
set ::metal(max_cone_cells) 40
