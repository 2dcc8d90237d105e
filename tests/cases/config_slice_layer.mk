# flow settings with the slice routed one layer too high
export SLICE_UTILIZATION = 53
export SLICE_TOP_LAYER = M7
export TOP_TOP_LAYER = M7
export TOP_SUPPLY_LAYER = M9
