// ============================================================================
// dbf_handshake.sv
// Toggle request and acknowledge between two clocks
// ============================================================================

module dbf_handshake (
  // Sending side
  input  logic send_clk,
  input  logic send_far_rst,
  input  logic send_start,
  output logic send_idle,

  // Receiving side
  input  logic recv_clk,
  input  logic recv_rst,
  input  logic recv_far_rst,
  input  logic recv_ack,
  output logic recv_request
);

  logic req_toggle;
  logic req_synced;
  logic req_seen;
  logic req_seen_next;
  logic ack_toggle;
  logic ack_synced;

  // ==========================================================================
  // Sending side
  // ==========================================================================

  // The toggle returns to idle while the far side is seen in reset, because
  // the far side clears its acknowledge in reset. The sending side's own
  // reset leaves it as it is: the receiving side copies it while it sees
  // that reset, and a receiver whose clock is held never sees the reset, so
  // its acknowledge still matches the toggle afterwards.
  always_ff @(posedge send_clk) begin
    if (send_far_rst) begin
      req_toggle <= 1'b0;
    end else if (send_start) begin
      req_toggle <= !req_toggle;
    end
  end

  dbf_sync u_sync_ack (
    .clk (send_clk),
    .d   (ack_toggle),
    .q   (ack_synced)
  );

  assign send_idle = (req_toggle == ack_synced);

  // ==========================================================================
  // Receiving side
  // ==========================================================================

  dbf_sync u_sync_req (
    .clk (recv_clk),
    .d   (req_toggle),
    .q   (req_synced)
  );

  assign recv_request  = !recv_rst && !recv_far_rst && (req_synced != req_seen) && (ack_toggle == req_seen);
  assign req_seen_next = recv_request ? req_synced : req_seen;

  // While the sender is in reset its toggle is copied, not acted on, so a
  // toggle cleared by that reset is never taken for a request.
  always_ff @(posedge recv_clk) begin
    if (recv_rst) begin
      req_seen   <= 1'b0;
      ack_toggle <= 1'b0;
    end else if (recv_far_rst) begin
      req_seen   <= req_synced;
      ack_toggle <= req_synced;
    end else begin
      req_seen <= req_seen_next;
      if (recv_ack) begin
        ack_toggle <= req_seen_next;
      end
    end
  end

endmodule
