# ---------------------------------------------------------------------------
# post_global_place.tcl  After global placement: mesh link columns, then scan
# ---------------------------------------------------------------------------
# The chains are stitched by location, so the link flops reach their
# columns first.

source flow/mesh_columns.tcl
source flow/scan_stitch.tcl
