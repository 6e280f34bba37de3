# csi_partition with the top's routing layers
export CORE_UTILIZATION = 63
export MAX_ROUTING_LAYER = M7
