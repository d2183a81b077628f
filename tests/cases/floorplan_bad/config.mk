# Bad input: die width and height swapped, which check_floorplan must reject.
export DIE_AREA          = 0 0 1558.56 2113.24
export CORE_AREA         = 10.88 10.12 1547.68 2103.12
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H       = met3
export IO_PLACER_V       = met2
