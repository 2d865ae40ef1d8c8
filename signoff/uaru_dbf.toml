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

# ----------------------------------------------------------------------------
# Release 2.0 power targets (specification, section 15)
# ----------------------------------------------------------------------------

# Workload power at TT with release 1.1's [power] settings: 75% of release
# 1.1's 56.037 mW (run R4)
[[goal]]
figure = "power_mw"
max = 42.0

# Power without the SRAMs: 90% of run R4's 56.037 - 30.282 = 25.755 mW
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 23.179
