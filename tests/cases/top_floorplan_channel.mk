# expect: FAIL channels: a channel is 12.0 um wide, limit 10 um
export TOP_CHANNEL = 10
