# Settings of the functional ECO on the routed top

# A clock leaf takes this many new flops at most.
set ::flow(eco_leaf_flops) 4

# The region around the changed registers grows in these steps, from the
# first margin to the last, until its fillers hold this many times the new
# cells' area.
set ::flow(eco_region_margins) {4.0 2.0 60.0}
set ::flow(eco_region_room) 4.0
