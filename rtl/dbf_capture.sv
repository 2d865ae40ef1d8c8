// ============================================================================
// dbf_capture.sv
// Capture buffer of two beams
// ============================================================================

module dbf_capture (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [63:0] sample,
  output logic [63:0] read_data
);

  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;

  // SRAM inputs launched on the falling clk_d4 edge for hold margin
  always_ff @(negedge clk) begin
    sram_ce   <= write || read;
    sram_we   <= write;
    sram_addr <= address;
    if (write) begin
      sram_wdata <= sample;
    end
  end

  dbf_sram_cap u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce && !test_mode),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   (sram_wdata),
    .rdata   (read_data)
  );

endmodule
