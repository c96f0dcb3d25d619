# the router's own repair options
#
# By default hold repair also keeps slack in hand at ends that meet the
# hold margin: the port's receive inputs came out of it 50 to 70 ps over
# the 10 ps margin at FF, about a third of its hold buffers. With
# -hold_missed_only it pads each end to the margin alone.
export REPAIR_TIMING_ARGS := -hold_missed_only

# On the routed design the repair moves no cell that stands, so that only
# the nets of the cells that it adds or resizes lose their wires.
export ECO_REPAIR_ARGS := -hold_missed_only -skip_cell_moves

# The tree builder aims the port's leaves at 37.5 ps of slew at SS, well
# under the 60 ps clock-pin limit at TT. Aimed at 50 ps, the SerDes trees
# came out a little shallower and hold repair took 270 fewer buffers.
export CTS_SLEW_ARGS := -max_slew 50
