// ============================================================================
// dbf_capctl.sv
// Capture state, sample counter and clk_d4 side of APB crossings
// ============================================================================

module dbf_capctl
  import dbf_ctl_pkg::*;
(
  input  logic        clk,
  input  logic        d4_rst,
  input  logic        presetn,
  output logic        apb_reset_seen,

  // Handshake and held pclk data
  input  logic        request,
  output logic        ack,
  input  logic [2:0]  command,
  input  logic [9:0]  cap_addr,

  // Start flag from clk_bs
  input  logic        cap_start,

  // Buffers
  output logic        write,
  output logic [1:0]  read,
  output logic [7:0]  address,
  input  logic [63:0] buffer0_data,
  input  logic [63:0] buffer1_data,

  // Results
  output logic        armed,
  output logic        running,
  output logic        done,
  output logic        reply_error,
  output logic [31:0] read_word
);

  logic        presetn_synced;
  logic        busy;
  logic        read_go;
  logic        read_issued;
  logic [7:0]  count;
  logic [63:0] buffer_data;

  // ==========================================================================
  // APB reset as seen in clk_d4
  // ==========================================================================

  dbf_sync u_sync_preset (
    .clk (clk),
    .d   (presetn),
    .q   (presetn_synced)
  );

  assign apb_reset_seen = !presetn_synced;

  // ==========================================================================
  // Capture state
  // ==========================================================================

  assign busy = armed || running;

  // A start flag while running comes from a strobe within the restart
  // window, so the count begins again at sample 0.
  always_ff @(posedge clk) begin
    if (d4_rst) begin
      armed   <= 1'b0;
      running <= 1'b0;
      done    <= 1'b0;
      count   <= '0;
    end else begin
      if (cap_start && busy) begin
        armed   <= 1'b0;
        running <= 1'b1;
        count   <= '0;
      end else if (running) begin
        count <= count + 8'd1;
        if (count == 8'd255) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end

      if (request && (command == CMD_ARM) && !busy) begin
        armed <= 1'b1;
        done  <= 1'b0;
      end

      // Start by register write
      if (request && (command == CMD_ARM_START) && !busy) begin
        running <= 1'b1;
        done    <= 1'b0;
        count   <= '0;
      end
    end
  end

  // ==========================================================================
  // APB requests
  // ==========================================================================

  assign read_go = request && (command == CMD_CAP_READ) && !busy;
  assign write   = running;
  assign read    = read_go ? (cap_addr[8] ? 2'b10 : 2'b01) : 2'b00;
  assign address = running ? count : cap_addr[7:0];

  always_ff @(posedge clk) begin
    if (request) begin
      reply_error <= busy;
    end
  end

  always_ff @(posedge clk) begin
    if (d4_rst || apb_reset_seen) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_go;
    end
  end

  // Capture hold register
  assign buffer_data = cap_addr[8] ? buffer1_data : buffer0_data;

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_word <= cap_addr[9] ? buffer_data[63:32] : buffer_data[31:0];
    end
  end

  assign ack = (request && !read_go) || read_issued;

endmodule
