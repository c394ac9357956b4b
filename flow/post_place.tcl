# ---------------------------------------------------------------------------
# post_place.tcl  Supply pins of the cells added by placement
# ---------------------------------------------------------------------------

# Buffers from timing-driven placement and repair come without supply
# connections; the grid's rules are kept in the database.
global_connect
