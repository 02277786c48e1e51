# Metal-only rehearsal of the partition, written as a fix's patch
#
# The descrambler's control is where a late fix to the partition is most
# likely: its RE pacing (re_taken), the valid pipeline of the squaring
# stages (s1_valid to s3_valid), the pair token and the two error flags.
# Each is rebuilt from spares with the next state it has now, so function
# is unchanged. Every one of them is clocked straight from the free clk
# tree with no clock gate above it, as a spare flop is, so the clone of
# s2_valid sees the same edges as its register and equivalence holds
# without the gate's enable.
#
# rebuild REGISTER          next state rebuilt from spares, old cone left dead
# clone REGISTER            a spare flop with its own copy of the cone
# move REGISTER PIN...      loads of REGISTER that its clone takes over
# dead REGISTER             dropped: D tied low, clock and chain place kept
# split DRIVER LOAD...      loads moved to a new branch of buffer and
#                           inverter spares from the driver's output pin

rebuild u_descramble.re_taken
rebuild u_descramble.s1_valid
rebuild u_descramble.s2_valid
rebuild u_descramble.s3_valid
rebuild u_descramble.pair_token
rebuild u_descramble.seq_error
rebuild u_descramble.rate_error

# s2_valid drives the second-part select of the squarer and the phase XOR.
# The clone takes those two, and the register keeps s3_valid's cone and its
# chain place.
clone u_descramble.s2_valid
move u_descramble.s2_valid u_descramble._3119_/B u_descramble._3122_/B1
