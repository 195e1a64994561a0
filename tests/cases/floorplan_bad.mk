# Flow settings for the floorplan check's bad case: signals may reach M9
export HCU_CORE_WIDTH = 148.608
export HCU_CORE_HEIGHT = 222.480
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
