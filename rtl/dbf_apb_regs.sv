// ============================================================================
// dbf_apb_regs.sv
// APB3 slave, register file and sending side of crossings
// ============================================================================

module dbf_apb_regs
  import dbf_ctl_pkg::*;
(
  // APB3
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  // Byte address bits 1:0 are ignored
  input  logic [11:0]  paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Reset views
  input  logic         core_rst_n,
  output logic         core_rst,

  // Handshakes and held data
  output logic         bs_start,
  input  logic         bs_idle,
  output logic         d4_start,
  input  logic         d4_idle,
  output logic [2:0]   command,
  output logic [31:0]  pending_next,
  output logic [12:0]  table_addr,
  output logic [255:0] stage_row,
  output logic [9:0]   cap_addr,

  // Replies, flags and capture state from the far clocks
  input  logic [15:0]  count_hold,
  input  logic [31:0]  table_word,
  input  logic [31:0]  cap_word,
  input  logic         cap_error,
  input  logic [15:0]  err_flags,
  input  logic [2:0]   cap_state
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] WAIT  = 2'd1;
  localparam logic [1:0] CHECK = 2'd2;
  localparam logic [1:0] REPLY = 2'd3;

  logic        presetn_synced;
  logic        p_rst;
  logic        core_rst_synced_n;
  logic [15:0] err_flags_synced;
  logic [2:0]  cap_state_synced;
  logic [1:0]  state;
  logic [31:0] reply_data;
  logic        reply_error;
  logic [31:0] pending_copy;
  logic [31:0] stage [8];
  logic [31:0] read_data;
  logic [2:0]  decoded_command;
  logic        far_idle;
  logic        target_idle;
  logic        access;
  logic        zero_wait;
  logic        start;
  logic        write_done;
  logic        complete;
  logic        zero_wait_q;
  logic        quick_error;
  logic [31:0] quick_data;

  logic        sel_id;
  logic        sel_status;
  logic        sel_pending;
  logic        sel_count;
  logic        sel_err;
  logic        sel_table_addr;
  logic        sel_table_write;
  logic        sel_table_read;
  logic        sel_stage;
  logic        sel_cap_ctrl;
  logic        sel_cap_addr;
  logic        sel_cap_read;
  logic        mapped;
  logic        cross_bs;
  logic        cross_d4;

  // ==========================================================================
  // Resets and synchronizers
  // ==========================================================================

  // presetn is sampled first on the falling edge, so an access in the first
  // cycle after its release already finds the slave out of reset.
  dbf_sync #(.FALL_FIRST(1'b1)) u_sync_preset (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_synced)
  );

  assign p_rst = !presetn_synced;

  dbf_sync u_sync_core (
    .clk (pclk),
    .d   (core_rst_n),
    .q   (core_rst_synced_n)
  );

  assign core_rst = !core_rst_synced_n;

  dbf_sync #(.WIDTH(16)) u_sync_err (
    .clk (pclk),
    .d   (err_flags),
    .q   (err_flags_synced)
  );

  dbf_sync #(.WIDTH(3)) u_sync_cap (
    .clk (pclk),
    .d   (cap_state),
    .q   (cap_state_synced)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign sel_id          = (paddr[11:2] == 10'h000);
  assign sel_status      = (paddr[11:2] == 10'h001);
  assign sel_pending     = (paddr[11:2] == 10'h004);
  assign sel_count       = (paddr[11:2] == 10'h005);
  assign sel_err         = (paddr[11:2] == 10'h006);
  assign sel_table_addr  = (paddr[11:2] == 10'h008);
  assign sel_table_write = (paddr[11:2] == 10'h009);
  assign sel_table_read  = (paddr[11:2] == 10'h00a);
  assign sel_stage       = (paddr[11:5] == 7'h02);
  assign sel_cap_ctrl    = (paddr[11:2] == 10'h018);
  assign sel_cap_addr    = (paddr[11:2] == 10'h019);
  assign sel_cap_read    = (paddr[11:2] == 10'h01a);

  assign mapped = sel_id || sel_status || sel_pending || sel_count || sel_err
               || sel_table_addr || sel_table_write || sel_table_read || sel_stage
               || sel_cap_ctrl || sel_cap_addr || sel_cap_read;

  assign cross_bs = (sel_pending && pwrite) || (sel_count && !pwrite) || (sel_err && pwrite)
                 || (sel_table_write && pwrite) || (sel_table_read && !pwrite);
  assign cross_d4 = (sel_cap_ctrl && pwrite && pwdata[0]) || (sel_cap_read && !pwrite);

  always_comb begin
    if (sel_pending) begin
      decoded_command = CMD_PENDING;
    end else if (sel_count) begin
      decoded_command = CMD_COUNT;
    end else if (sel_err) begin
      decoded_command = CMD_CLEAR;
    end else if (sel_table_write) begin
      decoded_command = CMD_TABLE_WRITE;
    end else if (sel_table_read) begin
      decoded_command = CMD_TABLE_READ;
    end else if (sel_cap_ctrl && pwdata[1]) begin
      decoded_command = CMD_ARM_START;
    end else if (sel_cap_ctrl) begin
      decoded_command = CMD_ARM;
    end else begin
      decoded_command = CMD_CAP_READ;
    end
  end

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  // A crossing access starts at its setup phase, or at its access phase when
  // the setup fell in the last cycle of presetn. presetn leaves the request
  // toggles as they are, so a request that was in flight when it fell may
  // still await its acknowledge, while the far clock is held by strobes; a
  // new access waits for it. That request then carries the command that
  // presetn set, which has no effect.
  assign access      = psel && penable;
  assign zero_wait   = (state == IDLE) && !zero_wait_q && !cross_bs && !cross_d4;
  assign target_idle = cross_d4 ? d4_idle : bs_idle;
  assign start       = !p_rst && (state == IDLE) && psel && (cross_bs || cross_d4)
                    && (target_idle || core_rst);
  assign bs_start  = start && cross_bs && !core_rst;
  assign d4_start  = start && cross_d4 && !core_rst;
  assign far_idle  = (command >= CMD_ARM) ? d4_idle : bs_idle;

  // pready, prdata and pslverr come from registers only, because the 5.5 ns
  // input and output budgets leave no time for a path through the slave. A
  // zero-wait access is answered at its setup phase, or one cycle later if
  // the setup phase fell in reset.
  assign complete   = zero_wait_q && access;
  assign write_done = complete && pwrite;

  always_ff @(posedge pclk) begin
    if (p_rst || complete) begin
      zero_wait_q <= 1'b0;
      quick_error <= 1'b0;
      quick_data  <= '0;
    end else if (psel && zero_wait) begin
      zero_wait_q <= 1'b1;
      quick_error <= !mapped;
      quick_data  <= pwrite ? 32'd0 : read_data;
    end
  end

  // CHECK waits one more cycle after the acknowledge, so that a core reset
  // seen by the acknowledge is also seen here, and cleared error flags have
  // passed their synchronizers.
  always_ff @(posedge pclk) begin
    if (p_rst) begin
      state        <= IDLE;
      command      <= CMD_PENDING;
      pending_next <= '0;
      reply_data   <= '0;
      reply_error  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            command      <= decoded_command;
            pending_next <= pwdata;
            if (core_rst) begin
              state       <= REPLY;
              reply_data  <= '0;
              reply_error <= 1'b1;
            end else begin
              state <= WAIT;
            end
          end
        end

        WAIT: begin
          if (core_rst) begin
            state       <= REPLY;
            reply_data  <= '0;
            reply_error <= 1'b1;
          end else if (far_idle) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          state <= REPLY;
          if (core_rst) begin
            reply_data  <= '0;
            reply_error <= 1'b1;
          end else begin
            case (command)
              CMD_COUNT:      reply_data <= {16'd0, count_hold};
              CMD_TABLE_READ: reply_data <= table_word;
              CMD_CAP_READ:   reply_data <= cap_error ? 32'd0 : cap_word;
              default:        reply_data <= 32'd0;
            endcase
            reply_error <= (command >= CMD_ARM) && cap_error;
          end
        end

        default: begin
          if (access) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // The pclk copy of the pending states reads 0 while the core is in reset
  always_ff @(posedge pclk) begin
    if (p_rst || core_rst) begin
      pending_copy <= '0;
    end else if ((state == CHECK) && (command == CMD_PENDING)) begin
      pending_copy <= pending_next;
    end
  end

  always_ff @(posedge pclk) begin
    if (p_rst) begin
      table_addr <= '0;
      cap_addr   <= '0;
    end else if (write_done) begin
      if (sel_table_addr) begin
        table_addr <= pwdata[12:0];
      end
      if (sel_cap_addr) begin
        cap_addr <= pwdata[9:0];
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_stage
    always_ff @(posedge pclk) begin
      if (p_rst) begin
        stage[i] <= '0;
      end else if (write_done && sel_stage && (paddr[4:2] == 3'(i))) begin
        stage[i] <= pwdata;
      end
    end

    assign stage_row[32*i +: 32] = stage[i];
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    read_data = 32'd0;
    if (sel_id) begin
      read_data = BLOCK_ID;
    end else if (sel_status) begin
      read_data = {28'd0, cap_state_synced, core_rst};
    end else if (sel_pending) begin
      read_data = pending_copy;
    end else if (sel_err) begin
      read_data = {16'd0, err_flags_synced};
    end else if (sel_table_addr) begin
      read_data = {19'd0, table_addr};
    end else if (sel_stage) begin
      read_data = stage[paddr[4:2]];
    end else if (sel_cap_addr) begin
      read_data = {22'd0, cap_addr};
    end
  end

  // A crossing access that completes while STATUS.CORE_RESET reads 1 ends
  // with pslverr = 1 and reads 0, whatever its far side did.
  assign pready  = zero_wait_q || (state == REPLY);
  assign prdata  = (state == REPLY) ? (core_rst ? 32'd0 : reply_data) : quick_data;
  assign pslverr = (state == REPLY) ? (reply_error || core_rst) : quick_error;

endmodule
