// ============================================================================
// dbf_wtable.sv
// Weight table, port arbiter and weight registers for one beam
// ============================================================================

module dbf_wtable (
  input  logic         clk,
  input  logic         bs_rst,
  input  logic         cancel,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         sync_in,
  input  logic         strobe_enable,
  input  logic [7:0]   state,
  input  logic         access_start,
  input  logic         access_write,
  input  logic [7:0]   access_row,
  input  logic [2:0]   access_word,
  input  logic [255:0] stage_row,
  output logic         access_done,
  output logic [31:0]  read_word,
  output logic [255:0] weights
);

  logic         strobe;
  logic         write_clk;
  logic         read_clk;
  logic         weight_clk;
  logic         access_pending;
  logic         access_issued;
  logic         read_loaded;
  logic         launch;
  logic         strobe_read;
  logic         strobe_load;
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [255:0] sram_wdata;
  logic [255:0] sram_rdata;
  logic [255:0] read_row;

  // ==========================================================================
  // Strobe
  // ==========================================================================

  // Each table registers sync_in itself, so the half-cycle path to its
  // falling-edge SRAM inputs starts beside the table and not at the west
  // edge. It equals the front end's qualified strobe. The copies are kept,
  // because synthesis would otherwise merge the four tables' registers.
  (* keep *) always_ff @(posedge clk) begin
    strobe <= sync_in && strobe_enable && !bs_rst;
  end

  // ==========================================================================
  // Port arbiter
  // ==========================================================================

  // A strobe always takes the port, and an APB access meeting it waits.
  // cancel clears the pending access at the next edge and stays out of this
  // half-cycle path to the falling-edge SRAM inputs.
  assign launch = access_pending && !strobe;

  always_ff @(posedge clk) begin
    if (bs_rst || cancel) begin
      access_pending <= 1'b0;
      access_issued  <= 1'b0;
      read_loaded    <= 1'b0;
    end else begin
      if (access_start) begin
        access_pending <= 1'b1;
      end else if (launch) begin
        access_pending <= 1'b0;
      end
      access_issued <= launch;
      read_loaded   <= access_issued && !access_write;
    end
  end

  assign access_done = (access_issued && access_write) || read_loaded;

  // ==========================================================================
  // SRAM inputs
  // ==========================================================================

  // Launched on the falling edge, which gives the macro's 50 ps hold half a
  // cycle of margin without delay buffers
  always_ff @(negedge clk) begin
    sram_ce <= strobe || launch;
    sram_we <= launch && access_write;
    if (strobe) begin
      sram_addr <= state;
    end else if (launch) begin
      sram_addr <= access_row;
    end
  end

  // The gate opens on the edge that accepts a write request, so the bank
  // loads at the falling edge after it
  dbf_icg u_gate_write (
    .clk         (clk),
    .enable      (access_start && access_write),
    .scan_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(negedge write_clk) begin
    sram_wdata <= stage_row;
  end

  dbf_sram_wt u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce && !test_mode),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata)
  );

  // ==========================================================================
  // Read registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (bs_rst) begin
      strobe_read <= 1'b0;
      strobe_load <= 1'b0;
    end else begin
      strobe_read <= strobe;
      strobe_load <= strobe_read;
    end
  end

  // Read register at the SRAM pins, then the active weights
  dbf_icg u_gate_read (
    .clk         (clk),
    .enable      (strobe_read),
    .scan_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_row <= sram_rdata;
  end

  dbf_icg u_gate_weights (
    .clk         (clk),
    .enable      (strobe_load),
    .scan_enable (scan_en),
    .gclk        (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weights <= read_row;
  end

  // Only APB reads load the read-data hold register, so strobes arriving
  // while the word crosses to pclk cannot change it.
  always_ff @(posedge clk) begin
    if (access_issued && !access_write) begin
      read_word <= sram_rdata[32*access_word +: 32];
    end
  end

endmodule
