// ============================================================================
// uaru_dbf_chip.v
// Top level holding one uaru_dbf for the abstract check
// ============================================================================

module uaru_dbf_chip (
  input          clk_bs,
  input          rst_n,
  input  [47:0]  elem_in,
  input          sync_in,
  output [127:0] beam_out,
  output         beam_valid,
  output         clk_d4_out,
  input          pclk,
  input          presetn,
  input          psel,
  input          penable,
  input          pwrite,
  input  [11:0]  paddr,
  input  [31:0]  pwdata,
  output [31:0]  prdata,
  output         pready,
  output         pslverr,
  input          test_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  uaru_dbf u_dbf (
    .clk_bs     (clk_bs),
    .rst_n      (rst_n),
    .elem_in    (elem_in),
    .sync_in    (sync_in),
    .beam_out   (beam_out),
    .beam_valid (beam_valid),
    .clk_d4_out (clk_d4_out),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
