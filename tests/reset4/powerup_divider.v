// ============================================================================
// powerup_divider.v
// Power-up state for the four-state reset simulation: divider out of phase
// ============================================================================

// A legal power-up state: both rst_n synchronizers low, so that the block
// is in reset from the first edge, the reset and divider age thermometers
// all ones, and the divider one step out of phase with the phase counter.
// The reset that follows must bring the divider back into phase. With the
// thermometers full from the start, a divider clear that waits for a window
// of the reset age never comes.

module powerup_state;
  initial begin
    #0;
    reset4_tb.dut.u_clkgen.u_sync_rst.stage1 = 1'b0;
    reset4_tb.dut.u_clkgen.u_sync_rst.stage2 = 1'b0;
    reset4_tb.dut.u_clkgen.u_sync_div.stage1 = 1'b0;
    reset4_tb.dut.u_clkgen.u_sync_div.stage2 = 1'b0;
    reset4_tb.dut.u_clkgen.reset_age = '1;
    reset4_tb.dut.u_clkgen.div_age   = '1;
    reset4_tb.dut.u_clkgen.run       = 1'b0;
    reset4_tb.dut.u_clkgen.ph        = 2'd0;
    reset4_tb.dut.u_clkgen.target    = 2'd0;
    reset4_tb.dut.u_clkgen.div_d2    = 1'b0;
    reset4_tb.dut.u_clkgen.div_d4    = 1'b1;
  end
endmodule
