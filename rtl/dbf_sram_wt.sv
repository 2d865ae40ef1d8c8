// ============================================================================
// dbf_sram_wt.sv
// Weight table macro wrapper, 256 x 256
// ============================================================================

module dbf_sram_wt (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic gated_clk;

  // The macro's Liberty charges clock energy on every edge, ce_in set or
  // not, so its clock is gated by ce itself and opened in scan shift
  dbf_icg u_gate (
    .clk         (clk),
    .enable      (ce),
    .scan_enable (scan_en),
    .gclk        (gated_clk)
  );

  fakeram7_256x256 u_ram (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
