# ============================================================================
# uaru_dbf.toml
# Sign-off configuration of the uaru_dbf block
# ============================================================================

# Supplies fed under the bump array
include = ["signoff/uaru_dbf.limits.toml", "signoff/uaru_dbf.common.toml",
           "signoff/uaru_dbf.power.toml"]
