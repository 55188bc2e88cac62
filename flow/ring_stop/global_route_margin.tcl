# HOLD MARGIN
# Scan hops between leaf buffers of one queue gate lost 13.7 ps of hold at
# FF from global to detailed routing, so the repair at global route keeps
# 16 ps instead of the tree stage's 6.
set ::env(HOLD_SLACK_MARGIN) 16
