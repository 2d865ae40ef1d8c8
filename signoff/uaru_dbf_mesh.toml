# ============================================================================
# uaru_dbf_mesh.toml
# Block-only IR drop, supplies fed along the M9 mesh
# ============================================================================

# Every M9 strap of each net is fed along its whole length, so the IR check
# gives the drop from the block's M9 straps down to the cells. The sign-off
# configuration of the block stays uaru_dbf.toml.
include = ["signoff/uaru_dbf.limits.toml", "signoff/uaru_dbf.common.toml",
           "signoff/uaru_dbf.power_mesh.toml", "signoff/uaru_dbf.layout.toml"]
