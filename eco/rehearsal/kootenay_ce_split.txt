# Metal-only rehearsal of a net split at the top
#
# Two signals of the spine reach far loads through long buffered nets. The
# readout's NAND at the south end of the spine feeds one input of an AO332
# 95 um north through a repair buffer and an inverter, and the fanout's
# in_valid[3] feeds an AND and an OR 120 um north through a repair buffer.
# Each far load moves to a branch of spares from its driver with the
# polarity that it had, so function is unchanged.
#
# rebuild REGISTER          next state rebuilt from spares, old cone left dead
# clone REGISTER            a spare flop with its own copy of the cone
# move REGISTER PIN...      loads of REGISTER that its clone takes over
# dead REGISTER             dropped: D tied low, clock and chain place kept
# split DRIVER LOAD...      loads moved to a new branch of buffer and
#                           inverter spares from the driver's output pin

split u_readout._4497_/Y u_readout._4600_/B2
split u_re_fanout.in_valid[3]$_SDFF_PP0_/QN u_re_fanout._1334_/A u_re_fanout._1172_/B
