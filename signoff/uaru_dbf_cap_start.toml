# ============================================================================
# uaru_dbf_cap_start.toml
# Sign-off configuration of release 1.1, the capture start ECO
# ============================================================================

include = ["signoff/uaru_dbf.limits.toml", "signoff/uaru_dbf.common.toml",
           "signoff/uaru_dbf.power.toml", "signoff/uaru_dbf_cap_start.frozen.toml"]

design = "build/eco_cap_start/src/design.json"

[vars]
work    = "build/flow"
variant = "cap_start"
stage   = "6_final"

[files]
synth = "$work/results/asap7/uaru_dbf/cap_start_synth/1_2_yosys.v"
odb   = "$work/results/asap7/uaru_dbf/$variant/$stage.odb"
gds   = "$work/results/asap7/uaru_dbf/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

# The patch synthesizes to 47 cells (46 gates and the register
# u_apb.command[7]) whose pins touch 118 nets, counted on release 1.0's
# database by cone_diff.py with exact cone comparison before run F2. Up to
# eight more cells may go to buffers on long new branches, and the router
# may move one neighbour of each changed net.
[[goal]]
figure = "cells_added"
max    = 55

[[goal]]
figure = "nets_rerouted"
max    = 236

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------------
# Committed views of release 1.1
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/cap_start/uaru_dbf.lef"
built     = "build/views_cap_start/uaru_dbf.lef"

[[rebuilt]]
committed = "views/cap_start/uaru_dbf_*.lib"
built     = "build/views_cap_start/uaru_dbf_*.lib"
