# ============================================================================
# uaru_dbf_cap_start.toml
# Sign-off configuration of release 1.1, the capture start ECO
# ============================================================================

include = ["signoff/uaru_dbf.limits.toml", "signoff/uaru_dbf.common.toml",
           "signoff/uaru_dbf.power.toml"]

design = "build/eco_cap_start/src/design.json"

[vars]
work    = "build/flow"
variant = "cap_start"
stage   = "6_final"

[files]
synth = "$work/results/asap7/uaru_dbf/cap_start_synth/1_2_yosys.v"
odb   = "$work/results/asap7/uaru_dbf/$variant/$stage.odb"
gds   = "$work/results/asap7/uaru_dbf/$variant/6_final.gds"
