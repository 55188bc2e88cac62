# The tiles are black boxes here. read_slang copies the tile's parameters
# onto each instance, and OpenSTA's Verilog reader can't parse a parameter
# list on a cell, so they are removed (the top overrides none of them).
setparam -unset ENTRY_WIDTH t:ring_stop
setparam -unset QUEUES t:ring_stop
setparam -unset QUEUE_DEPTH t:ring_stop
setparam -unset queue t:ring_stop
