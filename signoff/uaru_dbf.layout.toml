# ============================================================================
# uaru_dbf.layout.toml
# Design and layout files of release 1.0
# ============================================================================

design = "design.json"

[vars]
work    = "build/flow"
variant = "eco"
stage   = "6_final"

[files]
synth = "$work/results/asap7/uaru_dbf/base/1_2_yosys.v"
odb   = "$work/results/asap7/uaru_dbf/$variant/$stage.odb"
gds   = "$work/results/asap7/uaru_dbf/$variant/6_final.gds"
