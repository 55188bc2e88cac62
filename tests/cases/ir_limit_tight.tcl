# expect: ir_map: FAIL VDD worst drop
# A limit of 0.05% instead of the specification's 0.8%, below the drop of
# the routed tile.
set limit 0.05
