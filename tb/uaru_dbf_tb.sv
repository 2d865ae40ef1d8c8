// ============================================================================
// uaru_dbf_tb.sv
// Self-checking top-level testbench of uaru_dbf
// ============================================================================

module uaru_dbf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h004;
  localparam logic [11:0] ADDR_PENDING      = 12'h010;
  localparam logic [11:0] ADDR_STROBE_COUNT = 12'h014;
  localparam logic [11:0] ADDR_CODE_ERR     = 12'h018;
  localparam logic [11:0] ADDR_TABLE_ADDR   = 12'h020;
  localparam logic [11:0] ADDR_TABLE_WRITE  = 12'h024;
  localparam logic [11:0] ADDR_TABLE_READ   = 12'h028;
  localparam logic [11:0] ADDR_STAGE0       = 12'h040;
  localparam logic [11:0] ADDR_CAP_CTRL     = 12'h060;
  localparam logic [11:0] ADDR_CAP_ADDR     = 12'h064;
  localparam logic [11:0] ADDR_CAP_READ     = 12'h068;

  localparam logic [31:0] ID_VALUE          = 32'h4442_4601;

  localparam int STATUS_CORE_RESET          = 0;
  localparam int STATUS_CAP_ARMED           = 1;
  localparam int STATUS_CAP_RUNNING         = 2;
  localparam int STATUS_CAP_DONE            = 3;

  localparam int KIND_PLAIN                 = 0;
  localparam int KIND_CROSSING              = 1;
  localparam int KIND_UNMAPPED              = 2;

  // ==========================================================================
  // Data path constants
  // ==========================================================================
  localparam int N1                         = 7;
  localparam int H1_7 [7]                   = '{-69, 0, 581, 1024, 581, 0, -69};
  localparam int H1_11 [11]                 = '{14, 0, -105, 0, 603, 1024, 603, 0, -105, 0, 14};
  localparam int H1_15 [15]                 = '{-3, 0, 27, 0, -126, 0, 614, 1024, 614, 0, -126, 0, 27, 0, -3};
  localparam int H2 [15]                    = '{-5, 0, 35, 0, -139, 0, 621, 1024, 621, 0, -139, 0, 35, 0, -5};
  localparam int LAUNCH_DELAY               = 34;

  // y2[r] spans samples 4r-24-N1 to 4r+3 of its frame
  localparam int FIRST_VALID_OUTPUT         = (24 + N1 + 3) / 4;
  localparam int NEW_FRAME_EDGES            = 4 * ((30 + N1 + 3) / 4) + LAUNCH_DELAY;
  localparam int CAPTURE_SAMPLES            = 256;
  localparam int RESTART_EDGES              = 33;

  // ==========================================================================
  // Bench limits
  // ==========================================================================
  localparam int HISTORY                    = 32768;
  localparam int CROSSING_TIMEOUT           = 80;
  localparam int MAX_ERRORS                 = 40;
  localparam int MAX_ROWS                   = 1024;
  localparam int MAX_STROBES                = 4096;
  localparam int MAX_SAMPLES                = 1 << 17;
  localparam int MAX_CHECKS                 = 1 << 15;

  localparam int WEIGHTS_UNKNOWN            = -1;
  localparam int WEIGHTS_EITHER             = -2;

  localparam int VALID_ANY                  = 0;
  localparam int VALID_LOW                  = 1;
  localparam int VALID_HIGH                 = 2;

  localparam int EVENT_RESET                = 0;
  localparam int EVENT_STROBE               = 1;

  localparam int ELEM_ZERO                  = 0;
  localparam int ELEM_RANDOM                = 1;
  localparam int ELEM_CASE                  = 2;

  localparam int OVERRIDE_NONE              = 0;
  localparam int OVERRIDE_SHIFT             = 1;
  localparam int OVERRIDE_EITHER            = 2;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk_bs     = 1'b0;
  logic         rst_n      = 1'b0;
  logic         sync_in    = 1'b0;
  logic [47:0]  elem_in    = '0;
  logic [127:0] beam_out;
  logic         beam_valid;
  logic         clk_d4_out;
  logic         pclk       = 1'b0;
  logic         presetn    = 1'b0;
  logic         psel       = 1'b0;
  logic         penable    = 1'b0;
  logic         pwrite     = 1'b0;
  logic [11:0]  paddr      = '0;
  logic [31:0]  pwdata     = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [15:0]  scan_in    = '0;
  logic [15:0]  scan_out;

  uaru_dbf dut (
    .clk_bs     (clk_bs),
    .rst_n      (rst_n),
    .sync_in    (sync_in),
    .elem_in    (elem_in),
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

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================
  string test_name  = "workload";
  int    seed       = 1;
  int    errors     = 0;

  function automatic void fail(string message);
    errors++;
    $display("%0.3f ns ERROR %s", $realtime, message);
  endfunction

  always @(errors)
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end

  function automatic void note(string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real     period_ns   = 0.0;
  realtime half_period = 0.0;
  int      edge_count  = 0;
  realtime rise_time   = 0.0;

  // edge_count is advanced ahead of the edge so that every process woken by
  // the edge, in the DUT or here, sees the number of the edge it belongs to
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.1 || period_ns > 100.0) begin
      $display("ERROR no usable +period_ns");
      $display("BENCH FAIL: no clk_bs period");
      $finish;
    end
    half_period = period_ns / 2.0;
    #1ns;
    forever begin
      edge_count = edge_count + 1;
      rise_time  = $realtime;
      clk_bs     = 1'b1;
      #(half_period);
      clk_bs = 1'b0;
      #(half_period);
    end
  end

  // pclk starts at an odd offset so that it slides against clk_bs
  initial begin
    #3.141ns;
    forever begin
      pclk = 1'b1;
      #5ns;
      pclk = 1'b0;
      #5ns;
    end
  end

  // ==========================================================================
  // Stimulus controls (read at every clk_bs falling edge)
  // ==========================================================================
  int          elem_mode          = ELEM_ZERO;
  int          elem_zero_until    = 0;
  logic [15:0] illegal_mask       = '0;
  int          illegal_code [16]  = '{default: 0};
  int          case_origin        = 0;
  int          case_samples       = 0;
  bit          sync_plan [int];
  bit          rst_request        = 1'b0;
  int          post_reset_strobe  = 0;
  bit          test_clocking      = 1'b0;

  // ==========================================================================
  // Reference model state
  // ==========================================================================
  bit          m_in_reset         = 1'b1;
  bit          m_ever_released    = 1'b0;
  int          m_fall_edge        = 0;
  int          m_release_edge     = -1;
  int          m_reset_origin     = 0;
  int          m_phase               = 0;
  int          m_target               = 0;
  bit          m_tracking         = 1'b0;
  bit          m_strobe_reg       = 1'b0;
  int          m_origin           = 0;
  int          m_settle_edge      = 0;
  bit          m_settled          = 1'b0;
  int          m_strobe_count     = 0;
  int          m_weights [4]      = '{default: WEIGHTS_UNKNOWN};
  int          m_either [4]       = '{default: -1};

  typedef struct {
    int kind;
    int start;
    int release_edge;
    int origin;
  } frame_event_t;
  frame_event_t events [$];

  typedef struct {
    int edge_number;
    int phase;
  } strobe_t;
  strobe_t strobes_seen [$];

  // bench copies of the tables and of the pending states
  logic [255:0] table_value [4][256];
  bit           table_known [4][256];
  bit           write_busy         = 1'b0;
  int           write_table        = 0;
  int           write_row          = 0;
  logic [255:0] write_data         = '0;
  logic [31:0]  pending_value      = '0;
  logic [31:0]  pending_next       = '0;
  bit           pending_busy       = 1'b0;

  // weight rows in use and strobes that may have used either of two rows
  logic [255:0] weight_sets [$];
  int           either_old [$];
  int           either_new [$];
  int           either_edge [$];

  // sample history, indexed by edge modulo HISTORY
  int           hist_edge    [HISTORY];
  logic [47:0]  hist_x       [HISTORY];
  bit           hist_x_ok    [HISTORY];
  int           hist_phase   [HISTORY];
  int           hist_weights [4][HISTORY];
  int           hist_either  [4][HISTORY];
  int           hist_sum_i   [4][HISTORY];
  int           hist_sum_q   [4][HISTORY];
  bit           hist_s_ok    [4][HISTORY];

  int           override_kind      = OVERRIDE_NONE;
  int           override_edge      = 0;
  int           override_shift     = 0;
  int           override_threshold = 0;

  // capture as the bench expects it
  int           cap_state          = 0;
  int           cap_start          = -1;
  localparam int CAP_IDLE          = 0;
  localparam int CAP_ARMING        = 1;
  localparam int CAP_ARMED         = 2;
  localparam int CAP_RUNNING       = 3;
  localparam int CAP_DONE          = 4;
  localparam int CAP_STARTED       = 5;

  // ==========================================================================
  // Arithmetic of the Uaru-DBF interface, section 3
  // ==========================================================================
  // The model's loop bounds are variables, set at time 0, because Verilator
  // unrolls constant loops and copies the unrolled model into every caller.
  int elements = 0;
  int beams    = 0;
  int taps1    = 0;
  int taps2    = 0;

  function automatic int mod4(int value);
    return ((value % 4) + 4) % 4;
  endfunction

  function automatic int code_value(logic [2:0] code);
    case (code)
      3'b000:  return 0;
      3'b001:  return 1;
      3'b010:  return 2;
      3'b011:  return 2;
      3'b100:  return -2;
      3'b101:  return -2;
      3'b110:  return -2;
      default: return -1;
    endcase
  endfunction

  function automatic void element_sums(logic [47:0] x, int phase, logic [255:0] row, output int sum_i, output int sum_q);
    int v;
    int wi;
    int wq;
    sum_i = 0;
    sum_q = 0;
    for (int e = 0; e < elements; e++) begin
      v  = code_value(x[3*e +: 3]);
      v  = (phase >= 2) ? -v : v;
      wi = int'($signed(row[16*e +: 8]));
      wq = int'($signed(row[16*e+8 +: 8]));
      if (phase[0] == 1'b0) begin
        sum_i += v * wi;
        sum_q += v * wq;
      end else begin
        sum_i -= v * wq;
        sum_q += v * wi;
      end
    end
  endfunction

  function automatic int h1(int k);
    case (N1)
      7:       return H1_7[k];
      11:      return H1_11[k];
      default: return H1_15[k];
    endcase
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  // ==========================================================================
  // Model: sums of one sample, with the overrides of the latency search
  // ==========================================================================
  function automatic bit sample_sums(int b, int n, output int sum_i, output int sum_q);
    int  index;
    int  weight_set;
    bit  cached;
    int  a;
    index  = n & (HISTORY - 1);
    sum_i  = 0;
    sum_q  = 0;
    if (n < 0 || hist_edge[index] != n || !hist_x_ok[index])
      return 1'b0;
    weight_set    = hist_weights[b][index];
    cached = 1'b1;
    if (override_kind == OVERRIDE_SHIFT) begin
      if (override_shift < 0 && n >= override_edge + override_shift && n < override_edge) begin
        weight_set    = hist_weights[b][override_edge & (HISTORY - 1)];
        cached = 1'b0;
      end
      if (override_shift > 0 && n >= override_edge && n < override_edge + override_shift) begin
        weight_set    = hist_weights[b][(override_edge - 1) & (HISTORY - 1)];
        cached = 1'b0;
      end
    end
    if (override_kind == OVERRIDE_EITHER && weight_set == WEIGHTS_EITHER) begin
      a      = hist_either[b][index];
      weight_set    = (either_edge[a] >= override_threshold) ? either_new[a] : either_old[a];
      cached = 1'b0;
    end
    if (cached) begin
      sum_i = hist_sum_i[b][index];
      sum_q = hist_sum_q[b][index];
      return hist_s_ok[b][index];
    end
    if (hist_x[index] == '0)
      return 1'b1;
    if (weight_set < 0)
      return 1'b0;
    element_sums(hist_x[index], hist_phase[index], weight_sets[weight_set], sum_i, sum_q);
    return 1'b1;
  endfunction

  // y2[r] of beam b in the frame with origin F, as I in 15:0 and Q in 31:16
  function automatic bit model_output(int b, int frame, int r, output logic [31:0] pair);
    longint a1_i;
    longint a1_q;
    longint a2_i;
    longint a2_q;
    int     y1_i;
    int     y1_q;
    int     m;
    int     n;
    int     sum_i;
    int     sum_q;
    pair = '0;
    a2_i = 0;
    a2_q = 0;
    for (int k2 = 0; k2 < taps2; k2++) begin
      if (H2[k2] == 0)
        continue;
      m    = 2 * r + 1 - k2;
      a1_i = 0;
      a1_q = 0;
      for (int k1 = 0; k1 < taps1; k1++) begin
        if (h1(k1) == 0)
          continue;
        n = frame + 2 * m + 1 - k1;
        if (!sample_sums(b, n, sum_i, sum_q))
          return 1'b0;
        if (hist_phase[n & (HISTORY - 1)] != mod4(n - frame)) begin
          fail($sformatf("bench model: sample %0d has phase %0d in frame %0d", n, hist_phase[n & (HISTORY - 1)], frame));
          return 1'b0;
        end
        a1_i += longint'(h1(k1)) * sum_i;
        a1_q += longint'(h1(k1)) * sum_q;
      end
      y1_i = int'((a1_i + 256) >>> 9);
      y1_q = int'((a1_q + 256) >>> 9);
      a2_i += longint'(H2[k2]) * y1_i;
      a2_q += longint'(H2[k2]) * y1_q;
    end
    pair[15:0]  = 16'(saturate16((a2_i + 256) >>> 9));
    pair[31:16] = 16'(saturate16((a2_q + 256) >>> 9));
    return 1'b1;
  endfunction

  // What the Uaru-DBF interface says about the output launched at clk_d4 edge L
  function automatic void classify(int launch, output int valid_rule, output int frame, output bit data_ok);
    valid_rule = VALID_ANY;
    frame      = 0;
    data_ok    = 1'b0;
    for (int i = events.size() - 1; i >= 0; i--) begin
      if (events[i].kind == EVENT_RESET) begin
        if (launch < events[i].start)
          continue;
        if (events[i].release_edge < 0 || launch < events[i].release_edge)
          return;
        if (launch < events[i].origin + LAUNCH_DELAY + 4 * FIRST_VALID_OUTPUT) begin
          valid_rule = VALID_LOW;
          return;
        end
        valid_rule = VALID_HIGH;
        frame      = events[i].origin;
        data_ok    = 1'b1;
        return;
      end
      if (launch < events[i].start + 2)
        continue;
      valid_rule = VALID_HIGH;
      if (launch < events[i].start + NEW_FRAME_EDGES)
        return;
      frame   = events[i].origin;
      data_ok = 1'b1;
      return;
    end
  endfunction

  function automatic bit model_beams(int launch, output logic [127:0] value);
    int   valid_rule;
    int   frame;
    bit   data_ok;
    int   r;
    logic [31:0] pair;
    value = '0;
    classify(launch, valid_rule, frame, data_ok);
    if (!data_ok)
      return 1'b0;
    if (mod4(launch - frame - LAUNCH_DELAY) != 0) begin
      fail($sformatf("output launched at edge %0d lies off the clk_d4 grid of frame %0d", launch, frame));
      return 1'b0;
    end
    r = (launch - frame - LAUNCH_DELAY) / 4;
    for (int b = 0; b < beams; b++) begin
      if (!model_output(b, frame, r, pair))
        return 1'b0;
      value[32*b +: 32] = pair;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Model: weights chosen by a strobe
  // ==========================================================================
  function automatic int add_weights(logic [255:0] row);
    weight_sets.push_back(row);
    return weight_sets.size() - 1;
  endfunction

  function automatic void strobe_weights(int k);
    int row;
    for (int b = 0; b < beams; b++) begin
      m_either[b] = -1;
      row = int'(pending_value[8*b +: 8]);
      if (pending_busy && pending_next[8*b +: 8] != pending_value[8*b +: 8]) begin
        m_weights[b] = WEIGHTS_UNKNOWN;
      end else if (!table_known[b][row]) begin
        m_weights[b] = WEIGHTS_UNKNOWN;
      end else if (write_busy && write_table == b && write_row == row && write_data != table_value[b][row]) begin
        either_old.push_back(add_weights(table_value[b][row]));
        either_new.push_back(add_weights(write_data));
        either_edge.push_back(k);
        m_weights[b] = WEIGHTS_EITHER;
        m_either[b] = either_edge.size() - 1;
      end else if (m_weights[b] >= 0 && weight_sets[m_weights[b]] == table_value[b][row]) begin
        m_weights[b] = m_weights[b];
      end else begin
        m_weights[b] = add_weights(table_value[b][row]);
      end
    end
  endfunction

  // ==========================================================================
  // Model: one clk_bs edge, evaluated half a period ahead of it
  // ==========================================================================
  function automatic void model_edge(int n, bit rst_level, bit sync, logic [47:0] x);
    bit advance;
    bit accepted;
    int index;
    frame_event_t frame_event;
    strobe_t      record;

    if (!rst_level) begin
      if (!m_in_reset) begin
        m_in_reset  = 1'b1;
        m_fall_edge = n;
        frame_event.kind         = EVENT_RESET;
        frame_event.start        = n;
        frame_event.release_edge = -1;
        frame_event.origin       = 0;
        events.push_back(frame_event);
      end
      pending_value = '0;
      pending_next  = '0;
      for (int b = 0; b < 4; b++)
        m_weights[b] = WEIGHTS_UNKNOWN;
      m_strobe_count = 0;
      cap_state      = CAP_IDLE;
    end else if (m_in_reset) begin
      m_in_reset      = 1'b0;
      m_ever_released = 1'b1;
      m_release_edge  = n;
      m_reset_origin  = n + 8;
      m_origin        = n + 8;
      m_settle_edge   = n + 8;
      m_settled       = 1'b1;
      m_phase            = 0;
      m_target            = 0;
      m_tracking      = 1'b0;
      m_strobe_reg    = 1'b0;
      if (events.size() == 0) begin
        frame_event.kind  = EVENT_RESET;
        frame_event.start = 0;
        events.push_back(frame_event);
      end
      events[events.size() - 1].release_edge = n;
      events[events.size() - 1].origin       = n + 8;
    end

    // locked counters of section 4.3
    accepted = 1'b0;
    if (!m_in_reset) begin
      accepted = sync && (n >= m_release_edge + 9);
      if (n <= m_release_edge + 8)
        advance = 1'b0;
      else
        advance = !m_tracking || (m_phase == m_target);
      m_target       = m_strobe_reg ? 1 : (m_target + 1) % 4;
      m_tracking = m_tracking || m_strobe_reg;
      if (advance)
        m_phase = (m_phase + 1) % 4;
      m_strobe_reg = accepted;
    end

    if (accepted) begin
      record.edge_number = n;
      record.phase       = m_phase;
      strobes_seen.push_back(record);
      m_strobe_count++;
      strobe_weights(n);
      // a strobe during a hold always sets a new frame
      if (m_phase != 0 || !m_settled) begin
        frame_event.kind         = EVENT_STROBE;
        frame_event.start        = n;
        frame_event.release_edge = 0;
        frame_event.origin       = n;
        events.push_back(frame_event);
      end
      m_origin      = n;
      m_settled     = 1'b0;
      m_settle_edge = 1 << 30;
      if (cap_state == CAP_ARMING)
        fail($sformatf("bench: strobe at edge %0d while an arm is in flight", n));
      if (cap_state == CAP_ARMED) begin
        cap_state = CAP_RUNNING;
        cap_start = n;
      end else if (cap_state == CAP_RUNNING && n - cap_start <= RESTART_EDGES) begin
        cap_start = n;
      end
    end

    if (!m_in_reset && !m_settled && n > m_origin + 1 && m_phase == mod4(n - m_origin)) begin
      m_settled     = 1'b1;
      m_settle_edge = n;
    end

    // sample record
    index = n & (HISTORY - 1);
    hist_edge[index] = n;
    hist_x[index]    = x;
    hist_x_ok[index] = !m_in_reset && n > m_reset_origin;
    hist_phase[index]   = m_phase;
    for (int b = 0; b < beams; b++) begin
      hist_weights[b][index]  = m_weights[b];
      hist_either[b][index]  = m_either[b];
      hist_sum_i[b][index]   = 0;
      hist_sum_q[b][index]   = 0;
      hist_s_ok[b][index] = 1'b0;
      if (hist_x_ok[index]) begin
        if (x == '0) begin
          hist_s_ok[b][index] = 1'b1;
        end else if (m_weights[b] >= 0) begin
          element_sums(x, m_phase, weight_sets[m_weights[b]], hist_sum_i[b][index], hist_sum_q[b][index]);
          hist_s_ok[b][index] = 1'b1;
        end
      end
    end
  endfunction

  // ==========================================================================
  // clk_bs side driver
  // ==========================================================================
  int d4_low_run = 0;

  function automatic logic [47:0] choose_elem(int n);
    logic [47:0] x;
    int          v;
    x = '0;
    if (n <= elem_zero_until)
      return x;
    case (elem_mode)
      ELEM_RANDOM: begin
        for (int e = 0; e < elements; e++) begin
          v = $urandom_range(4, 0) - 2;
          x[3*e +: 3] = 3'(v);
          if (illegal_mask[e] && $urandom_range(2, 0) == 0)
            x[3*e +: 3] = (illegal_code[e] == 0) ? 3'($urandom_range(5, 3)) : 3'(illegal_code[e]);
        end
      end
      ELEM_CASE: begin
        if (n >= case_origin && n - case_origin < case_samples)
          x = case_elem[n - case_origin][47:0];
      end
      default: x = '0;
    endcase
    return x;
  endfunction

  always @(negedge clk_bs) begin : drive
    int          n;
    bit          sync;
    logic [47:0] x;

    // divided clock against the locked counters
    if (!test_clocking && !m_in_reset && m_ever_released && edge_count >= m_release_edge) begin
      if (clk_d4_out !== (m_phase >= 2))
        fail($sformatf("clk_d4_out is %b after edge %0d, the phase counter reads %0d", clk_d4_out, edge_count, m_phase));
    end
    if (m_in_reset)
      d4_low_run = (clk_d4_out === 1'b0) ? d4_low_run + 1 : 0;

    n = edge_count + 1;
    if (rst_n != rst_request) begin
      if (rst_request && d4_low_run < 8)
        fail($sformatf("clk_d4_out is not stopped low when rst_n rises (low for %0d edges)", d4_low_run));
      rst_n = rst_request;
      if (rst_request && post_reset_strobe > 0) begin
        elem_zero_until = n + 8 + post_reset_strobe - 1;
        sync_plan[n + 8 + post_reset_strobe] = 1'b1;
      end
    end
    sync = sync_plan.exists(n);
    if (sync)
      sync_plan.delete(n);
    x       = choose_elem(n);
    elem_in = x;
    sync_in = sync;
    model_edge(n, rst_n, sync, x);
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================
  logic [127:0] out_value [int];
  bit           out_valid [int];
  int           out_index [int];
  int           launches [$];
  logic [127:0] case_expect [int];
  bit           case_seen [int];
  int           case_checked      = 0;
  int           model_checked     = 0;
  int           model_unknown     = 0;
  bit           model_enabled     = 1'b1;
  int           launch_edge       = -1;
  bit           last_valid        = 1'b1;
  bit           valid_low_seen    = 1'b0;
  int           d4_last_change    = -1;
  int           d4_changes [$];
  int           d4_rises [$];
  int           throughput_from   = 1 << 30;
  int           throughput_to     = -1;
  int           throughput_pairs  = 0;
  int           throughput_cycles = 0;

  // Nothing is judged before the first rst_n has acted, because gate-level
  // runs start the divider from a random state. Nothing is judged either
  // while test_mode replaces the divided clocks.
  always @(posedge clk_d4_out) begin
    if (!test_clocking && m_ever_released && $realtime != rise_time)
      fail("clk_d4_out rose between clk_bs edges");
    if (m_in_reset && m_ever_released && edge_count >= m_fall_edge && last_valid == 1'b0)
      valid_low_seen = 1'b1;
    launch_edge = edge_count;
    d4_rises.push_back(edge_count);
    if (d4_rises.size() > 4096)
      void'(d4_rises.pop_front());
    if (!test_clocking && !m_in_reset && edge_count >= m_settle_edge && m_ever_released
        && mod4(edge_count - m_origin - 2) != 0)
      fail($sformatf("clk_d4_out rose at edge %0d, off the frame with origin %0d", edge_count, m_origin));
    if (edge_count >= throughput_from && edge_count <= throughput_to)
      throughput_cycles++;
  end

  always @(clk_d4_out) begin
    if (!test_clocking && m_ever_released && d4_last_change >= m_release_edge && edge_count - d4_last_change < 2)
      fail($sformatf("clk_d4_out held %b for %0d clk_bs period(s) at edge %0d", !clk_d4_out, edge_count - d4_last_change, edge_count));
    if (!test_clocking && m_ever_released && $realtime != rise_time)
      fail("clk_d4_out changed between clk_bs edges");
    d4_last_change = edge_count;
    d4_changes.push_back(edge_count);
    if (d4_changes.size() > 4096)
      void'(d4_changes.pop_front());
  end

  always @(negedge clk_d4_out) begin : sample_outputs
    logic [127:0] seen;
    logic [127:0] expected;
    bit           valid;
    int           valid_rule;
    int           frame;
    bit           data_ok;
    int           launch;
    bit           good;

    launch = launch_edge;
    seen   = beam_out;
    valid  = beam_valid;
    last_valid = valid;
    if (!test_clocking && launch >= 0 && !out_value.exists(launch)) begin
      out_value[launch] = seen;
      out_valid[launch] = valid;
      out_index[launch] = launches.size();
      launches.push_back(launch);
      good = 1'b1;

      classify(launch, valid_rule, frame, data_ok);
      if (valid_rule == VALID_LOW && valid !== 1'b0) begin
        fail($sformatf("beam_valid is 1 at launch edge %0d, before y2[%0d] of the frame at %0d", launch, FIRST_VALID_OUTPUT, m_reset_origin));
        good = 1'b0;
      end
      if (valid_rule == VALID_HIGH && valid !== 1'b1) begin
        fail($sformatf("beam_valid is 0 at launch edge %0d", launch));
        good = 1'b0;
      end

      if (case_expect.exists(launch)) begin
        case_seen[launch] = 1'b1;
        case_checked++;
        if (valid !== 1'b1) begin
          fail($sformatf("beam_valid is 0 at listed output, launch edge %0d (case edge %0d)", launch, launch - case_origin));
          good = 1'b0;
        end
        if (seen !== case_expect[launch]) begin
          fail($sformatf("beam_out at launch edge %0d (case edge %0d): expected %h, seen %h",
                         launch, launch - case_origin, case_expect[launch], seen));
          good = 1'b0;
        end
      end

      if (model_enabled && data_ok) begin
        if (model_beams(launch, expected)) begin
          model_checked++;
          if (seen !== expected) begin
            fail($sformatf("beam_out at launch edge %0d (frame %0d): model %h, seen %h", launch, frame, expected, seen));
            good = 1'b0;
          end
        end else begin
          model_unknown++;
        end
      end

      if (launch >= throughput_from && launch <= throughput_to && valid && good)
        throughput_pairs++;
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  int apb_last_edge  = 0;
  int apb_setup_edge = 0;
  int apb_setups     = 0;
  bit error_flag     = 1'b0;
  int wait_count     = 0;
  int pclk_rises [$];

  // clk_bs edge count at every pclk rising edge. The two clocks never share
  // an edge, so the count says on which side of a clk_bs edge a pclk edge lies.
  realtime pclk_time   = 0.0;
  realtime pclk_period = 0.0;

  always @(posedge pclk) begin
    pclk_rises.push_back(edge_count);
    pclk_period = $realtime - pclk_time;
    pclk_time   = $realtime;
  end

  function automatic int access_kind(bit write, logic [11:0] addr, logic [31:0] data);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    case (word)
      ADDR_ID, ADDR_STATUS:                 return KIND_PLAIN;
      ADDR_PENDING, ADDR_CODE_ERR:          return write ? KIND_CROSSING : KIND_PLAIN;
      ADDR_STROBE_COUNT, ADDR_TABLE_READ,
      ADDR_CAP_READ:                        return write ? KIND_PLAIN : KIND_CROSSING;
      ADDR_TABLE_WRITE:                     return write ? KIND_CROSSING : KIND_PLAIN;
      ADDR_CAP_CTRL:                        return (write && data[0]) ? KIND_CROSSING : KIND_PLAIN;
      ADDR_TABLE_ADDR, ADDR_CAP_ADDR:       return KIND_PLAIN;
      default: begin
        if (word >= ADDR_STAGE0 && word <= ADDR_STAGE0 + 12'h01C)
          return KIND_PLAIN;
        return KIND_UNMAPPED;
      end
    endcase
  endfunction

  // Every APB task starts and ends 2 ns after a rising edge of pclk. Inputs
  // change there and outputs are sampled 2 ns before the next rising edge.
  task automatic to_drive_point();
    @(posedge pclk);
    #2ns;
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge pclk);
    #2ns;
  endtask

  // Transfers are made by one master process, so that Verilator does not
  // copy the transfer into every caller.
  bit          request_write   = 1'b0;
  bit          request_checked = 1'b0;
  logic [11:0] request_addr    = '0;
  logic [31:0] request_data    = '0;
  logic [31:0] response_data   = '0;
  bit          response_error  = 1'b0;
  int          response_waits  = 0;
  int          requests        = 0;
  int          responses       = 0;
  int          bs_transfers    = 0;
  int          d4_transfers    = 0;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, output int waits, input bit checked = 1'b0);
    request_checked = checked;
    request_write   = write;
    request_addr  = addr;
    request_data  = data;
    requests++;
    wait (responses == requests);
    rdata = response_data;
    error = response_error;
    waits = response_waits;
  endtask

  initial begin : apb_master
    bit ready;
    forever begin
      wait (requests != responses);
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = request_write;
      paddr   = request_addr;
      pwdata  = request_write ? request_data : $urandom;
      @(posedge pclk);
      apb_setup_edge = edge_count;
      apb_setups++;
      #2ns;
      penable = 1'b1;
      response_waits = 0;
      forever begin
        #6ns;
        ready          = pready;
        response_data  = prdata;
        response_error = pslverr;
        @(posedge pclk);
        apb_last_edge = edge_count;
        #2ns;
        if (ready === 1'b1)
          break;
        response_waits++;
        if (response_waits > CROSSING_TIMEOUT) begin
          fail($sformatf("APB %s of 0x%03h: no pready after %0d cycles", request_write ? "write" : "read",
                         request_addr, response_waits));
          break;
        end
      end
      psel      = 1'b0;
      penable   = 1'b0;
      if (!response_error && access_kind(request_write, request_addr, request_data) == KIND_CROSSING) begin
        if (request_addr[11:2] == ADDR_CAP_CTRL[11:2] || request_addr[11:2] == ADDR_CAP_READ[11:2])
          d4_transfers++;
        else
          bs_transfers++;
      end
      if (request_checked) begin
        if (response_error)
          fail($sformatf("APB %s of 0x%03h ended with pslverr", request_write ? "write" : "read", request_addr));
        check_waits(request_write, request_addr, request_data, response_waits);
      end
      responses = requests;
    end
  end

  function automatic void check_waits(bit write, logic [11:0] addr, logic [31:0] data, int waits);
    int kind;
    kind = access_kind(write, addr, data);
    if (kind != KIND_CROSSING && waits != 0)
      fail($sformatf("APB %s of 0x%03h took %0d wait states, none expected", write ? "write" : "read", addr, waits));
    if (kind == KIND_CROSSING && waits == 0)
      fail($sformatf("APB %s of 0x%03h completed without waiting for its far clock", write ? "write" : "read", addr));
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    apb_access(1'b1, addr, data, rdata, error, waits, 1'b1);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    int waits;
    apb_access(1'b0, addr, 32'h0, data, error, waits, 1'b1);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of 0x%03h: expected %h, seen %h (mask %h)", addr, expected & mask, data & mask, mask));
  endtask

  // An access that must end with pslverr and read 0, with no wait state if
  // at_once is set
  task automatic reg_refused(bit write, logic [11:0] addr, logic [31:0] data, string why, bit at_once = 1'b0);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    apb_access(write, addr, data, rdata, error, waits);
    if (!error)
      fail($sformatf("APB %s of 0x%03h (%s) ended without pslverr", write ? "write" : "read", addr, why));
    if (!write && rdata !== 32'h0)
      fail($sformatf("refused read of 0x%03h (%s) returned %h", addr, why, rdata));
    if (at_once && waits != 0)
      fail($sformatf("refused APB %s of 0x%03h (%s) took %0d wait states, none expected",
                     write ? "write" : "read", addr, why, waits));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // ==========================================================================
  // Register-level operations
  // ==========================================================================
  task automatic pending_write(logic [31:0] value);
    pending_next = value;
    pending_busy = 1'b1;
    reg_write(ADDR_PENDING, value);
    pending_value = value;
    pending_busy  = 1'b0;
  endtask

  task automatic table_write(int t, int row, logic [255:0] data);
    stage_row(data);
    reg_write(ADDR_TABLE_ADDR, {19'h0, 3'd0, 2'(t), 8'(row)});
    commit_row(t, row, data);
  endtask

  task automatic stage_row(logic [255:0] data);
    for (int i = 0; i < 8; i++)
      reg_write(ADDR_STAGE0 + 12'(4 * i), data[32*i +: 32]);
  endtask

  // TABLE_ADDR must already hold t and row
  task automatic commit_row(int t, int row, logic [255:0] data);
    write_table = t;
    write_row   = row;
    write_data  = data;
    write_busy  = 1'b1;
    reg_write(ADDR_TABLE_WRITE, $urandom);
    table_value[t][row] = data;
    table_known[t][row] = 1'b1;
    write_busy = 1'b0;
  endtask

  task automatic table_check(int t, int row, int word);
    logic [31:0] data;
    reg_write(ADDR_TABLE_ADDR, {19'h0, 3'(word), 2'(t), 8'(row)});
    reg_read(ADDR_TABLE_READ, data);
    if (!table_known[t][row])
      fail($sformatf("bench: table %0d row %0d was never written", t, row));
    else if (data !== table_value[t][row][32*word +: 32])
      fail($sformatf("TABLE_READ table %0d row %0d word %0d: expected %h, seen %h",
                     t, row, word, table_value[t][row][32*word +: 32], data));
  endtask

  function automatic logic [255:0] random_row();
    logic [255:0] row;
    for (int i = 0; i < 8; i++)
      row[32*i +: 32] = $urandom;
    return row;
  endfunction

  task automatic arm_capture();
    cap_state = CAP_ARMING;
    reg_write(ADDR_CAP_CTRL, 32'h1);
    cap_state = CAP_ARMED;
  endtask

  // Waits for STATUS bits; they reach pclk two or three cycles after a change
  task automatic wait_status(int bit_number, bit level, int cycles, string what);
    logic [31:0] status;
    for (int i = 0; i < cycles; i++) begin
      read_status(status);
      if (status[bit_number] === level)
        return;
    end
    fail($sformatf("STATUS bit %0d did not read %b (%s)", bit_number, level, what));
  endtask

  task automatic wait_edge(int n);
    while (edge_count < n)
      @(posedge clk_bs);
  endtask

  // ==========================================================================
  // Strobe planning
  // ==========================================================================
  // First edge at or after n at which the settled phase counter reads phase
  function automatic int phase_edge(int n, int phase);
    int k;
    if (!m_settled)
      fail("bench: strobe planned before the counters settled");
    k = (n > m_settle_edge + 4) ? n : m_settle_edge + 4;
    while (mod4(k - m_origin) != phase)
      k++;
    return k;
  endfunction

  task automatic strobe_at_phase(int phase, int lead = 12);
    int k;
    k = phase_edge(edge_count + lead, phase);
    sync_plan[k] = 1'b1;
    wait_edge(k + 1);
  endtask

  // ==========================================================================
  // Capture read-back against the recorded outputs
  // ==========================================================================
  task automatic capture_check(int buffer, int half, int first, int count, int stride);
    logic [31:0] data;
    logic [31:0] expected;
    int          start_launch;
    int          launch;
    int          position;
    int          beam;
    logic [127:0] beams_out;
    start_launch = cap_start + LAUNCH_DELAY;
    if (!out_index.exists(start_launch)) begin
      fail($sformatf("no output was launched at edge %0d, where capture sample 0 belongs", start_launch));
      return;
    end
    beam = 2 * buffer + half;
    for (int i = first; i < first + count * stride && i < CAPTURE_SAMPLES; i += stride) begin
      position = out_index[start_launch] + i;
      if (position >= launches.size()) begin
        fail($sformatf("bench: capture sample %0d has not been output", i));
        return;
      end
      // The element is copied first, because Verilator reads a variable
      // part-select of an associative array element as 0.
      launch    = launches[position];
      beams_out = out_value[launch];
      expected  = beams_out[32*beam +: 32];
      if (case_expect.exists(launch)) begin
        beams_out = case_expect[launch];
        expected  = beams_out[32*beam +: 32];
      end
      reg_write(ADDR_CAP_ADDR, {22'h0, 1'(half), 1'(buffer), 8'(i)});
      reg_read(ADDR_CAP_READ, data);
      if (data !== expected)
        fail($sformatf("capture buffer %0d half %0d sample %0d (launch edge %0d): expected %h, seen %h",
                       buffer, half, i, launch, expected, data));
    end
  endtask

  task automatic wait_capture_done();
    logic [31:0] status;
    bit          running_seen;
    bit          early;
    running_seen = 1'b0;
    early        = edge_count < cap_start + LAUNCH_DELAY + 4 * (CAPTURE_SAMPLES - 1) - 40;
    for (int i = 0; i < 400; i++) begin
      read_status(status);
      if (status[STATUS_CAP_RUNNING])
        running_seen = 1'b1;
      // STATUS bits pass separate synchronizers, so RUNNING and DONE can
      // both read 1 for one cycle while the state changes
      if (status[STATUS_CAP_DONE] && status[STATUS_CAP_RUNNING] && !status[STATUS_CAP_ARMED])
        continue;
      if (status[STATUS_CAP_DONE]) begin
        if (status[STATUS_CAP_ARMED] || status[STATUS_CAP_RUNNING])
          fail($sformatf("STATUS %h: CAP_DONE with ARMED or RUNNING", status));
        if (early && !running_seen)
          fail("CAP_RUNNING was never seen before CAP_DONE");
        cap_state = CAP_DONE;
        if (edge_count < cap_start + LAUNCH_DELAY + 4 * (CAPTURE_SAMPLES - 1))
          fail($sformatf("CAP_DONE at edge %0d, before sample 255 was launched at %0d",
                         edge_count, cap_start + LAUNCH_DELAY + 4 * (CAPTURE_SAMPLES - 1)));
        return;
      end
    end
    fail("capture never reached CAP_DONE");
  endtask

  // ==========================================================================
  // Start-up and resets
  // ==========================================================================
  task automatic start_up();
    logic [31:0] status;
    rst_request  = 1'b0;
    presetn      = 1'b0;
    bs_transfers = 0;
    d4_transfers = 0;
    #100ns;
    to_drive_point();
    presetn = 1'b1;
    pclk_cycles(2);
    core_reset_high();
    to_drive_point();
    wait_status(STATUS_CORE_RESET, 1'b0, 12, "after the first rst_n");
  endtask

  // rst_n changes at a clk_bs falling edge; R is the next rising edge
  task automatic core_reset_low();
    rst_request = 1'b0;
    @(negedge clk_bs);
    @(posedge clk_bs);
  endtask

  task automatic core_reset_high();
    rst_request = 1'b1;
    @(negedge clk_bs);
    @(posedge clk_bs);
  endtask

  // ==========================================================================
  // Reference vectors from tests/cases
  // ==========================================================================
  logic [35:0]  case_sizes   [4];
  logic [271:0] case_rows    [MAX_ROWS];
  logic [67:0]  case_strobes [MAX_STROBES];
  logic [51:0]  case_elem    [MAX_SAMPLES];
  logic [163:0] case_checks  [MAX_CHECKS];
  int           case_rows_count    = 0;
  int           case_strobes_count = 0;
  int           case_checks_count  = 0;

  // Every array is filled with a marker above the data width first, so a
  // missing file, a short file or an over-long line shows as a marker or as
  // set high bits.
  task automatic load_case(string name);
    string folder;
    int    errors_before;
    folder = {"tests/cases/", name, "/"};
    foreach (case_sizes[i])   case_sizes[i]   = {4'hA, 32'h0};
    foreach (case_rows[i])    case_rows[i]    = {4'hA, 268'h0};
    foreach (case_strobes[i]) case_strobes[i] = {4'hA, 64'h0};
    foreach (case_elem[i])    case_elem[i]    = {4'hA, 48'h0};
    foreach (case_checks[i])  case_checks[i]  = {4'hA, 160'h0};

    errors_before = errors;
    $readmemh({folder, "sizes.hex"}, case_sizes);
    foreach (case_sizes[i])
      if (case_sizes[i][35:32] != 4'h0)
        fail($sformatf("%ssizes.hex: line %0d missing or unreadable", folder, i + 1));
    case_rows_count    = int'(case_sizes[0][31:0]);
    case_strobes_count = int'(case_sizes[1][31:0]);
    case_samples       = int'(case_sizes[2][31:0]);
    case_checks_count  = int'(case_sizes[3][31:0]);
    if (case_rows_count < 1 || case_rows_count > MAX_ROWS || case_strobes_count < 1 || case_strobes_count > MAX_STROBES
        || case_samples < 1 || case_samples > MAX_SAMPLES || case_checks_count < 1 || case_checks_count > MAX_CHECKS) begin
      fail($sformatf("%ssizes.hex: sizes %0d %0d %0d %0d out of range", folder,
                     case_rows_count, case_strobes_count, case_samples, case_checks_count));
      case_rows_count = 0;
      case_strobes_count = 0;
      case_samples = 0;
      case_checks_count = 0;
      return;
    end

    $readmemh({folder, "rows.hex"}, case_rows);
    $readmemh({folder, "strobes.hex"}, case_strobes);
    $readmemh({folder, "elem.hex"}, case_elem);
    $readmemh({folder, "checks.hex"}, case_checks);
    for (int i = 0; i < case_rows_count; i++)
      if (case_rows[i][271:266] != '0)
        fail($sformatf("%srows.hex: line %0d missing or malformed", folder, i + 2));
    for (int i = 0; i < case_strobes_count; i++)
      if (case_strobes[i][67:64] != 4'h0)
        fail($sformatf("%sstrobes.hex: line %0d missing or malformed", folder, i + 2));
    for (int i = 0; i < case_samples; i++)
      if (case_elem[i][51:48] != 4'h0) begin
        fail($sformatf("%selem.hex: line %0d missing or malformed", folder, i + 2));
        break;
      end
    for (int i = 0; i < case_checks_count; i++)
      if (case_checks[i][163:160] != 4'h0) begin
        fail($sformatf("%schecks.hex: line %0d missing or malformed", folder, i + 2));
        break;
      end
    if (case_rows_count < MAX_ROWS && case_rows[case_rows_count][271:268] != 4'hA)
      fail($sformatf("%srows.hex holds more than %0d rows", folder, case_rows_count));
    if (case_strobes_count < MAX_STROBES && case_strobes[case_strobes_count][67:64] != 4'hA)
      fail($sformatf("%sstrobes.hex holds more than %0d strobes", folder, case_strobes_count));
    if (case_samples < MAX_SAMPLES && case_elem[case_samples][51:48] != 4'hA)
      fail($sformatf("%selem.hex holds more than %0d samples", folder, case_samples));
    if (case_checks_count < MAX_CHECKS && case_checks[case_checks_count][163:160] != 4'hA)
      fail($sformatf("%schecks.hex holds more than %0d checks", folder, case_checks_count));
    if (case_strobes[0][63:32] != 32'h0)
      fail($sformatf("%sstrobes.hex: strobe 0 is not at sample 0", folder));
    for (int i = 1; i < case_strobes_count; i++)
      if (case_strobes[i][63:32] <= case_strobes[i-1][63:32])
        fail($sformatf("%sstrobes.hex: strobe %0d is not after strobe %0d", folder, i, i - 1));
    if (errors != errors_before) begin
      case_rows_count    = 0;
      case_strobes_count = 0;
      case_samples       = 0;
      case_checks_count  = 0;
      return;
    end
    note($sformatf("case %s: %0d rows, %0d strobes, %0d samples, %0d checks",
                   name, case_rows_count, case_strobes_count, case_samples, case_checks_count));
  endtask

  // Rows, strobe 0's states, then the stream with its strobes. Returns once
  // every listed output has been launched.
  task automatic run_case(string name, bit arm);
    int     origin;
    int     last_check;
    int     first_check;
    int     check_edge;
    int     strobe_edge;
    logic [31:0] pending;

    load_case(name);
    if (case_rows_count == 0)
      return;

    for (int i = 0; i < case_rows_count; i++)
      table_write(int'(case_rows[i][265:264]), int'(case_rows[i][263:256]), case_rows[i][255:0]);
    pending_write(case_strobes[0][31:0]);
    if (arm)
      arm_capture();

    // sample 0 on an edge after which the counter reads 0, long after the
    // last nonzero input so that the filters hold zeros
    origin = phase_edge(edge_count + 96, 0);
    case_origin = origin;
    last_check  = origin;
    first_check = 1 << 30;
    for (int i = 0; i < case_checks_count; i++) begin
      check_edge = origin + int'($signed(case_checks[i][159:128]));
      case_expect[check_edge] = case_checks[i][127:0];
      if (check_edge > last_check)
        last_check = check_edge;
      if (check_edge < first_check)
        first_check = check_edge;
    end
    throughput_from = first_check;
    throughput_to   = last_check;
    for (int i = 0; i < case_strobes_count; i++)
      sync_plan[origin + int'(case_strobes[i][63:32])] = 1'b1;
    elem_mode = ELEM_CASE;

    // PENDING for each later strobe, written after the strobe before it
    pending = case_strobes[0][31:0];
    for (int i = 1; i < case_strobes_count; i++) begin
      if (case_strobes[i][31:0] == pending)
        continue;
      wait_edge(origin + int'(case_strobes[i-1][63:32]) + 1);
      to_drive_point();
      pending = case_strobes[i][31:0];
      pending_write(pending);
      strobe_edge = origin + int'(case_strobes[i][63:32]);
      if (apb_last_edge + 1 >= strobe_edge)
        fail($sformatf("bench: PENDING for strobe %0d completed at edge %0d, not before its edge %0d",
                       i, apb_last_edge, strobe_edge));
    end

    wait_edge(last_check + 8);
    to_drive_point();
    foreach (case_expect[launch])
      if (!case_seen.exists(launch))
        fail($sformatf("listed output at case edge %0d was never launched", launch - origin));
    note($sformatf("case %s: %0d listed outputs checked", name, case_checked));
  endtask

  // ==========================================================================
  // Common set-up of the runs driven by the bench's own model
  // ==========================================================================
  task automatic random_tables(int rows);
    for (int t = 0; t < 4; t++)
      for (int row = 0; row < rows; row++)
        table_write(t, row, random_row());
  endtask

  task automatic random_traffic_start(logic [31:0] pending);
    pending_write(pending);
    elem_zero_until = edge_count + 8;
    elem_mode = ELEM_RANDOM;
    strobe_at_phase(0);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic test_workload();
    start_up();
    run_case("workload", 1'b1);
    if (case_checks_count == 0)
      return;
    if (throughput_cycles == 0)
      fail("no clk_d4_out cycle in the throughput window");
    else
      $display("FIGURE out_pairs_per_d4_cycle %0.4f", real'(throughput_pairs) / real'(throughput_cycles));

    wait_capture_done();
    capture_check(0, 0, 0, CAPTURE_SAMPLES, 1);
    capture_check(0, 1, 3, 16, 16);
    capture_check(1, 0, 5, 16, 16);
    capture_check(1, 1, 7, 16, 16);
    capture_check(1, 1, 255, 1, 1);
  endtask

  // ==========================================================================
  // Run: switch
  // ==========================================================================
  // The latency is found at the ports. For each strobe that changes a
  // weight row, the bench tries every sample j relative to the strobe's own
  // sample as the first one weighted with the new row and keeps the j whose
  // outputs match. The first product of sample k is registered at edge k+4
  // (Uaru-DBF interface, section 4.3), so the figure is j + 4.
  function automatic bit outputs_match(int from, int to, output int compared);
    logic [127:0] expected;
    compared = 0;
    for (int launch = from; launch <= to; launch++) begin
      if (!out_value.exists(launch))
        continue;
      if (!model_beams(launch, expected))
        continue;
      compared++;
      if (expected !== out_value[launch])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic test_switch();
    int k;
    int compared;
    int worst;
    int found;
    int measured;
    bit changes;
    start_up();
    run_case("switch", 1'b0);
    worst    = -1;
    measured = 0;
    model_enabled = 1'b0;
    foreach (strobes_seen[i]) begin
      k = strobes_seen[i].edge_number;
      if (k < case_origin + 1 || edge_count - k > HISTORY - 200 || strobes_seen[i].phase != 0)
        continue;
      if (i + 1 < strobes_seen.size() && strobes_seen[i+1].edge_number - k < 48)
        continue;
      changes = 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (hist_weights[b][k & (HISTORY - 1)] < 0 || hist_weights[b][(k - 1) & (HISTORY - 1)] < 0)
          continue;
        if (weight_sets[hist_weights[b][k & (HISTORY - 1)]] != weight_sets[hist_weights[b][(k - 1) & (HISTORY - 1)]])
          changes = 1'b1;
      end
      if (!changes)
        continue;
      found = -100;
      for (int j = -4; j <= 12; j++) begin
        override_kind  = OVERRIDE_SHIFT;
        override_edge  = k;
        override_shift = j;
        if (outputs_match(k + 20, k + 110, compared) && compared >= 8) begin
          if (found != -100)
            note($sformatf("strobe at edge %0d: shifts %0d and %0d both match", k, found, j));
          found = j;
        end
      end
      override_kind = OVERRIDE_NONE;
      if (found == -100) begin
        fail($sformatf("strobe at edge %0d: no switch sample from -4 to 12 explains the outputs", k));
      end else begin
        measured++;
        if (found + 4 > worst)
          worst = found + 4;
      end
    end
    model_enabled = 1'b1;
    if (measured == 0)
      fail("no strobe in the switch case allowed a latency measurement");
    else begin
      note($sformatf("switch latency measured on %0d strobes", measured));
      $display("FIGURE switch_latency_cycles %0d", worst);
    end
  endtask

  // ==========================================================================
  // Run: phase
  // ==========================================================================
  // The stretch of clk_d4_out around an isolated strobe, seen at the port,
  // must equal the phase that the port showed before the strobe.
  task automatic check_hold(int k);
    int last_rise;
    int port_phase;
    int first_change;
    int last_change;
    int intervals;
    int excess;
    wait_edge(k + 24);
    last_rise    = -1;
    first_change = -1;
    last_change  = -1;
    intervals    = 0;
    foreach (d4_changes[i]) begin
      if (d4_changes[i] <= k) begin
        first_change = d4_changes[i];
      end else if (d4_changes[i] <= k + 16) begin
        last_change = d4_changes[i];
        intervals++;
      end
    end
    foreach (d4_rises[i])
      if (d4_rises[i] <= k)
        last_rise = d4_rises[i];
    if (last_rise < 0 || first_change < 0 || last_change < 0) begin
      fail($sformatf("strobe at edge %0d: clk_d4_out edges missing around it", k));
      return;
    end
    port_phase = mod4(2 + k - last_rise);
    excess     = (last_change - first_change) - 2 * intervals;
    if (excess != port_phase)
      fail($sformatf("strobe at edge %0d with phase %0d at the port: clk_d4_out stretched by %0d periods",
                     k, port_phase, excess));
  endtask

  task automatic test_phase();
    int k;
    start_up();
    run_case("phase", 1'b0);

    // isolated strobes at each phase, then pairs and a run of three
    elem_mode = ELEM_RANDOM;
    for (int p = 0; p < 4; p++) begin
      k = phase_edge(edge_count + 16, p);
      sync_plan[k] = 1'b1;
      check_hold(k);
      wait_edge(k + 120);
    end
    for (int p = 3; p >= 0; p--) begin
      k = phase_edge(edge_count + 16, p);
      sync_plan[k] = 1'b1;
      check_hold(k);
      wait_edge(k + 120);
    end
    for (int p = 0; p < 4; p++) begin
      k = phase_edge(edge_count + 16, p);
      sync_plan[k]     = 1'b1;
      sync_plan[k + 1] = 1'b1;
      wait_edge(k + 120);
    end
    k = phase_edge(edge_count + 16, 1);
    sync_plan[k]     = 1'b1;
    sync_plan[k + 1] = 1'b1;
    sync_plan[k + 2] = 1'b1;
    wait_edge(k + 120);
    k = phase_edge(edge_count + 16, 2);
    sync_plan[k]     = 1'b1;
    sync_plan[k + 3] = 1'b1;
    wait_edge(k + 160);
    to_drive_point();

    check_test_clock();
  endtask

  // With test_mode = 1 and scan_en = 0, clk_d4_out is clk_bs. The run ends
  // in this mode, because the interface states nothing about the way back.
  task automatic check_test_clock();
    int mismatches;
    int first_edge;
    test_clocking = 1'b1;
    @(negedge clk_bs);
    test_mode = 1'b1;
    repeat (8) @(posedge clk_bs);
    first_edge = -1;
    mismatches = 0;
    for (int i = 0; i < 64; i++) begin
      @(clk_bs);
      #(half_period / 2.0);
      if (clk_d4_out !== clk_bs) begin
        mismatches++;
        if (first_edge < 0)
          first_edge = edge_count;
      end
    end
    if (mismatches > 0)
      fail($sformatf("test_mode = 1: clk_d4_out differs from clk_bs in %0d of 64 half periods, first near edge %0d",
                     mismatches, first_edge));
    else
      note("test_mode = 1: clk_d4_out followed clk_bs for 32 periods");
  endtask

  // ==========================================================================
  // Run: apb
  // ==========================================================================
  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] stage [8];
    int          count_before;
    int          count_after;
    int          k;
    logic [11:0] unmapped [12] = '{12'h008, 12'h00C, 12'h01C, 12'h02C, 12'h030, 12'h03C,
                                   12'h06C, 12'h070, 12'h100, 12'h400, 12'h7FC, 12'hFFC};
    start_up();

    // reset values
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_ID | 12'h3, ID_VALUE);
    reg_expect(ADDR_STATUS, 32'h0, 32'hF);
    reg_expect(ADDR_PENDING, 32'h0);
    reg_expect(ADDR_TABLE_ADDR, 32'h0, 32'h1FFF);
    for (int i = 0; i < 8; i++)
      reg_expect(ADDR_STAGE0 + 12'(4 * i), 32'h0);
    reg_expect(ADDR_CAP_ADDR, 32'h0, 32'h3FF);
    reg_expect(ADDR_STROBE_COUNT, 32'h0, 32'hFFFF);
    reg_expect(ADDR_CODE_ERR, 32'h0, 32'hFFFF);

    // plain registers
    for (int i = 0; i < 8; i++) begin
      stage[i] = $urandom;
      reg_write(ADDR_STAGE0 + 12'(4 * i) + 12'(i % 4), stage[i]);
    end
    for (int i = 0; i < 8; i++)
      reg_expect(ADDR_STAGE0 + 12'(4 * i), stage[i]);
    reg_write(ADDR_TABLE_ADDR, 32'h1ABC & 32'h1FFF);
    reg_expect(ADDR_TABLE_ADDR, 32'h1ABC, 32'h1FFF);
    reg_write(ADDR_CAP_ADDR, 32'h2C5);
    reg_expect(ADDR_CAP_ADDR, 32'h2C5, 32'h3FF);
    pending_write(32'h0102_0304);
    reg_expect(ADDR_PENDING, 32'h0102_0304);
    reg_write(ADDR_PENDING | 12'h2, 32'h0403_0201);
    pending_value = 32'h0403_0201;
    reg_expect(ADDR_PENDING, 32'h0403_0201);

    // unmapped addresses: at once, pslverr, reads 0, changes nothing
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], 0, data, error_flag, wait_count);
      if (!error_flag || data !== 32'h0 || wait_count != 0)
        fail($sformatf("read of unmapped 0x%03h: pslverr %b, data %h, %0d waits", unmapped[i], error_flag, data, wait_count));
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, data, error_flag, wait_count);
      if (!error_flag || wait_count != 0)
        fail($sformatf("write of unmapped 0x%03h: pslverr %b, %0d waits", unmapped[i], error_flag, wait_count));
    end
    for (int i = 0; i < 8; i++)
      reg_expect(ADDR_STAGE0 + 12'(4 * i), stage[i]);
    reg_expect(ADDR_TABLE_ADDR, 32'h1ABC, 32'h1FFF);
    reg_expect(ADDR_CAP_ADDR, 32'h2C5, 32'h3FF);
    reg_expect(ADDR_PENDING, 32'h0403_0201);

    // writes to read-only and reads of write-only registers do nothing
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hF);
    reg_write(ADDR_STROBE_COUNT, 32'h55);
    reg_write(ADDR_TABLE_READ, 32'h1);
    reg_write(ADDR_CAP_READ, 32'h1);
    reg_write(ADDR_CAP_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_TABLE_WRITE, 32'h0);
    reg_expect(ADDR_CAP_CTRL, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_STROBE_COUNT, 32'h0, 32'hFFFF);
    pclk_cycles(4);
    reg_expect(ADDR_STATUS, 32'h0, 32'hF);
    for (int i = 0; i < 8; i++)
      reg_expect(ADDR_STAGE0 + 12'(4 * i), stage[i]);

    // tables, with back-to-back accesses
    random_tables(6);
    random_traffic_start(32'h0403_0201);
    reg_expect(ADDR_STROBE_COUNT, 32'd1, 32'hFFFF);

    // read-back while strobes arrive every few cycles on other rows
    for (int i = 0; i < 8; i++)
      sync_plan[edge_count + 40 + i] = 1'b1;
    count_before = m_strobe_count;
    begin
      int n;
      n = edge_count + 20;
      for (int i = 0; i < 1500; i++) begin
        n += $urandom_range(6, 2);
        sync_plan[n] = 1'b1;
      end
    end
    for (int t = 0; t < 4; t++)
      for (int row = 0; row < 6; row += 5)
        for (int word = 0; word < 8; word++)
          table_check(t, row, word);
    reg_read(ADDR_STROBE_COUNT, data);
    count_after = m_strobe_count;
    if (int'(data[15:0]) < (count_before & 16'hFFFF) || int'(data[15:0]) > (count_after & 16'hFFFF))
      fail($sformatf("STROBE_COUNT %0d outside %0d to %0d", data[15:0], count_before, count_after));

    // table writes while strobes arrive, then their read-back
    table_write(2, 200, random_row());
    table_write(3, 255, random_row());
    table_check(2, 200, 0);
    table_check(2, 200, 7);
    table_check(3, 255, 4);
    sync_plan.delete();
    wait_edge(edge_count + 100);
    to_drive_point();
    reg_expect(ADDR_STROBE_COUNT, 32'(m_strobe_count & 16'hFFFF), 32'hFFFF);
    reg_expect(ADDR_CODE_ERR, 32'h0, 32'hFFFF);
    reg_expect(ADDR_STATUS, 32'h0, 32'hF);

    // the written rows through the data path
    pending_write(32'h0502_0100);
    strobe_at_phase(0);
    wait_edge(edge_count + 200);
    pending_write(32'hFFC8_0300);
    table_write(0, 3, random_row());
    table_write(1, 2, random_row());
    table_write(2, 200, table_value[2][200]);
    table_write(3, 255, table_value[3][255]);
    strobe_at_phase(0);
    wait_edge(edge_count + 200);
    k = m_strobe_count;
    to_drive_point();
    reg_expect(ADDR_STROBE_COUNT, 32'(k & 16'hFFFF), 32'hFFFF);
  endtask

  // ==========================================================================
  // Run: capture
  // ==========================================================================
  task automatic test_capture();
    logic [31:0] status;
    logic [31:0] data;
    int          k;
    start_up();
    random_tables(4);
    random_traffic_start(32'h0302_0100);

    // idle capture reads are served
    reg_write(ADDR_CAP_ADDR, 32'h0);
    reg_read(ADDR_CAP_READ, data);

    // arm, double arm, read while armed
    arm_capture();
    wait_status(STATUS_CAP_ARMED, 1'b1, 4, "after the arm");
    reg_refused(1'b1, ADDR_CAP_CTRL, 32'h1, "arm while armed");
    reg_refused(1'b0, ADDR_CAP_READ, 0, "read while armed");
    reg_expect(ADDR_STATUS, 32'h2, 32'hF);

    // start, refusals while running, completion, read-back
    k = phase_edge(edge_count + 16, 0);
    sync_plan[k] = 1'b1;
    wait_edge(k + LAUNCH_DELAY + 8);
    to_drive_point();
    wait_status(STATUS_CAP_RUNNING, 1'b1, 4, "after the start strobe");
    reg_refused(1'b1, ADDR_CAP_CTRL, 32'h1, "arm while running");
    reg_refused(1'b0, ADDR_CAP_READ, 0, "read while running");
    reg_expect(ADDR_STATUS, 32'h4, 32'hF);
    wait_capture_done();
    capture_check(0, 0, 0, CAPTURE_SAMPLES, 1);
    capture_check(0, 1, 0, 32, 8);
    capture_check(1, 0, 1, 32, 8);
    capture_check(1, 1, 2, 32, 8);

    // a second strobe within 33 edges restarts the count
    arm_capture();
    wait_status(STATUS_CAP_DONE, 1'b0, 4, "CAP_DONE cleared by the arm");
    k = phase_edge(edge_count + 16, 0);
    sync_plan[k]      = 1'b1;
    sync_plan[k + 32] = 1'b1;
    wait_edge(k + 40);
    if (cap_start != k + 32)
      fail("bench: restart not modelled");
    to_drive_point();
    wait_capture_done();
    capture_check(0, 0, 0, 24, 1);
    capture_check(1, 1, 0, 16, 16);

    // one 36 edges later does not
    arm_capture();
    k = phase_edge(edge_count + 16, 0);
    sync_plan[k]      = 1'b1;
    sync_plan[k + 36] = 1'b1;
    wait_edge(k + 40);
    to_drive_point();
    wait_capture_done();
    capture_check(0, 0, 0, 24, 1);
    capture_check(1, 0, 0, 16, 16);

    // restart window edges, 33 moving the phase and 34 not restarting
    arm_capture();
    k = phase_edge(edge_count + 16, 0);
    sync_plan[k]      = 1'b1;
    sync_plan[k + 33] = 1'b1;
    wait_edge(k + 40);
    if (cap_start != k + 33)
      fail("bench: restart at 33 edges not modelled");
    to_drive_point();
    wait_capture_done();
    capture_check(0, 0, 0, 24, 1);
    capture_check(1, 1, 0, 16, 16);
    arm_capture();
    k = phase_edge(edge_count + 16, 0);
    sync_plan[k]      = 1'b1;
    sync_plan[k + 34] = 1'b1;
    wait_edge(k + 40);
    if (cap_start != k)
      fail("bench: strobe at 34 edges taken as a restart");
    to_drive_point();
    wait_capture_done();
    capture_check(0, 0, 0, 24, 1);
    capture_check(0, 1, 0, 16, 16);

    // each restart opens a new window
    arm_capture();
    k = phase_edge(edge_count + 16, 0);
    sync_plan[k]      = 1'b1;
    sync_plan[k + 20] = 1'b1;
    sync_plan[k + 48] = 1'b1;
    wait_edge(k + 52);
    if (cap_start != k + 48)
      fail("bench: chained restart not modelled");
    to_drive_point();
    wait_capture_done();
    capture_check(0, 0, 0, 24, 1);
    capture_check(1, 0, 0, 16, 16);

    // a start strobe that moves the phase: sample 0 leaves at k+34 of the new frame
    arm_capture();
    k = phase_edge(edge_count + 16, 3);
    sync_plan[k] = 1'b1;
    wait_edge(k + 40);
    to_drive_point();
    wait_capture_done();
    capture_check(0, 0, 0, 48, 1);
    capture_check(0, 1, 0, 48, 1);
    capture_check(1, 0, 0, 16, 16);
    capture_check(1, 1, 0, 16, 16);
    read_status(status);
    if (status[3:1] != 3'b100)
      fail($sformatf("STATUS %h after the last capture", status));
  endtask

  // ==========================================================================
  // Run: codes
  // ==========================================================================
  task automatic test_codes();
    logic [31:0] data;
    start_up();
    random_tables(2);
    random_traffic_start(32'h0100_0100);
    wait_edge(edge_count + 200);
    to_drive_point();
    reg_expect(ADDR_CODE_ERR, 32'h0, 32'hFFFF);

    // one illegal code on each of three elements
    illegal_code[3]  = 3;
    illegal_code[9]  = 4;
    illegal_code[14] = 5;
    illegal_mask     = 16'h4208;
    wait_edge(edge_count + 400);
    illegal_mask = '0;
    pclk_cycles(6);
    reg_expect(ADDR_CODE_ERR, 32'h4208, 32'hFFFF);
    wait_edge(edge_count + 300);
    to_drive_point();
    reg_expect(ADDR_CODE_ERR, 32'h4208, 32'hFFFF);

    // clear, then stay clear
    reg_write(ADDR_CODE_ERR, 32'h0);
    reg_expect(ADDR_CODE_ERR, 32'h0, 32'hFFFF);
    wait_edge(edge_count + 300);
    to_drive_point();
    reg_expect(ADDR_CODE_ERR, 32'h0, 32'hFFFF);

    // every element, every illegal code, on a new beam state
    pending_write(32'h0001_0001);
    strobe_at_phase(0);
    for (int e = 0; e < 16; e++)
      illegal_code[e] = 3 + (e % 3);
    illegal_mask = 16'hFFFF;
    wait_edge(edge_count + 300);
    illegal_mask = '0;
    pclk_cycles(6);
    reg_expect(ADDR_CODE_ERR, 32'hFFFF, 32'hFFFF);
    reg_write(ADDR_CODE_ERR, 32'hFFFF_FFFF);
    reg_expect(ADDR_CODE_ERR, 32'h0, 32'hFFFF);

    // all elements on one illegal code at a time
    for (int code = 3; code <= 5; code++) begin
      for (int e = 0; e < 16; e++)
        illegal_code[e] = code;
      illegal_mask = 16'hFFFF;
      wait_edge(edge_count + 200);
      illegal_mask = '0;
      pclk_cycles(6);
      reg_expect(ADDR_CODE_ERR, 32'hFFFF, 32'hFFFF);
      reg_write(ADDR_CODE_ERR, 32'h1234_5678);
    end
    wait_edge(edge_count + 300);
    to_drive_point();
    reg_expect(ADDR_CODE_ERR, 32'h0, 32'hFFFF);
  endtask

  // ==========================================================================
  // Run: rst_core
  // ==========================================================================
  task automatic core_reset_checks();
    logic [31:0] status;
    wait_status(STATUS_CORE_RESET, 1'b1, 6, "while rst_n is low");
    pclk_cycles(3);
    read_status(status);
    if (status[3:0] != 4'b0001)
      fail($sformatf("STATUS %h while rst_n is low", status));
    reg_expect(ADDR_PENDING, 32'h0);
    reg_expect(ADDR_CODE_ERR, 32'h0, 32'hFFFF);
    // CORE_RESET is 1 at every setup phase below
    reg_refused(1'b0, ADDR_TABLE_READ, 0, "TABLE_READ in reset", 1'b1);
    reg_refused(1'b1, ADDR_PENDING, 32'h0505_0505, "PENDING write in reset", 1'b1);
    reg_refused(1'b1, ADDR_TABLE_WRITE, 0, "TABLE_WRITE in reset", 1'b1);
    reg_refused(1'b1, ADDR_CAP_CTRL, 32'h1, "arm in reset", 1'b1);
    reg_refused(1'b0, ADDR_CAP_READ, 0, "CAP_READ in reset", 1'b1);
    reg_refused(1'b0, ADDR_STROBE_COUNT, 0, "STROBE_COUNT in reset", 1'b1);
    reg_refused(1'b1, ADDR_CODE_ERR, 0, "CODE_ERR clear in reset", 1'b1);
    reg_expect(ADDR_PENDING, 32'h0);
  endtask

  // Polls STATUS until CORE_RESET falls, then makes a crossing access in the
  // very next cycle
  task automatic core_reset_release(int t, int row, int word, bit capture_read);
    logic [31:0] status;
    logic [31:0] data;
    bit          error;
    int          waits;
    int          polls;
    realtime     released;
    reg_write(ADDR_TABLE_ADDR, {19'h0, 3'(word), 2'(t), 8'(row)});
    released = $realtime;
    core_reset_high();
    to_drive_point();
    polls = 0;
    do begin
      apb_access(1'b0, ADDR_STATUS, 0, status, error, waits);
      polls++;
    end while (status[STATUS_CORE_RESET] && polls < 40);
    if (status[STATUS_CORE_RESET])
      fail("STATUS.CORE_RESET stays 1 after rst_n rises");
    if ($realtime - released > 80.0)
      fail($sformatf("STATUS.CORE_RESET fell %0.1f ns after rst_n rose", $realtime - released));
    if (capture_read) begin
      apb_access(1'b0, ADDR_CAP_READ, 0, data, error, waits);
      if (error)
        fail("CAP_READ in the first cycle after CORE_RESET fell ended with pslverr");
    end else begin
      apb_access(1'b0, ADDR_TABLE_READ, 0, data, error, waits);
      if (error)
        fail("TABLE_READ in the first cycle after CORE_RESET fell ended with pslverr");
      else if (data !== table_value[t][row][32*word +: 32])
        fail($sformatf("TABLE_READ after rst_n: expected %h, seen %h", table_value[t][row][32*word +: 32], data));
    end
  endtask

  task automatic test_rst_core();
    logic [31:0] data;
    logic [255:0] lost_row;
    bit          error;
    int          waits;
    start_up();
    random_tables(6);
    random_traffic_start(32'h0504_0302);
    arm_capture();
    strobe_at_phase(0, 24);
    wait_capture_done();

    // rst_n falls with a TABLE_WRITE waiting
    for (int i = 0; i < 8; i++)
      sync_plan[edge_count + 30 + 40 * i] = 1'b1;
    illegal_mask    = 16'h0010;
    illegal_code[4] = 3;
    lost_row = random_row();
    for (int i = 0; i < 8; i++)
      reg_write(ADDR_STAGE0 + 12'(4 * i), lost_row[32*i +: 32]);
    reg_write(ADDR_TABLE_ADDR, {19'h0, 3'd0, 2'd2, 8'd4});
    post_reset_strobe = 8;
    fork
      apb_access(1'b1, ADDR_TABLE_WRITE, 0, data, error, waits);
      begin
        #1ns;
        core_reset_low();
      end
    join
    if (!error)
      fail("TABLE_WRITE in flight when rst_n fell ended without pslverr");
    core_reset_checks();
    illegal_mask = '0;
    for (int i = 0; i < 4; i++)
      sync_plan[edge_count + 20 + 9 * i] = 1'b1;
    pclk_cycles(8);
    core_reset_release(2, 4, 5, 1'b0);
    if (!valid_low_seen)
      fail("no clk_d4_out rising edge sampled beam_valid low during rst_n");
    wait_edge(m_release_edge + 9 + 8);
    to_drive_point();
    reg_expect(ADDR_PENDING, 32'h0);
    reg_expect(ADDR_STROBE_COUNT, 32'd1, 32'hFFFF);
    reg_expect(ADDR_CODE_ERR, 32'h0, 32'hFFFF);
    reg_expect(ADDR_STATUS, 32'h0, 32'hF);
    for (int t = 0; t < 4; t++)
      table_check(t, t + 1, t);
    table_check(2, 4, 0);
    table_check(2, 4, 7);
    wait_edge(m_release_edge + 8 + LAUNCH_DELAY + 4 * FIRST_VALID_OUTPUT + 400);

    // rst_n falls with a CAP_READ waiting
    pending_write(32'h0201_0403);
    strobe_at_phase(0);
    valid_low_seen = 1'b0;
    reg_write(ADDR_CAP_ADDR, 32'h17);
    fork
      apb_access(1'b0, ADDR_CAP_READ, 0, data, error, waits);
      begin
        #1ns;
        core_reset_low();
      end
    join
    if (!error || data !== 32'h0)
      fail($sformatf("CAP_READ in flight when rst_n fell: pslverr %b, data %h", error, data));
    core_reset_checks();
    pclk_cycles(6);
    core_reset_release(0, 0, 0, 1'b1);
    if (!valid_low_seen)
      fail("no clk_d4_out rising edge sampled beam_valid low during the second rst_n");
    reg_expect(ADDR_PENDING, 32'h0);
    wait_edge(m_release_edge + 8 + LAUNCH_DELAY + 4 * FIRST_VALID_OUTPUT + 300);
    to_drive_point();
    post_reset_strobe = 0;
    reg_expect(ADDR_STROBE_COUNT, 32'd1, 32'hFFFF);
    table_check(2, 4, 3);
  endtask

  // ==========================================================================
  // Run: rst_handshake
  // ==========================================================================
  // Each rst_n below follows an odd number of transfers to one far clock,
  // counted from a presetn, and the named access is the last crossing access
  // of any kind. A request toggle left set by rst_n would then be taken for
  // a repeat of that access once the far side leaves reset.
  task automatic capture_idle_check(int reads, string when);
    logic [31:0] status;
    for (int i = 0; i < reads; i++) begin
      read_status(status);
      if (status[3:1] != 3'b000) begin
        fail($sformatf("STATUS %h %s: capture state not cleared by rst_n", status, when));
        return;
      end
    end
  endtask

  task automatic apb_reset_pulse();
    presetn       = 1'b0;
    pending_value = '0;
    pending_next  = '0;
    pclk_cycles(6);
    presetn = 1'b1;
    bs_transfers = 0;
    d4_transfers = 0;
    pclk_cycles(1);
  endtask

  task automatic handshake_reset_low(string last, bit clk_d4_side);
    note($sformatf("rst_n after %0d clk_bs and %0d clk_d4 transfers, the last a %s",
                   bs_transfers, d4_transfers, last));
    if ((clk_d4_side ? d4_transfers : bs_transfers) % 2 != 1)
      fail($sformatf("bench: even number of transfers before rst_n, the last a %s", last));
    core_reset_low();
    wait_status(STATUS_CORE_RESET, 1'b1, 6, "while rst_n is low");
    pclk_cycles(6);
  endtask

  task automatic test_rst_handshake();
    localparam logic [31:0] STATES = 32'h0102_0201;
    logic [255:0] kept_row;
    logic [255:0] stale_row;
    int           checked_before;
    start_up();
    random_tables(3);
    for (int b = 0; b < 4; b++)
      if (table_value[b][0] == table_value[b][STATES[8*b +: 8]])
        fail($sformatf("bench: rows 0 and %0d of table %0d are equal", STATES[8*b +: 8], b));
    random_traffic_start(STATES);

    // arm last
    arm_capture();
    handshake_reset_low("CAP_CTRL arm", 1'b1);
    core_reset_release(0, 0, 0, 1'b0);
    capture_idle_check(16, "after rst_n");

    // PENDING write last, then the first strobe must use state 0
    apb_reset_pulse();
    pending_write(STATES);
    handshake_reset_low("PENDING write", 1'b0);
    core_reset_release(0, 0, 0, 1'b0);
    reg_expect(ADDR_PENDING, 32'h0);
    checked_before = model_checked;
    strobe_at_phase(0, 24);
    wait_edge(edge_count + 300);
    to_drive_point();
    if (model_checked - checked_before < 40)
      fail($sformatf("only %0d outputs after the first strobe after rst_n were checked", model_checked - checked_before));
    capture_idle_check(2, "after the first strobe");

    // TABLE_WRITE last, then new staging data during rst_n
    apb_reset_pulse();
    kept_row = random_row();
    table_write(1, 2, kept_row);
    handshake_reset_low("TABLE_WRITE", 1'b0);
    stale_row = ~kept_row;
    stage_row(stale_row);
    for (int i = 0; i < 8; i++)
      reg_expect(ADDR_STAGE0 + 12'(4 * i), stale_row[32*i +: 32]);
    core_reset_release(1, 2, 0, 1'b0);
    for (int word = 0; word < 8; word++)
      table_check(1, 2, word);
  endtask

  // ==========================================================================
  // Runs: rst_apb_odd and rst_apb_even
  // ==========================================================================
  task automatic test_rst_apb(int count);
    logic [31:0]  data;
    logic [31:0]  status_before;
    logic [31:0]  flags_before;
    logic [31:0]  cap_words [8];
    logic [31:0]  status;
    bit           error;
    int           waits;
    start_up();
    random_tables(5);
    random_traffic_start(32'h0403_0201);

    // count transfers of every kind
    for (int i = 0; i < count; i++) begin
      pending_write(32'h0101_0101 * (i + 1));
      strobe_at_phase(0);
      wait_edge(edge_count + 100);
    end
    for (int i = 0; i < count; i++)
      table_write(i, 3 + i, random_row());
    illegal_mask = 16'h0804;
    wait_edge(edge_count + 100);
    illegal_mask = '0;
    for (int i = 0; i < count; i++) begin
      pclk_cycles(6);
      reg_write(ADDR_CODE_ERR, 32'h0);
    end
    for (int i = 0; i < count; i++) begin
      if (i == count - 1 && count % 2 == 0) begin
        if (d4_transfers % 2 == 0) begin
          reg_write(ADDR_CAP_ADDR, 32'h0);
          reg_read(ADDR_CAP_READ, data);
        end
        arm_capture();
      end else begin
        arm_capture();
        strobe_at_phase(0, 24);
        wait_capture_done();
      end
    end
    illegal_mask = 16'h0804;
    wait_edge(edge_count + 100);
    illegal_mask = '0;
    pclk_cycles(8);
    reg_read(ADDR_CODE_ERR, flags_before);
    if (flags_before[15:0] != 16'h0804)
      fail($sformatf("CODE_ERR %h before presetn", flags_before));
    read_status(status_before);
    if (count % 2 == 1) begin
      for (int i = 0; i < 8; i++) begin
        reg_write(ADDR_CAP_ADDR, {22'h0, 1'(i % 2), 1'(i / 4), 8'(37 * i)});
        reg_read(ADDR_CAP_READ, cap_words[i]);
      end
    end
    // A design may share one handshake among kinds, so the transfers to each
    // far clock are also brought to the run's parity.
    if (d4_transfers % 2 != count % 2) begin
      if (count % 2 == 0)
        fail("bench: clk_d4 transfers have the wrong parity with the capture armed");
      reg_write(ADDR_CAP_ADDR, 32'h0);
      reg_read(ADDR_CAP_READ, data);
    end
    if (bs_transfers % 2 != count % 2)
      table_check(0, 0, 1);
    note($sformatf("presetn after %0d clk_bs and %0d clk_d4 transfers", bs_transfers, d4_transfers));
    for (int i = 0; i < 8; i++)
      reg_write(ADDR_STAGE0 + 12'(4 * i), $urandom);
    reg_write(ADDR_TABLE_ADDR, {19'h0, 3'd0, 2'd1, 8'd2});
    reg_write(ADDR_CAP_ADDR, 32'h155);

    // presetn alone, with a write offered while it is low
    presetn = 1'b0;
    pending_value = '0;
    pending_next  = '0;
    pclk_cycles(2);
    psel    = 1'b1;
    pwrite  = 1'b1;
    paddr   = ADDR_TABLE_WRITE;
    pwdata  = 32'h0;
    pclk_cycles(1);
    penable = 1'b1;
    pclk_cycles(2);
    psel    = 1'b0;
    penable = 1'b0;
    pclk_cycles(3);

    // first cycle after presetn rises: a crossing access, at TABLE_ADDR's reset value
    presetn = 1'b1;
    apb_access(1'b0, ADDR_TABLE_READ, 0, data, error, waits);
    if (error)
      fail("TABLE_READ in the first cycle after presetn rose ended with pslverr");
    if (data !== table_value[0][0][31:0])
      fail($sformatf("TABLE_READ in the first cycle after presetn: expected %h, seen %h", table_value[0][0][31:0], data));
    reg_expect(ADDR_PENDING, 32'h0);
    for (int i = 0; i < 8; i++)
      reg_expect(ADDR_STAGE0 + 12'(4 * i), 32'h0);
    reg_expect(ADDR_CAP_ADDR, 32'h0, 32'h3FF);
    pclk_cycles(4);
    read_status(status);
    if (status[3:0] != status_before[3:0])
      fail($sformatf("STATUS %h after presetn, %h before", status, status_before));
    reg_expect(ADDR_CODE_ERR, flags_before, 32'hFFFF);
    for (int t = 0; t < 4; t++)
      for (int row = 0; row < 5; row++)
        table_check(t, row, (t + row) % 8);
    for (int i = 0; i < count; i++)
      table_check(i, 3 + i, 1);
    table_check(1, 2, 0);
    if (count % 2 == 1) begin
      for (int i = 0; i < 8; i++) begin
        reg_write(ADDR_CAP_ADDR, {22'h0, 1'(i % 2), 1'(i / 4), 8'(37 * i)});
        reg_read(ADDR_CAP_READ, data);
        if (data !== cap_words[i])
          fail($sformatf("capture word %0d changed across presetn: %h, then %h", i, cap_words[i], data));
      end
    end

    // next strobe uses state 0, and an armed capture starts with it
    strobe_at_phase(0, 24);
    wait_edge(edge_count + 200);
    to_drive_point();
    if (count % 2 == 0) begin
      wait_capture_done();
      capture_check(0, 0, 0, 32, 1);
      capture_check(1, 1, 0, 16, 16);
    end else begin
      read_status(status);
      if (status[3:1] != 3'b100)
        fail($sformatf("STATUS %h after a strobe: the capture restarted after presetn", status));
    end
    reg_expect(ADDR_CODE_ERR, flags_before, 32'hFFFF);
  endtask

  // ==========================================================================
  // Run: contention
  // ==========================================================================
  // Strobes every four edges read the row being written. Each strobe in
  // flight may use the old or the new row. The row is written at one instant,
  // so the strobes in flight use the old row up to some strobe and the new one
  // after it, and every such split point is tried.
  task automatic write_against_strobes(int t, int row, int strobes);
    logic [255:0] data;
    int           k;
    int           first_either;
    int           last_either;
    int           compared;
    int           fits;
    int           total;
    bit           ok;
    data = random_row();
    stage_row(data);
    reg_write(ADDR_TABLE_ADDR, {19'h0, 3'd0, 2'(t), 8'(row)});
    k = phase_edge(edge_count + 4, 0);
    for (int i = 0; i < strobes; i++)
      sync_plan[k + 4 * i] = 1'b1;
    first_either = either_edge.size();
    commit_row(t, row, data);
    last_either = either_edge.size();
    if (apb_last_edge + 1 >= k + 4 * strobes)
      fail($sformatf("bench: TABLE_WRITE of table %0d row %0d outlasted its strobes", t, row));
    wait_edge(k + 4 * strobes + 150);
    if (last_either == first_either) begin
      fail($sformatf("bench: no strobe met the write of table %0d row %0d", t, row));
      return;
    end
    fits = 0;
    total   = 0;
    for (int a = first_either; a <= last_either; a++) begin
      override_kind      = OVERRIDE_EITHER;
      override_threshold = (a < last_either) ? either_edge[a] : either_edge[last_either - 1] + 1;
      ok = outputs_match(either_edge[first_either] + 20, either_edge[last_either - 1] + 90, compared);
      if (compared > total)
        total = compared;
      if (ok && compared > 0)
        fits++;
    end
    override_kind = OVERRIDE_NONE;
    if (fits == 0)
      fail($sformatf("table %0d row %0d: outputs around the write fit no split of %0d strobes in flight between the old and new row",
                     t, row, last_either - first_either));
    else
      note($sformatf("table %0d row %0d: %0d strobes in flight, %0d split points fit %0d outputs",
                     t, row, last_either - first_either, fits, total));
  endtask

  task automatic test_contention();
    logic [255:0] data;
    logic [31:0]  word;
    int           k;
    int           n;
    start_up();
    random_tables(8);
    random_traffic_start(32'h0303_0303);

    // writes against strobes every four edges, with the frame moved by one
    // to three edges between episodes so that the write meets the strobe
    // grid at every offset
    for (int episode = 0; episode < 8; episode++) begin
      write_against_strobes(episode % 4, 3, 48);
      table_check(episode % 4, 3, episode % 8);
      k = phase_edge(edge_count + 16, 1 + episode % 3);
      sync_plan[k] = 1'b1;
      wait_edge(k + 100);
      strobe_at_phase(0);
      wait_edge(edge_count + 120);
      to_drive_point();
    end

    // writes held off by strobes on consecutive edges
    for (int episode = 0; episode < 3; episode++) begin
      data = random_row();
      stage_row(data);
      reg_write(ADDR_TABLE_ADDR, {19'h0, 3'd0, 2'(episode), 8'd3});
      n = edge_count + 4;
      for (int i = 0; i < 60; i++)
        sync_plan[n + i] = 1'b1;
      commit_row(episode, 3, data);
      if (apb_last_edge < n + 60)
        fail($sformatf("TABLE_WRITE completed at edge %0d during strobes on consecutive edges (%0d to %0d)",
                       apb_last_edge, n, n + 59));
      wait_edge(n + 200);
      strobe_at_phase(0);
      wait_edge(edge_count + 150);
      to_drive_point();
      table_check(episode, 3, 2);
    end

    // reads of the strobed row while strobes arrive four apart
    k = phase_edge(edge_count + 16, 0);
    for (int i = 0; i < 400; i++)
      sync_plan[k + 4 * i] = 1'b1;
    wait_edge(k);
    to_drive_point();
    for (int t = 0; t < 4; t++)
      for (int w = 0; w < 8; w++)
        table_check(t, 3, w);
    wait_edge(k + 1600);
    to_drive_point();

    // and on consecutive edges, which hold the read off
    for (int t = 0; t < 4; t++) begin
      reg_write(ADDR_TABLE_ADDR, {19'h0, 3'(7 - t), 2'(t), 8'd3});
      n = edge_count + 4;
      for (int i = 0; i < 60; i++)
        sync_plan[n + i] = 1'b1;
      reg_read(ADDR_TABLE_READ, word);
      if (word !== table_value[t][3][32*(7-t) +: 32])
        fail($sformatf("TABLE_READ during consecutive strobes, table %0d: expected %h, seen %h",
                       t, table_value[t][3][32*(7-t) +: 32], word));
      if (apb_last_edge < n + 60)
        fail($sformatf("TABLE_READ completed at edge %0d during strobes on consecutive edges (%0d to %0d)",
                       apb_last_edge, n, n + 59));
      wait_edge(n + 100);
      to_drive_point();
    end
    strobe_at_phase(0);
    wait_edge(edge_count + 150);
    to_drive_point();
  endtask

  // ==========================================================================
  // Run: cap_start
  // ==========================================================================
  typedef struct {
    int          buffer;
    int          half;
    int          sample;
    logic [31:0] word;
  } cap_word_t;

  cap_word_t  cap_words [$];
  int         status_setups [$];
  logic [3:0] status_values [$];
  int         start_setup       = 0;
  int         start_done        = 0;
  bit         start_error       = 1'b0;
  int         start_waits       = 0;
  int         start_a           = -1;
  int         starts_third      = 0;
  int         starts_fourth     = 0;
  int         starts_later      = 0;
  int         meets [3]         = '{default: 0};
  int         bs_reference_edge = 0;
  realtime    bs_reference_time = 0.0;

  // Read-back words launched before this edge are not specified
  int         cap_valid_from    = -(1 << 30);

  function automatic logic [31:0] random_states();
    logic [31:0] states;
    for (int b = 0; b < 4; b++)
      states[8*b +: 8] = 8'($urandom_range(3, 0));
    return states;
  endfunction

  // clk_d4 rises planned on the settled frame, and rises seen at the port
  function automatic int d4_rise_planned(int after, int n);
    int k;
    int found;
    k     = after;
    found = 0;
    while (found < n) begin
      k++;
      if (mod4(k - m_origin) == 2)
        found++;
    end
    return k;
  endfunction

  function automatic int launch_position(int edge_number);
    int i;
    i = launches.size() - 1;
    while (i >= 0 && launches[i] > edge_number)
      i--;
    return i;
  endfunction

  function automatic int d4_rise_seen(int after, int n);
    int i;
    i = launch_position(after) + n;
    if (i < 0 || i >= launches.size())
      return -1;
    return launches[i];
  endfunction

  // clk_bs edge count at the pclk rising edge ahead edges after the last one
  function automatic int pclk_edge_count(int ahead);
    real     bs_period;
    realtime at;
    bs_period = (rise_time - bs_reference_time) / real'(edge_count - bs_reference_edge);
    at        = pclk_time + ahead * pclk_period;
    return edge_count + int'($floor((at - rise_time) / bs_period));
  endfunction

  // First pclk rising edge, counted ahead of the last one, after which the
  // clk_d4 edge target is the n-th on the settled frame
  function automatic int meeting_edge(int target, int n);
    int count;
    for (int ahead = 2; ahead < 400; ahead++) begin
      count = pclk_edge_count(ahead);
      if (count >= target - 4 * n && count <= target - 4 * n + 3)
        return ahead;
      if (count > target)
        break;
    end
    return -1;
  endfunction

  // pclk rising edges after clk_bs edge from, up to the one that saw edge to
  function automatic int pclk_edges_between(int from, int to);
    int count;
    count = 0;
    for (int i = pclk_rises.size() - 1; i >= 0; i--) begin
      if (pclk_rises[i] < from)
        break;
      if (pclk_rises[i] <= to)
        count++;
    end
    return count;
  endfunction

  // Capture read-back
  task automatic cap_read_words(int buffer, int half, int first, int count, int stride);
    cap_word_t entry;
    entry.buffer = buffer;
    entry.half   = half;
    for (int i = 0; i < count && first + i * stride < CAPTURE_SAMPLES; i++) begin
      entry.sample = first + i * stride;
      reg_write(ADDR_CAP_ADDR, {22'h0, 1'(half), 1'(buffer), 8'(entry.sample)});
      reg_read(ADDR_CAP_READ, entry.word);
      cap_words.push_back(entry);
    end
  endtask

  task automatic cap_read_sparse(int head, int stride);
    cap_read_words(0, 0, 0, head, 1);
    cap_read_words(1, 1, 0, head, 1);
    for (int c = 0; c < 4; c++) begin
      cap_read_words(c / 2, c % 2, head + $urandom_range(stride - 1, 0), CAPTURE_SAMPLES, stride);
      cap_read_words(c / 2, c % 2, CAPTURE_SAMPLES - 1, 1, 1);
    end
  endtask

  // Words read back that differ from the outputs launched after clk_d4 edge a
  function automatic int cap_mismatches(int a);
    int           base;
    int           launch;
    int           count;
    cap_word_t    entry;
    logic [127:0] beams_out;
    if (a < 0 || !out_index.exists(a))
      return -1;
    base  = out_index[a] + 1;
    count = 0;
    foreach (cap_words[i]) begin
      entry = cap_words[i];
      if (base + entry.sample >= launches.size())
        return -1;
      launch    = launches[base + entry.sample];
      if (launch < cap_valid_from)
        continue;
      beams_out = out_value[launch];
      if (beams_out[32 * (2 * entry.buffer + entry.half) +: 32] !== entry.word)
        count++;
    end
    return count;
  endfunction

  // STATUS
  task automatic status_log(output logic [31:0] status);
    read_status(status);
    status_setups.push_back(apb_setup_edge);
    status_values.push_back(status[3:0]);
  endtask

  task automatic cap_state_hold(logic [2:0] state, int reads, string what);
    logic [31:0] status;
    for (int i = 0; i < reads; i++) begin
      read_status(status);
      if (status[3:0] !== {state, 1'b0}) begin
        fail($sformatf("%s: STATUS %h, expected %h", what, status[3:0], {state, 1'b0}));
        return;
      end
    end
  endtask

  // The logged reads against a capture started on clk_d4 edge a. The change
  // at edge A+256 reaches pclk two or three cycles later, and the bits pass
  // separate synchronizers, so a read set up on the second or third pclk
  // edge after it may show RUNNING, DONE, both or none.
  function automatic string status_problem(int a);
    int         last;
    int         order;
    bit         done_seen;
    bit         stopped;
    bit         late_read;
    logic [3:0] value;
    if (out_index[a] + CAPTURE_SAMPLES >= launches.size())
      return "edge A+256 was never launched";
    last      = launches[out_index[a] + CAPTURE_SAMPLES];
    done_seen = 1'b0;
    stopped   = 1'b0;
    late_read = 1'b0;
    foreach (status_values[i]) begin
      value = status_values[i];
      order = (status_setups[i] < last) ? 0 : pclk_edges_between(last, status_setups[i]);
      if (value[STATUS_CORE_RESET] || value[STATUS_CAP_ARMED])
        return $sformatf("STATUS %h set up %0d pclk edges after edge A+256", value, order);
      if (order <= 1 && value[3:1] != 3'b010)
        return $sformatf("STATUS %h set up %0d pclk edges after edge A+256, CAP_RUNNING alone expected", value, order);
      if (order >= 4 && value[3:1] != 3'b100)
        return $sformatf("STATUS %h set up %0d pclk edges after edge A+256, CAP_DONE alone expected", value, order);
      if ((done_seen && !value[STATUS_CAP_DONE]) || (stopped && value[STATUS_CAP_RUNNING]))
        return $sformatf("STATUS %h set up %0d pclk edges after edge A+256, after a read with %s", value, order,
                         done_seen ? "CAP_DONE" : "CAP_RUNNING clear");
      done_seen = done_seen || value[STATUS_CAP_DONE];
      stopped   = stopped || !value[STATUS_CAP_RUNNING];
      late_read = late_read || order >= 4;
    end
    if (!late_read)
      return "bench: no STATUS read four pclk edges after edge A+256";
    return "";
  endfunction

  // Start by register write
  task automatic cap_start_write(logic [31:0] data = 32'h3);
    logic [31:0] rdata;
    apb_access(1'b1, ADDR_CAP_CTRL | 12'($urandom_range(3, 0)), data, rdata, start_error, start_waits);
    start_setup = apb_setup_edge;
    start_done  = apb_last_edge;
  endtask

  task automatic cap_start_accepted(string what);
    if (start_error)
      fail($sformatf("%s: start ended with pslverr", what));
    if (start_waits == 0)
      fail($sformatf("%s: start completed without waiting for clk_d4", what));
    cap_state = CAP_STARTED;
  endtask

  function automatic logic [31:0] start_only();
    return ($urandom & 32'hFFFF_FFFC) | 32'h2;
  endfunction

  // pclk edges from the 3rd and the 4th clk_d4 edge after a setup phase to
  // a completion, one of which must be the 5th or 6th
  function automatic bit arm_timing(int setup, int done_edge, output int third_order, output int fourth_order);
    int third;
    int fourth;
    third        = d4_rise_seen(setup, 3);
    fourth       = d4_rise_seen(setup, 4);
    third_order  = (third < 0) ? -1 : pclk_edges_between(third, done_edge);
    fourth_order = (fourth < 0) ? -1 : pclk_edges_between(fourth, done_edge);
    return third_order == 5 || third_order == 6 || fourth_order == 5 || fourth_order == 6;
  endfunction

  // A refused arm or start has the wait states of an accepted one
  task automatic cap_arm_refused(logic [31:0] data, string what);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    int          third_order;
    int          fourth_order;
    apb_access(1'b1, ADDR_CAP_CTRL | 12'($urandom_range(3, 0)), data, rdata, error, waits);
    if (!error)
      fail($sformatf("%s ended without pslverr", what));
    if (!arm_timing(apb_setup_edge, apb_last_edge, third_order, fourth_order))
      fail($sformatf("%s completed on pclk edge %0d after the 3rd and %0d after the 4th clk_d4 edge after its setup phase, not the 5th or 6th",
                     what, third_order, fourth_order));
  endtask

  task automatic cap_running_refusals(string what);
    reg_refused(1'b0, ADDR_CAP_READ, 0, {what, ", CAP_READ while running"});
    cap_arm_refused(32'h3, {what, ", start while running"});
    cap_arm_refused(32'h1, {what, ", arm while running"});
    reg_write(ADDR_CAP_CTRL, start_only());
  endtask

  // Logs STATUS until CAP_DONE has been read three times
  task automatic cap_watch(string what, int refuse_at, bit keep_log = 1'b0);
    logic [31:0] status;
    int          done_reads;
    if (!keep_log) begin
      status_setups.delete();
      status_values.delete();
    end
    done_reads = 0;
    for (int i = 0; i < 200 && done_reads < 3; i++) begin
      if (i == refuse_at)
        cap_running_refusals(what);
      status_log(status);
      if (status[STATUS_CAP_DONE])
        done_reads++;
    end
    if (done_reads == 0)
      fail($sformatf("%s: CAP_DONE never read", what));
    cap_state = CAP_DONE;
  endtask

  // Finds A among the allowed clk_d4 edges from the read-back, then checks
  // pready and STATUS against it. A later_limit also allows the edges after
  // the fourth up to that clk_bs edge.
  task automatic cap_start_judge(string what, int setup, int done_edge, bit check_ready, int later_limit = 0);
    int    rise;
    int    order;
    string problem;
    string first_problem;
    first_problem = "";
    start_a       = -1;
    for (int n = 3; n <= 40; n++) begin
      rise = d4_rise_seen(setup, n);
      if (rise < 0 || (n > 4 && rise > later_limit))
        break;
      if (cap_mismatches(rise) != 0)
        continue;
      problem = "";
      order   = 0;
      if (check_ready) begin
        order = pclk_edges_between(rise, done_edge);
        if (order != 5 && order != 6)
          problem = $sformatf("the access completed on pclk edge %0d after A, not on the 5th or 6th", order);
      end
      if (problem == "")
        problem = status_problem(rise);
      if (problem == "") begin
        start_a = rise;
        if (n == 3)
          starts_third++;
        else if (n == 4)
          starts_fourth++;
        else
          starts_later++;
        note($sformatf("%s: A is clk_d4 edge %0d after the setup phase (clk_bs edge %0d), %0d words read back%s",
                       what, n, rise, cap_words.size(),
                       check_ready ? $sformatf(", completion %0d pclk edges after A", order) : ""));
        return;
      end
      if (first_problem == "")
        first_problem = $sformatf("with A the clk_d4 edge %0d after the setup phase, %s", n, problem);
    end
    if (first_problem != "") begin
      fail({what, ": ", first_problem});
      return;
    end

    // no allowed A explains the words
    for (int n = 1; n <= 24; n++) begin
      rise = d4_rise_seen(setup, n);
      if (cap_mismatches(rise) == 0) begin
        fail($sformatf("%s: the buffers hold the outputs after clk_d4 edge %0d after the setup phase, not after the 3rd or 4th",
                       what, n));
        return;
      end
    end
    fail($sformatf("%s: the buffers match no start near the setup phase (%0d and %0d of %0d words differ for A the 3rd and 4th clk_d4 edge)",
                   what, cap_mismatches(d4_rise_seen(setup, 3)), cap_mismatches(d4_rise_seen(setup, 4)), cap_words.size()));
  endtask

  // Moves the clk_d4 grid against pclk by zero to three clk_bs periods
  task automatic frame_shuffle();
    strobe_at_phase($urandom_range(3, 0));
    wait_edge(edge_count + 64);
    pclk_cycles($urandom_range(3, 1));
  endtask

  // A start cut by presetn drop pclk cycles after its setup phase, before it
  // can complete
  task automatic cap_start_abandoned(int drop, output int setup, output int fall);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b1;
    paddr   = ADDR_CAP_CTRL;
    pwdata  = 32'h3;
    @(posedge pclk);
    setup = edge_count;
    #2ns;
    penable = 1'b1;
    for (int i = 0; i < drop; i++) begin
      #6ns;
      if (pready === 1'b1)
        fail($sformatf("start completed %0d pclk cycles after its setup phase", i + 1));
      @(posedge pclk);
      #2ns;
    end
    presetn       = 1'b0;
    fall          = edge_count;
    psel          = 1'b0;
    penable       = 1'b0;
    pending_value = '0;
    pending_next  = '0;
    pclk_cycles(6);
    presetn = 1'b1;
    pclk_cycles(1);
  endtask

  // Either outcome of a start cut by presetn, but never a late or wrong one
  task automatic cap_presetn_outcome(string what, int setup, int fall, int previous_a);
    logic [31:0] status;
    bit          started;
    int          fourth;
    status_setups.delete();
    status_values.delete();
    started = 1'b0;
    for (int i = 0; i < 60; i++) begin
      status_log(status);
      if (status[STATUS_CAP_RUNNING])
        started = 1'b1;
    end
    fourth = d4_rise_seen(setup, 4);
    cap_words.delete();
    cap_read_sparse(8, 32);
    if (started) begin
      cap_state = CAP_DONE;
      cap_start_judge(what, setup, 0, 1'b0);
      return;
    end
    if (fall >= fourth)
      fail($sformatf("%s: presetn fell after clk_bs edge %0d, the 4th clk_d4 edge after the setup phase, yet no capture started",
                     what, fourth));
    foreach (status_values[i])
      if (status_values[i] != 4'b1000) begin
        fail($sformatf("%s: STATUS %h with no capture started", what, status_values[i]));
        break;
      end
    if (cap_mismatches(previous_a) != 0)
      fail($sformatf("%s: %0d words of the capture before presetn changed", what, cap_mismatches(previous_a)));
    note($sformatf("%s: presetn %0d clk_bs edges after the setup phase, no capture started", what, fall - setup));
  endtask

  // Capture requests while rst_n is low
  task automatic cap_reset_checks(string what);
    logic [31:0] status;
    wait_status(STATUS_CORE_RESET, 1'b1, 6, {what, ", rst_n low"});
    pclk_cycles(3);
    read_status(status);
    if (status[3:0] != 4'b0001)
      fail($sformatf("%s: STATUS %h while rst_n is low", what, status[3:0]));
    reg_refused(1'b1, ADDR_CAP_CTRL, 32'h3, {what, ", start in reset"}, 1'b1);
    reg_refused(1'b1, ADDR_CAP_CTRL, 32'h1, {what, ", arm in reset"}, 1'b1);
    pclk_cycles(2);
  endtask

  // Releases rst_n and polls STATUS until CORE_RESET falls, with the capture
  // state clear
  task automatic cap_reset_release(string what);
    logic [31:0] status;
    int          polls;
    core_reset_high();
    to_drive_point();
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_CORE_RESET] && polls < 40);
    if (status[3:0] != 4'b0000)
      fail($sformatf("%s: STATUS %h when CORE_RESET fell", what, status[3:0]));
  endtask

  // A start or arm planned so that the running capture enters DONE on the
  // n-th clk_d4 edge after its setup phase. The plan takes the running
  // capture's A as the 3rd edge after its own setup phase and brings its end
  // in line with a pclk edge by holds from strobes.
  task automatic cap_end_meeting(string what, logic [31:0] data, int n);
    logic [31:0] status;
    int          setup_before;
    int          done_before;
    int          third;
    int          hold;
    int          seen;
    int          end_edge;
    int          ahead;
    int          planned_count;
    realtime     planned_time;
    int          third_order;
    int          fourth_order;
    frame_shuffle();
    cap_start_write();
    cap_start_accepted({what, ", capture before it"});
    setup_before = start_setup;
    done_before  = start_done;
    third        = d4_rise_planned(setup_before, 3);
    status_setups.delete();
    status_values.delete();

    // holds that bring the end in line
    hold = -1;
    for (int h = 0; h < 12 && hold < 0; h++)
      if (meeting_edge(third + 4 * CAPTURE_SAMPLES + h, n) >= 0)
        hold = h;
    if (hold < 0) begin
      fail($sformatf("bench: %s, no hold brings the end in line with pclk", what));
      return;
    end
    for (int rest = hold; rest > 0; rest -= 3) begin
      strobe_at_phase((rest < 3) ? rest : 3, 16);
      wait_edge(edge_count + 32);
    end

    // end of the capture on the settled frame
    seen = 0;
    foreach (d4_rises[i])
      if (d4_rises[i] > third)
        seen++;
    end_edge = d4_rise_planned(edge_count, CAPTURE_SAMPLES - seen);
    to_drive_point();
    ahead = meeting_edge(end_edge, n);
    if (ahead < 0) begin
      fail($sformatf("bench: %s, no pclk edge has clk_d4 edge %0d as its %0d-th", what, end_edge, n));
      return;
    end
    planned_time  = pclk_time + ahead * pclk_period;
    planned_count = pclk_edge_count(ahead);
    while (planned_time - pclk_time > 2.5 * pclk_period)
      status_log(status);
    while (planned_time - pclk_time > 1.5 * pclk_period)
      pclk_cycles(1);

    cap_start_write(data);
    if (start_setup != planned_count)
      fail($sformatf("bench: %s set up after clk_bs edge %0d, planned %0d", what, start_setup, planned_count));
    if (!arm_timing(start_setup, start_done, third_order, fourth_order))
      fail($sformatf("%s completed on pclk edge %0d after the 3rd and %0d after the 4th clk_d4 edge after its setup phase, not the 5th or 6th",
                     what, third_order, fourth_order));

    // refused: the running capture ends as if nothing happened
    if (start_error) begin
      cap_watch(what, -1, 1'b1);
      cap_words.delete();
      cap_read_sparse(8, 32);
      cap_start_judge({what, ", capture before it"}, setup_before, done_before, 1'b1);
      cap_state_hold(3'b100, 2, {what, ", refused"});
      if (start_a >= 0)
        note($sformatf("%s: refused, the capture entered DONE on clk_d4 edge %0d after the access's setup phase",
                       what, launch_position(launches[out_index[start_a] + CAPTURE_SAMPLES]) - launch_position(start_setup)));
      return;
    end

    // accepted: only by an access acted on after the edge that ends the capture
    if (n == 4)
      fail($sformatf("%s: accepted, though acted on at or before the edge on which the capture enters DONE", what));
    if (!data[1]) begin
      note($sformatf("%s: accepted, as an arm acted on at the 4th clk_d4 edge may be", what));
      cap_state = CAP_ARMED;
      wait_status(STATUS_CAP_ARMED, 1'b1, 4, {what, ", accepted"});
      strobe_at_phase(0, 24);
      wait_capture_done();
      capture_check(0, 0, 0, 8, 1);
      return;
    end
    cap_state = CAP_STARTED;
    cap_watch(what, -1);
    cap_words.delete();
    cap_read_sparse(8, 32);
    cap_start_judge(what, start_setup, start_done, 1'b1);
    if (start_a >= 0 && start_a == d4_rise_seen(start_setup, 3))
      fail($sformatf("%s: accepted on the 3rd clk_d4 edge after its setup phase, at or before the edge on which the capture enters DONE", what));
  endtask

  task automatic test_cap_start();
    int    setups_before;
    int    planned;
    int    k;
    int    strobe_edge;
    int    relative;
    int    setup;
    int    fall;
    int    previous_a;
    string what;
    start_up();
    bs_reference_edge = edge_count;
    bs_reference_time = rise_time;
    random_tables(4);
    random_traffic_start(random_states());

    // START without ARM from IDLE
    reg_write(ADDR_CAP_CTRL, start_only());
    cap_state_hold(3'b000, 6, "START without ARM from IDLE");

    // first start since rst_n, refusals while running, whole read-back
    frame_shuffle();
    cap_start_write();
    cap_start_accepted("first start");
    cap_watch("first start", $urandom_range(8, 1));
    strobe_at_phase($urandom_range(3, 0), 16);
    wait_edge(edge_count + 64);
    to_drive_point();
    cap_state_hold(3'b100, 3, "strobe after a capture started by register write");
    cap_words.delete();
    for (int c = 0; c < 4; c++)
      cap_read_words(c / 2, c % 2, 0, CAPTURE_SAMPLES, 1);
    cap_start_judge("first start", start_setup, start_done, 1'b1);

    // start from DONE with strobes through the capture, some inside the restart window
    pending_write(random_states());
    frame_shuffle();
    setups_before = apb_setups;
    fork
      cap_start_write();
      begin
        wait (apb_setups != setups_before);
        planned = d4_rise_planned(apb_setup_edge, 4);
        k = planned + 4 * $urandom_range(40, 8) + $urandom_range(3, 0);
        sync_plan[k] = 1'b1;
        sync_plan[k + $urandom_range(RESTART_EDGES, 1)] = 1'b1;
        sync_plan[planned + 4 * $urandom_range(150, 100) + $urandom_range(3, 0)] = 1'b1;
        sync_plan[planned + 4 * $urandom_range(240, 190) + $urandom_range(3, 0)] = 1'b1;
        sync_plan[planned + 4 * 253 + $urandom_range(7, 0)] = 1'b1;
      end
    join
    cap_start_accepted("start with strobes during the capture");
    cap_watch("start with strobes during the capture", -1);
    cap_words.delete();
    cap_read_words(0, 0, 0, CAPTURE_SAMPLES, 1);
    cap_read_sparse(0, 16);
    cap_start_judge("start with strobes during the capture", start_setup, start_done, 1'b1);

    // a strobe in the clk_d4 cycle before, of or after A
    for (int attempt = 0; attempt < 16; attempt++) begin
      if (attempt >= 8 && meets[0] > 0 && meets[1] > 0 && meets[2] > 0)
        break;
      what = $sformatf("start met by a strobe, attempt %0d", attempt);
      pending_write(random_states());
      frame_shuffle();
      setups_before = apb_setups;
      fork
        cap_start_write();
        begin
          wait (apb_setups != setups_before);
          strobe_edge = d4_rise_planned(apb_setup_edge, 2 + attempt % 4) + $urandom_range(3, 0);
          sync_plan[strobe_edge] = 1'b1;
        end
      join
      cap_start_accepted(what);
      cap_watch(what, -1);
      cap_words.delete();
      cap_read_sparse(8, 32);
      cap_start_judge(what, start_setup, start_done, 1'b1);
      if (start_a >= 0) begin
        relative = launch_position(strobe_edge) - out_index[start_a];
        note($sformatf("%s: strobe at clk_bs edge %0d, %0d clk_d4 cycles from A", what, strobe_edge, relative));
        if (relative >= -1 && relative <= 1)
          meets[relative + 1]++;
      end
    end
    if (meets[0] == 0 || meets[1] == 0 || meets[2] == 0)
      fail($sformatf("bench: strobes met the cycle before A %0d times, A's own %0d and the one after %0d",
                     meets[0], meets[1], meets[2]));

    // plain arm from DONE, refusals while ARMED, a strobe start, refusals while RUNNING
    arm_capture();
    wait_status(STATUS_CAP_ARMED, 1'b1, 4, "after an arm from DONE");
    cap_arm_refused(32'h3, "start while armed");
    cap_arm_refused(32'h1, "arm while armed");
    reg_refused(1'b0, ADDR_CAP_READ, 0, "CAP_READ while armed");
    reg_write(ADDR_CAP_CTRL, start_only());
    cap_state_hold(3'b001, 8, "refused start while armed");
    k = phase_edge(edge_count + 16, $urandom_range(3, 0));
    sync_plan[k] = 1'b1;
    wait_edge(k + LAUNCH_DELAY + 8);
    to_drive_point();
    wait_status(STATUS_CAP_RUNNING, 1'b1, 4, "after the start strobe");
    cap_arm_refused(32'h3, "start while running after a strobe");
    cap_arm_refused(32'h1, "arm while running after a strobe");
    reg_refused(1'b0, ADDR_CAP_READ, 0, "CAP_READ while running after a strobe");
    reg_write(ADDR_CAP_CTRL, start_only());
    reg_expect(ADDR_STATUS, 32'h4, 32'hF);
    wait_capture_done();
    capture_check(0, 0, 0, 16, 1);
    capture_check(0, 1, 1, 32, 8);
    capture_check(1, 0, 2, 32, 8);
    capture_check(1, 1, 3, 32, 8);
    capture_check(1, 1, 255, 1, 1);

    // start from a DONE reached by a strobe start
    reg_write(ADDR_CAP_CTRL, start_only());
    cap_state_hold(3'b100, 4, "START without ARM from DONE");
    frame_shuffle();
    cap_start_write();
    cap_start_accepted("start after a strobe capture");
    cap_watch("start after a strobe capture", $urandom_range(8, 1));
    cap_words.delete();
    cap_read_sparse(16, 16);
    cap_start_judge("start after a strobe capture", start_setup, start_done, 1'b1);

    // a start and an arm acted on where a capture enters DONE, and a start
    // in its last clk_d4 cycle
    cap_end_meeting("start on the edge that ends a capture", 32'h3, 3);
    cap_end_meeting("arm on the edge that ends a capture", 32'h1, 3);
    cap_end_meeting("start in the last cycle of a capture", 32'h3, 4);

    // presetn during the access at its setup phase, with clk_d4 moved by one
    // clk_bs period each time, then one cycle later
    for (int attempt = 0; attempt < 5; attempt++) begin
      if (start_a >= 0)
        previous_a = start_a;
      strobe_at_phase(1);
      wait_edge(edge_count + 64);
      pclk_cycles(1);
      cap_start_abandoned(attempt / 4, setup, fall);
      cap_presetn_outcome($sformatf("presetn %0d cycles into a start, attempt %0d", attempt / 4, attempt),
                          setup, fall, previous_a);
    end

    // presetn after A, so the capture must have started
    if (start_a >= 0)
      previous_a = start_a;
    frame_shuffle();
    cap_start_abandoned($urandom_range(4, 2), setup, fall);
    cap_presetn_outcome("presetn late in a start", setup, fall, previous_a);

    // start in the first cycle after presetn, the one that begins with the
    // first pclk rising edge after presetn rises
    frame_shuffle();
    presetn       = 1'b0;
    pending_value = '0;
    pending_next  = '0;
    pclk_cycles(6);
    presetn = 1'b1;
    pclk_cycles(1);
    cap_start_write();
    cap_start_accepted("start in the first cycle after presetn");
    cap_watch("start in the first cycle after presetn", -1);
    cap_words.delete();
    cap_read_sparse(8, 32);
    cap_start_judge("start in the first cycle after presetn", start_setup, start_done, 1'b1);

    // rst_n before A
    frame_shuffle();
    setups_before = apb_setups;
    fork
      cap_start_write();
      begin
        wait (apb_setups != setups_before);
        fall = $urandom_range(d4_rise_planned(apb_setup_edge, 3) - 1, apb_setup_edge + 1);
        wait_edge(fall - 1);
        core_reset_low();
      end
    join
    if (!start_error)
      fail("start with rst_n falling before A ended without pslverr");
    cap_reset_checks("rst_n before A");
    cap_reset_release("rst_n before A");
    cap_state_hold(3'b000, 4, "after rst_n fell before A");
    strobe_at_phase(0, 24);
    wait_edge(edge_count + 64);
    to_drive_point();
    cap_state_hold(3'b000, 4, "strobe after rst_n fell before A");

    // rst_n after A, then a start in the first cycle served after rst_n
    frame_shuffle();
    setups_before = apb_setups;
    fork
      cap_start_write();
      begin
        wait (apb_setups != setups_before);
        fall = d4_rise_planned(apb_setup_edge, 4) + $urandom_range(3, 1);
        wait_edge(fall - 1);
        core_reset_low();
      end
    join
    if (!start_error)
      fail("start with rst_n falling after A ended without pslverr");
    cap_reset_checks("rst_n after A");
    cap_reset_release("rst_n after A");
    cap_start_write();
    cap_start_accepted("start in the first cycle after rst_n");
    cap_watch("start in the first cycle after rst_n", -1);
    cap_words.delete();
    cap_read_sparse(16, 8);
    cap_valid_from = m_reset_origin + LAUNCH_DELAY + 4 * FIRST_VALID_OUTPUT;
    cap_start_judge("start in the first cycle after rst_n", start_setup, start_done, 1'b1, cap_valid_from);
    cap_valid_from = -(1 << 30);
    strobe_at_phase(0, 24);
    wait_edge(edge_count + 200);
    to_drive_point();

    note($sformatf("starts acted on at the 3rd clk_d4 edge %0d times, the 4th %0d, later %0d, strobes in the cycles before, of and after A %0d, %0d, %0d",
                   starts_third, starts_fourth, starts_later, meets[0], meets[1], meets[2]));
  endtask

  // ==========================================================================
  // Run selection and verdict
  // ==========================================================================
  initial begin : watchdog
    int limit_us;
    limit_us = 400;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0d us in test %s", limit_us, test_name);
    $finish;
  end

  initial begin : main
    elements = 16;
    beams    = 4;
    taps1    = N1;
    taps2    = 15;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (table_known[t, row])
      table_known[t][row] = 1'b0;
    foreach (hist_edge[i])
      hist_edge[i] = -1;
    note($sformatf("test %s, seed %0d", test_name, seed));

    case (test_name)
      "workload":      test_workload();
      "switch":        test_switch();
      "phase":         test_phase();
      "apb":           test_apb();
      "capture":       test_capture();
      "codes":         test_codes();
      "rst_core":      test_rst_core();
      "rst_handshake": test_rst_handshake();
      "rst_apb_odd":   test_rst_apb(1);
      "rst_apb_even":  test_rst_apb(2);
      "contention":    test_contention();
      "cap_start":     test_cap_start();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    wait_edge(edge_count + 8);
    note($sformatf("%0d outputs checked against the model, %0d not predictable, %0d listed outputs checked",
                   model_checked, model_unknown, case_checked));
    if (model_checked + case_checked < 100)
      fail("fewer than 100 outputs were checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
