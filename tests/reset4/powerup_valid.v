// ============================================================================
// powerup_valid.v
// Power-up state: counters stopped, beam_valid high
// ============================================================================

// As powerup_divider.v, with the output register holding beam_valid at 1.
// The counters stand stopped and cleared from the first edge, so clk_d4
// gets no edge in reset unless the reset sequence restarts them.

module powerup_state;
  timeunit 1ns;
  timeprecision 1ps;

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

    // div_d4 rising from unknown above clocks the output register, which
    // loads unknown at the end of this time step, so beam_valid is set 1 ps
    // later, well before the first clk_bs edge.
    #0.001;
    reset4_tb.dut.u_outport.beam_valid = 1'b1;
  end
endmodule
