// ============================================================================
// uaru_dbf.sv
// Four-beam bit-stream beamformer top
// ============================================================================

module uaru_dbf #(
  parameter int N1 = 7
) (
  // West
  input  logic         clk_bs,
  input  logic         rst_n,
  input  logic         sync_in,
  input  logic [47:0]  elem_in,

  // East
  output logic [127:0] beam_out,
  output logic         beam_valid,
  output logic         clk_d4_out,

  // North
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // South
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains are stitched into the netlist, which connects scan_in
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Clocks and resets
  logic         clk_d2;
  logic         clk_d4;
  logic         pclk_int;
  logic         rst_sync_n;
  logic         bs_rst;
  logic         d2_rst;
  logic         d4_rst;
  logic         core_rst;

  // Phase and strobe
  logic [1:0]   phase;
  logic         pair_en;
  logic         pair_sel;
  logic         sync_q;
  logic         strobe;
  logic         strobe_enable;
  logic         frame_go;

  // Data path
  logic [63:0]  dcv;
  logic [15:0]  code_err;
  logic [255:0] weights     [4];
  logic [13:0]  pair_i_even [4];
  logic [13:0]  pair_i_odd  [4];
  logic [13:0]  pair_q_even [4];
  logic [13:0]  pair_q_odd  [4];
  logic [15:0]  y1_i_even   [4];
  logic [15:0]  y1_i_odd    [4];
  logic [15:0]  y1_q_even   [4];
  logic [15:0]  y1_q_odd    [4];
  logic [127:0] y;

  // APB crossings
  logic         bs_start;
  logic         bs_idle;
  logic         bs_request;
  logic         bs_ack;
  logic         bs_apb_reset;
  logic         d4_start;
  logic         d4_idle;
  logic         d4_request;
  logic         d4_ack;
  logic         d4_apb_reset;
  logic [2:0]   command;
  logic [31:0]  pending_next;
  logic [12:0]  table_addr;
  logic [255:0] stage_row;
  logic [9:0]   cap_addr;
  logic [31:0]  pending_state;
  logic [15:0]  count_hold;
  logic [15:0]  err_flags;

  // Weight tables
  logic [3:0]   table_start;
  logic         table_write;
  logic [3:0]   table_done;
  logic [127:0] table_words;
  logic [31:0]  table_word;

  // Capture
  logic         cap_start;
  logic         cap_write;
  logic [1:0]   cap_read;
  logic [7:0]   cap_address;
  logic [63:0]  cap_data [2];
  logic         cap_armed;
  logic         cap_running;
  logic         cap_done;
  logic         cap_error;
  logic [31:0]  cap_word;

  assign scan_out = '0;

  // ==========================================================================
  // Clocks, phase and resets
  // ==========================================================================

  dbf_clkgen #(.N1(N1)) u_clkgen (
    .clk_bs        (clk_bs),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .sync_q        (sync_q),
    .beam_valid    (beam_valid),
    .clk_d2        (clk_d2),
    .clk_d4        (clk_d4),
    .rst_sync_n    (rst_sync_n),
    .bs_rst        (bs_rst),
    .d2_rst        (d2_rst),
    .d4_rst        (d4_rst),
    .phase         (phase),
    .pair_en       (pair_en),
    .pair_sel      (pair_sel),
    .strobe        (strobe),
    .strobe_enable (strobe_enable),
    .frame_go      (frame_go)
  );

  dbf_clkmux u_mux_pclk (
    .func_clk  (pclk),
    .test_clk  (clk_bs),
    .test_mode (test_mode),
    .clk_out   (pclk_int)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================

  dbf_frontend u_frontend (
    .clk      (clk_bs),
    .bs_rst   (bs_rst),
    .elem_in  (elem_in),
    .sync_in  (sync_in),
    .phase    (phase),
    .sync_q   (sync_q),
    .dcv      (dcv),
    .code_err (code_err)
  );

  // ==========================================================================
  // Beams
  // ==========================================================================

  // Beam 0
  dbf_wtable u_wt0 (
    .clk           (clk_bs),
    .bs_rst        (bs_rst),
    .cancel        (bs_apb_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .sync_in       (sync_in),
    .strobe_enable (strobe_enable),
    .state         (pending_state[7:0]),
    .access_start  (table_start[0]),
    .access_write  (table_write),
    .access_row    (table_addr[7:0]),
    .access_word   (table_addr[12:10]),
    .stage_row     (stage_row),
    .access_done   (table_done[0]),
    .read_word     (table_words[31:0]),
    .weights       (weights[0])
  );

  dbf_beam u_beam0 (
    .clk         (clk_bs),
    .dcv         (dcv),
    .weights     (weights[0]),
    .pair_en     (pair_en),
    .pair_i_even (pair_i_even[0]),
    .pair_i_odd  (pair_i_odd[0]),
    .pair_q_even (pair_q_even[0]),
    .pair_q_odd  (pair_q_odd[0])
  );

  dbf_hb1 #(.N1(N1)) u_hb1_b0_i (
    .clk      (clk_d2),
    .x_even   (pair_i_even[0]),
    .x_odd    (pair_i_odd[0]),
    .pair_sel (pair_sel),
    .y_even   (y1_i_even[0]),
    .y_odd    (y1_i_odd[0])
  );

  dbf_hb1 #(.N1(N1)) u_hb1_b0_q (
    .clk      (clk_d2),
    .x_even   (pair_q_even[0]),
    .x_odd    (pair_q_odd[0]),
    .pair_sel (pair_sel),
    .y_even   (y1_q_even[0]),
    .y_odd    (y1_q_odd[0])
  );

  dbf_hb2 u_hb2_b0_i (
    .clk    (clk_d4),
    .x_even (y1_i_even[0]),
    .x_odd  (y1_i_odd[0]),
    .y      (y[15:0])
  );

  dbf_hb2 u_hb2_b0_q (
    .clk    (clk_d4),
    .x_even (y1_q_even[0]),
    .x_odd  (y1_q_odd[0]),
    .y      (y[31:16])
  );

  // Beam 1
  dbf_wtable u_wt1 (
    .clk           (clk_bs),
    .bs_rst        (bs_rst),
    .cancel        (bs_apb_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .sync_in       (sync_in),
    .strobe_enable (strobe_enable),
    .state         (pending_state[15:8]),
    .access_start  (table_start[1]),
    .access_write  (table_write),
    .access_row    (table_addr[7:0]),
    .access_word   (table_addr[12:10]),
    .stage_row     (stage_row),
    .access_done   (table_done[1]),
    .read_word     (table_words[63:32]),
    .weights       (weights[1])
  );

  dbf_beam u_beam1 (
    .clk         (clk_bs),
    .dcv         (dcv),
    .weights     (weights[1]),
    .pair_en     (pair_en),
    .pair_i_even (pair_i_even[1]),
    .pair_i_odd  (pair_i_odd[1]),
    .pair_q_even (pair_q_even[1]),
    .pair_q_odd  (pair_q_odd[1])
  );

  dbf_hb1 #(.N1(N1)) u_hb1_b1_i (
    .clk      (clk_d2),
    .x_even   (pair_i_even[1]),
    .x_odd    (pair_i_odd[1]),
    .pair_sel (pair_sel),
    .y_even   (y1_i_even[1]),
    .y_odd    (y1_i_odd[1])
  );

  dbf_hb1 #(.N1(N1)) u_hb1_b1_q (
    .clk      (clk_d2),
    .x_even   (pair_q_even[1]),
    .x_odd    (pair_q_odd[1]),
    .pair_sel (pair_sel),
    .y_even   (y1_q_even[1]),
    .y_odd    (y1_q_odd[1])
  );

  dbf_hb2 u_hb2_b1_i (
    .clk    (clk_d4),
    .x_even (y1_i_even[1]),
    .x_odd  (y1_i_odd[1]),
    .y      (y[47:32])
  );

  dbf_hb2 u_hb2_b1_q (
    .clk    (clk_d4),
    .x_even (y1_q_even[1]),
    .x_odd  (y1_q_odd[1]),
    .y      (y[63:48])
  );

  // Beam 2
  dbf_wtable u_wt2 (
    .clk           (clk_bs),
    .bs_rst        (bs_rst),
    .cancel        (bs_apb_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .sync_in       (sync_in),
    .strobe_enable (strobe_enable),
    .state         (pending_state[23:16]),
    .access_start  (table_start[2]),
    .access_write  (table_write),
    .access_row    (table_addr[7:0]),
    .access_word   (table_addr[12:10]),
    .stage_row     (stage_row),
    .access_done   (table_done[2]),
    .read_word     (table_words[95:64]),
    .weights       (weights[2])
  );

  dbf_beam u_beam2 (
    .clk         (clk_bs),
    .dcv         (dcv),
    .weights     (weights[2]),
    .pair_en     (pair_en),
    .pair_i_even (pair_i_even[2]),
    .pair_i_odd  (pair_i_odd[2]),
    .pair_q_even (pair_q_even[2]),
    .pair_q_odd  (pair_q_odd[2])
  );

  dbf_hb1 #(.N1(N1)) u_hb1_b2_i (
    .clk      (clk_d2),
    .x_even   (pair_i_even[2]),
    .x_odd    (pair_i_odd[2]),
    .pair_sel (pair_sel),
    .y_even   (y1_i_even[2]),
    .y_odd    (y1_i_odd[2])
  );

  dbf_hb1 #(.N1(N1)) u_hb1_b2_q (
    .clk      (clk_d2),
    .x_even   (pair_q_even[2]),
    .x_odd    (pair_q_odd[2]),
    .pair_sel (pair_sel),
    .y_even   (y1_q_even[2]),
    .y_odd    (y1_q_odd[2])
  );

  dbf_hb2 u_hb2_b2_i (
    .clk    (clk_d4),
    .x_even (y1_i_even[2]),
    .x_odd  (y1_i_odd[2]),
    .y      (y[79:64])
  );

  dbf_hb2 u_hb2_b2_q (
    .clk    (clk_d4),
    .x_even (y1_q_even[2]),
    .x_odd  (y1_q_odd[2]),
    .y      (y[95:80])
  );

  // Beam 3
  dbf_wtable u_wt3 (
    .clk           (clk_bs),
    .bs_rst        (bs_rst),
    .cancel        (bs_apb_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .sync_in       (sync_in),
    .strobe_enable (strobe_enable),
    .state         (pending_state[31:24]),
    .access_start  (table_start[3]),
    .access_write  (table_write),
    .access_row    (table_addr[7:0]),
    .access_word   (table_addr[12:10]),
    .stage_row     (stage_row),
    .access_done   (table_done[3]),
    .read_word     (table_words[127:96]),
    .weights       (weights[3])
  );

  dbf_beam u_beam3 (
    .clk         (clk_bs),
    .dcv         (dcv),
    .weights     (weights[3]),
    .pair_en     (pair_en),
    .pair_i_even (pair_i_even[3]),
    .pair_i_odd  (pair_i_odd[3]),
    .pair_q_even (pair_q_even[3]),
    .pair_q_odd  (pair_q_odd[3])
  );

  dbf_hb1 #(.N1(N1)) u_hb1_b3_i (
    .clk      (clk_d2),
    .x_even   (pair_i_even[3]),
    .x_odd    (pair_i_odd[3]),
    .pair_sel (pair_sel),
    .y_even   (y1_i_even[3]),
    .y_odd    (y1_i_odd[3])
  );

  dbf_hb1 #(.N1(N1)) u_hb1_b3_q (
    .clk      (clk_d2),
    .x_even   (pair_q_even[3]),
    .x_odd    (pair_q_odd[3]),
    .pair_sel (pair_sel),
    .y_even   (y1_q_even[3]),
    .y_odd    (y1_q_odd[3])
  );

  dbf_hb2 u_hb2_b3_i (
    .clk    (clk_d4),
    .x_even (y1_i_even[3]),
    .x_odd  (y1_i_odd[3]),
    .y      (y[111:96])
  );

  dbf_hb2 u_hb2_b3_q (
    .clk    (clk_d4),
    .x_even (y1_q_even[3]),
    .x_odd  (y1_q_odd[3]),
    .y      (y[127:112])
  );

  // Pair registers into clk_d2
  for (genvar b = 0; b < 4; b++) begin : g_check_pair
    dbf_xcheck #(.WIDTH(56)) u_check (
      .clk_bs   (clk_bs),
      .slow_clk (clk_d2),
      .enable   (!test_mode && !d2_rst),
      .data     ({pair_i_even[b], pair_i_odd[b], pair_q_even[b], pair_q_odd[b]})
    );
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  dbf_outport u_outport (
    .clk        (clk_d4),
    .d4_rst     (d4_rst),
    .frame_go   (frame_go),
    .y          (y),
    .beam_out   (beam_out),
    .beam_valid (beam_valid),
    .clk_d4_out (clk_d4_out)
  );

  // ==========================================================================
  // APB register file and crossings
  // ==========================================================================

  dbf_apb_regs u_apb (
    .pclk         (pclk_int),
    .presetn      (presetn),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .core_rst_n   (rst_sync_n),
    .core_rst     (core_rst),
    .bs_start     (bs_start),
    .bs_idle      (bs_idle),
    .d4_start     (d4_start),
    .d4_idle      (d4_idle),
    .command      (command),
    .pending_next (pending_next),
    .table_addr   (table_addr),
    .stage_row    (stage_row),
    .cap_addr     (cap_addr),
    .count_hold   (count_hold),
    .table_word   (table_word),
    .cap_word     (cap_word),
    .cap_error    (cap_error),
    .err_flags    (err_flags),
    .cap_state    ({cap_done, cap_running, cap_armed})
  );

  dbf_handshake u_hs_bs (
    .send_clk     (pclk_int),
    .send_far_rst (core_rst),
    .send_start   (bs_start),
    .send_idle    (bs_idle),
    .recv_clk     (clk_bs),
    .recv_rst     (bs_rst),
    .recv_far_rst (bs_apb_reset),
    .recv_ack     (bs_ack),
    .recv_request (bs_request)
  );

  dbf_handshake u_hs_d4 (
    .send_clk     (pclk_int),
    .send_far_rst (core_rst),
    .send_start   (d4_start),
    .send_idle    (d4_idle),
    .recv_clk     (clk_d4),
    .recv_rst     (d4_rst),
    .recv_far_rst (d4_apb_reset),
    .recv_ack     (d4_ack),
    .recv_request (d4_request)
  );

  dbf_bs_regs u_bs_regs (
    .clk            (clk_bs),
    .bs_rst         (bs_rst),
    .presetn        (presetn),
    .apb_reset_seen (bs_apb_reset),
    .request        (bs_request),
    .ack            (bs_ack),
    .command        (command),
    .pending_next   (pending_next),
    .table_select   (table_addr[9:8]),
    .strobe         (strobe),
    .code_err       (code_err),
    .table_start    (table_start),
    .table_write    (table_write),
    .table_done     (table_done),
    .table_words    (table_words),
    .pending_state  (pending_state),
    .count_hold     (count_hold),
    .err_flags      (err_flags),
    .table_word     (table_word)
  );

  // ==========================================================================
  // Capture
  // ==========================================================================

  dbf_captrig u_captrig (
    .clk       (clk_bs),
    .bs_rst    (bs_rst),
    .strobe    (strobe),
    .pair_en   (pair_en),
    .cap_armed (cap_armed),
    .cap_start (cap_start)
  );

  dbf_capctl u_capctl (
    .clk            (clk_d4),
    .d4_rst         (d4_rst),
    .presetn        (presetn),
    .apb_reset_seen (d4_apb_reset),
    .request        (d4_request),
    .ack            (d4_ack),
    .command        (command),
    .cap_addr       (cap_addr),
    .cap_start      (cap_start),
    .write          (cap_write),
    .read           (cap_read),
    .address        (cap_address),
    .buffer0_data   (cap_data[0]),
    .buffer1_data   (cap_data[1]),
    .armed          (cap_armed),
    .running        (cap_running),
    .done           (cap_done),
    .reply_error    (cap_error),
    .read_word      (cap_word)
  );

  dbf_capture u_cap0 (
    .clk       (clk_d4),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .write     (cap_write),
    .read      (cap_read[0]),
    .address   (cap_address),
    .sample    (y[63:0]),
    .read_data (cap_data[0])
  );

  dbf_capture u_cap1 (
    .clk       (clk_d4),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .write     (cap_write),
    .read      (cap_read[1]),
    .address   (cap_address),
    .sample    (y[127:64]),
    .read_data (cap_data[1])
  );

  dbf_xcheck u_check_cap (
    .clk_bs   (clk_bs),
    .slow_clk (clk_d4),
    .enable   (!test_mode && !d4_rst),
    .data     (cap_start)
  );

endmodule
