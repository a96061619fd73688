# Deliberately wrong flow settings for scripts/check_placed.py: signals may reach TopMetal1
export ACS_UTILIZATION = 0.52
export ACS_ASPECT = 1.6
export ACS_MACRO_HALO = 10
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
