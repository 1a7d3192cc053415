# derived from the synthesized area at the starting utilization
export DIE_CELL_AREA_UM2 = 7619.2
export DIE_MACRO_AREA_UM2 = 8531.7
export CORE_WIDTH = 219.780
export CORE_HEIGHT = 136.080
