# ============================================================================
# uaru_dbf_flow.sdc
# Functional constraints as the flow reads them
# ============================================================================

# The tree builder fails on a generated clock at a register output, so the
# flow defines clk_d2 and clk_d4 on the test multiplexers that follow the
# divider registers. Sign-off, the clock table and the hand-off views read
# uaru_dbf_func.sdc alone, with both clocks at the registers.
set ::uaru_divided_source multiplexer
source $::env(UARU_FLOW)/constraints/uaru_dbf_func.sdc
unset ::uaru_divided_source
