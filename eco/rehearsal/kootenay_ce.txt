# Metal-only rehearsal of the top, written as a fix's patch
#
# The readout is the spine unit that took the last functional fix, and its
# status and pacing logic is where the next one will land: the holdoff count
# after a symbol start, the skipped flag and the word valid of the output
# pipeline. Each is rebuilt from spares with the next state it has now, so
# function is unchanged. All of them are clocked from the free clk trunk
# with no clock gate above them, as a spare flop is, so the clone of
# holdoff[0] sees the same edges as its register and equivalence holds
# without a gate's enable.
#
# rebuild REGISTER          next state rebuilt from spares, old cone left dead
# clone REGISTER            a spare flop with its own copy of the cone
# move REGISTER PIN...      loads of REGISTER that its clone takes over
# dead REGISTER             dropped: D tied low, clock and chain place kept
# split DRIVER LOAD...      loads moved to a new branch of buffer and
#                           inverter spares from the driver's output pin

rebuild u_readout.holdoff[0]
rebuild u_readout.holdoff[1]
rebuild u_readout.holdoff[2]
rebuild u_readout.skipped
rebuild u_readout.word_valid

# holdoff[0] feeds its own count and the observe term. The clone takes the
# observe term's AOI21, and the register keeps the count and its chain place.
clone u_readout.holdoff[0]
move u_readout.holdoff[0] u_readout._4579_/A2
