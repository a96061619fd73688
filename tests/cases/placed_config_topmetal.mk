# Deliberately wrong flow settings for scripts/check_placed.py: signals may reach TopMetal1
export ACS_UTILIZATION = 0.52
export ACS_ASPECT = 1.6
export ACS_MACRO_HALO = 10
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export ACS_EAST_STRIP = 200
export ACS_EAST_UNITS = ^(u_readout|u_fifo|u_count_out|u_link_[a-z_]*sync)[./]
export ACS_FENCE_GROWTH = 1.15
export ACS_FENCE_DENSITY = 0.60
