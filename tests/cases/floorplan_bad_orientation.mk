# The north SRAM strip mirrored: check_floorplan must reject this.
export MAX_ROUTING_LAYER = Metal5
export TPE_SCAN_CHAINS = 8
export TPE_CORE_SITES = 3458
export TPE_CORE_ROWS = 293
export TPE_MACRO_GAP_MIN = 40
export TPE_MACRO_HALO = 20 10
export TPE_NORTH_ORIENT = MX
export TPE_SOUTH_ORIENT = MX
export TPE_PIN_FILE = $(TPE_ROOT)/flow/pins/tpe_partition.pins
