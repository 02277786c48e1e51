# Metal-only fix of the core reset's assertion at the top
#
# The core reset leaves the bypass AO22 of the reset synchronizer in the
# middle of the spine and reaches the three output registers' next-state
# logic through a shared buffer tree and the readout's own reset inverters,
# too late at SS. Each of the three gate pins below moves to a branch of
# spares straight from the AO22's output, with the polarity that it had:
# word_valid's NOR and second_valid's NOR take the reset inverted, ready's
# AND takes it as driven.
#
# rebuild REGISTER          next state rebuilt from spares, old cone left dead
# clone REGISTER            a spare flop with its own copy of the cone
# move REGISTER PIN...      loads of REGISTER that its clone takes over
# dead REGISTER             dropped: D tied low, clock and chain place kept
# split DRIVER LOAD...      loads moved to a new branch of buffer and
#                           inverter spares from the driver's output pin

split u_core_reset_sync.u_bypass/Y u_readout._4596_/B u_readout._4587_/B u_llr_pipe._0817_/B
