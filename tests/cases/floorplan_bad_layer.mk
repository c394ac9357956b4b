# ---------------------------------------------------------------------------
# floorplan_bad_layer.mk  Flow settings that let signals reach M8
# ---------------------------------------------------------------------------

export MAX_ROUTING_LAYER = M8
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
