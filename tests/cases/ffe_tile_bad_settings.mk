# ============================================================================
# ffe_tile_bad_settings.mk : tile settings that break the floorplan targets
# ============================================================================
# Written by hand for tests/check_floorplan.py, which must fail on it against
# the good placed tile: signals may route up to M7, the outline is not the
# one the database was built with, and three chains are asked for where the
# package and the database have two.

export DESIGN_NAME       = ffe_tile
export PLATFORM          = asap7
export DIE_AREA          = 0 0 66.096 85.86
export CORE_AREA         = 1.08 1.08 65.016 84.78
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS       = 3
