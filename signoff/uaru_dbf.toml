# ============================================================================
# uaru_dbf.toml
# Sign-off configuration of the uaru_dbf block
# ============================================================================

# Supplies fed under the bump array
include = ["signoff/uaru_dbf.limits.toml", "signoff/uaru_dbf.common.toml",
           "signoff/uaru_dbf.power.toml", "signoff/uaru_dbf.layout.toml"]

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The abstract and the timing models that chip integration reads, written
# by make views and committed by make views-commit
[[rebuilt]]
committed = "views/uaru_dbf.lef"
built     = "build/views/uaru_dbf.lef"

[[rebuilt]]
committed = "views/uaru_dbf_*.lib"
built     = "build/views/uaru_dbf_*.lib"
