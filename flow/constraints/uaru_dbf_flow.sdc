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

# The chip times hold at the APB outputs with the margin of the integration
# notes, section Chip-level hold, which covers the spread between the
# shortest and the longest clock-to-output path of the read multiplexer. The
# 5.5 ns output budget leaves the longest path unsized, so the flow asks it to
# arrive 0.7 ns after the pclk edge, less the clock uncertainty. Sign-off, the
# views and the timing ECO read the functional budget.
set_output_delay {*}[at_mean_arrival pclk] -max 9000 [get_ports {prdata[*] pready pslverr}]
