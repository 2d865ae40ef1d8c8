// ============================================================================
// gating_tb.sv
// Clock gate edge counts of uaru_dbf
// ============================================================================

module gating_tb;
  timeunit 1ns;
  timeprecision 1fs;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDR_STATUS       = 12'h004;
  localparam logic [11:0] ADDR_PENDING      = 12'h010;
  localparam logic [11:0] ADDR_STROBE_COUNT = 12'h014;
  localparam logic [11:0] ADDR_TABLE_ADDR   = 12'h020;
  localparam logic [11:0] ADDR_TABLE_WRITE  = 12'h024;
  localparam logic [11:0] ADDR_TABLE_READ   = 12'h028;
  localparam logic [11:0] ADDR_STAGE0       = 12'h040;
  localparam logic [11:0] ADDR_CAP_CTRL     = 12'h060;
  localparam logic [11:0] ADDR_CAP_ADDR     = 12'h064;
  localparam logic [11:0] ADDR_CAP_READ     = 12'h068;

  localparam int STATUS_CORE_RESET          = 0;
  localparam int STATUS_CAP_DONE            = 3;

  // ==========================================================================
  // Timing, in clk_bs edges unless named otherwise
  // ==========================================================================
  localparam real BS_HALF_NS                = 0.83334 / 2.0;
  localparam real P_HALF_NS                 = 5.0;
  localparam real P_START_NS                = 1.3;
  localparam real LOW_PHASE_NS              = 0.2;

  localparam int  RST_EDGES                 = 120;
  localparam int  PRESET_CYCLES             = 6;
  localparam int  QUIET_EDGES               = 48;
  localparam int  RESET_ENTRY               = 3;
  localparam int  TEST_EDGES                = 8;
  localparam int  SHIFT_EDGES               = 40;
  localparam int  CAPTURE_DELAY             = 34;
  localparam int  SAMPLES                   = 256;
  localparam int  BURST_START               = 8;
  localparam int  BURST_EDGES               = 12;
  localparam int  APB_TIMEOUT               = 100;
  localparam int  MAX_EDGES                 = 40000;
  localparam int  MAX_MESSAGES              = 20;

  // ==========================================================================
  // Gates
  // ==========================================================================
  localparam int GATES                      = 18;
  localparam int SRAM                       = 0;
  localparam int READ                       = 1;
  localparam int WEIGHTS                    = 2;
  localparam int WRITE                      = 3;
  localparam int CAPTURE                    = 16;

  function automatic int table_gate(int t, int kind);
    return 4 * t + kind;
  endfunction

  function automatic string gate_name(int g);
    if (g >= CAPTURE)
      return $sformatf("u_cap%0d.u_sram.u_gate", g - CAPTURE);
    case (g % 4)
      SRAM:    return $sformatf("u_wt%0d.u_sram.u_gate", g / 4);
      READ:    return $sformatf("u_wt%0d.u_gate_read", g / 4);
      WEIGHTS: return $sformatf("u_wt%0d.u_gate_weights", g / 4);
      default: return $sformatf("u_wt%0d.u_gate_write", g / 4);
    endcase
  endfunction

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
  // Clocks
  // ==========================================================================
  always #(BS_HALF_NS) clk_bs = !clk_bs;

  initial begin
    #(P_START_NS);
    forever #(P_HALF_NS) pclk = !pclk;
  end

  // ==========================================================================
  // Gated clocks
  // ==========================================================================

  // Macro clock pins and register clock nets
  wire [GATES-1:0] gated;

  assign gated[0]  = dut.u_wt0.u_sram.u_ram.clk;
  assign gated[1]  = dut.u_wt0.read_clk;
  assign gated[2]  = dut.u_wt0.weight_clk;
  assign gated[3]  = dut.u_wt0.write_clk;
  assign gated[4]  = dut.u_wt1.u_sram.u_ram.clk;
  assign gated[5]  = dut.u_wt1.read_clk;
  assign gated[6]  = dut.u_wt1.weight_clk;
  assign gated[7]  = dut.u_wt1.write_clk;
  assign gated[8]  = dut.u_wt2.u_sram.u_ram.clk;
  assign gated[9]  = dut.u_wt2.read_clk;
  assign gated[10] = dut.u_wt2.weight_clk;
  assign gated[11] = dut.u_wt2.write_clk;
  assign gated[12] = dut.u_wt3.u_sram.u_ram.clk;
  assign gated[13] = dut.u_wt3.read_clk;
  assign gated[14] = dut.u_wt3.weight_clk;
  assign gated[15] = dut.u_wt3.write_clk;
  assign gated[16] = dut.u_cap0.u_sram.u_ram.clk;
  assign gated[17] = dut.u_cap1.u_sram.u_ram.clk;

  wire [255:0] active [4];

  assign active[0] = dut.u_wt0.weights;
  assign active[1] = dut.u_wt1.weights;
  assign active[2] = dut.u_wt2.weights;
  assign active[3] = dut.u_wt3.weights;

  // Edge flags, set at rising edges and judged at the next clk_bs falling
  // edge. A rise to X counts as an edge passed and is flagged unknown.
  logic [GATES-1:0] rose    = '0;
  logic [GATES-1:0] unknown = '0;
  bit               d4_rose = 1'b0;

  for (genvar g = 0; g < GATES; g++) begin : g_watch
    always @(posedge gated[g]) begin
      rose[g] = 1'b1;
      if (gated[g] !== 1'b1)
        unknown[g] = 1'b1;
    end
  end

  always @(posedge clk_d4_out) begin
    d4_rose = 1'b1;
  end

  int edge_count = 0;
  bit shift_edge = 1'b0;

  always @(posedge clk_bs) begin
    edge_count = edge_count + 1;
    shift_edge = scan_en;
  end

  // ==========================================================================
  // Expected edges and records
  // ==========================================================================
  bit [GATES-1:0] expect_mask    [MAX_EDGES];
  bit             sync_plan      [MAX_EDGES];
  bit             weight_due     [MAX_EDGES];
  logic [31:0]    weight_rows    [MAX_EDGES];
  bit             capture_due    [MAX_EDGES];
  int             capture_sample [MAX_EDGES];

  logic [255:0]   row_data       [4][256];
  bit             row_known      [4][256];
  logic [127:0]   capture_word   [SAMPLES];
  bit             capture_seen   [SAMPLES];

  int  passed        [GATES];
  int  expected      [GATES];
  int  shift_passed  [GATES];
  int  reset_passed  [GATES];
  int  powerup_x     [GATES];
  int  powerup_last  [GATES];
  int  gate_errors   [GATES];
  bit  window_open   [GATES];
  int  window_budget [GATES];
  int  window_used   [GATES];
  int  window_edge   [GATES];

  int  shift_edges        = 0;
  int  messages           = 0;
  bit  reset_window       = 1'b1;
  bit  powerup            = 1'b1;
  bit  strict_powerup     = 1'b0;
  int  powerup_release    = -1;
  logic [GATES-1:0] last_seen = '0;
  int  frame              = 0;
  logic [31:0] pending_value = '0;
  int  strobes_since_reset = 0;

  int  table_read_errors  = 0;
  int  weight_errors      = 0;
  int  capture_errors     = 0;
  int  count_errors       = 0;
  int  apb_errors         = 0;
  int  contention_errors  = 0;
  int  order_errors       = 0;
  int  entry_errors       = 0;

  initial begin
    for (int g = 0; g < GATES; g++) begin
      passed[g]        = 0;
      expected[g]      = 0;
      shift_passed[g]  = 0;
      reset_passed[g]  = 0;
      powerup_x[g]     = 0;
      powerup_last[g]  = -1;
      gate_errors[g]   = 0;
      window_open[g]   = 1'b0;
      window_budget[g] = 0;
      window_used[g]   = 0;
      window_edge[g]   = -1;
    end
  end

  function automatic void message(string text);
    if (messages < MAX_MESSAGES)
      $display("GATING error %s", text);
    messages++;
  endfunction

  function automatic void gate_error(int g, int n, string text);
    gate_errors[g]++;
    message($sformatf("edge %0d %s %s", n, gate_name(g), text));
  endfunction

  function automatic void expect_edge(int n, int g);
    if (n >= MAX_EDGES) begin
      message($sformatf("bench: edge %0d beyond the plan", n));
      return;
    end
    expect_mask[n][g] = 1'b1;
  endfunction

  function automatic int mod4(int value);
    return ((value % 4) + 4) % 4;
  endfunction

  // Next edge of a given phase
  function automatic int phase_edge(int from, int phase);
    int k;
    k = from;
    while (mod4(k - frame) != phase)
      k++;
    return k;
  endfunction

  // A strobe reads one row per table at k+1, loads the read register at k+2
  // and the active weights at k+3, and sets a new frame at k
  function automatic void plan_strobe(int k, bit acted);
    if (k <= edge_count + 1 || k + 4 >= MAX_EDGES) begin
      message($sformatf("bench: strobe at edge %0d planned too late or too far", k));
      return;
    end
    sync_plan[k] = 1'b1;
    if (!acted)
      return;
    for (int t = 0; t < 4; t++) begin
      expect_edge(k + 1, table_gate(t, SRAM));
      expect_edge(k + 2, table_gate(t, READ));
      expect_edge(k + 3, table_gate(t, WEIGHTS));
    end
    weight_due[k + 3]  = 1'b1;
    weight_rows[k + 3] = pending_value;
    frame = k;
    strobes_since_reset++;
  endfunction

  // One access window per gate. Edges inside it beyond those planned count
  // against the budget, and the budget must be used exactly.
  function automatic void open_window(int g, int budget);
    window_open[g]   = 1'b1;
    window_budget[g] = budget;
    window_used[g]   = 0;
    window_edge[g]   = -1;
    expected[g]     += budget;
  endfunction

  function automatic void close_window(int g, string access);
    if (window_used[g] != window_budget[g])
      gate_error(g, edge_count, $sformatf("passed %0d edges for %s, expected %0d",
                                          window_used[g], access, window_budget[g]));
    window_open[g] = 1'b0;
  endfunction

  // ==========================================================================
  // Judge and drive at every clk_bs falling edge
  // ==========================================================================
  bit          rst_request    = 1'b0;
  int          rst_fall_edge  = 0;
  int          rst_rise_edge  = -1;
  logic [31:0] lfsr           = 32'h1;
  logic [2:0]  code;

  // Registers start unknown, so an X edge is counted apart, not judged,
  // until the power-up reset window has ended. With +strict_powerup only
  // the first edges, before the reset synchronizer acts, are let off.
  function automatic void judge_gate(int g, int n, bit seen, bit seen_x, bit want);
    if (seen && seen_x && (strict_powerup ? (n <= RESET_ENTRY) : powerup)) begin
      powerup_x[g]++;
      powerup_last[g] = n;
      return;
    end
    if (seen)
      passed[g]++;
    if (want)
      expected[g]++;
    if (seen && shift_edge)
      shift_passed[g]++;
    if (seen && reset_window)
      reset_passed[g]++;
    if (seen && seen_x) begin
      gate_error(g, n, "passed an unknown edge");
    end else if (seen && !want) begin
      if (window_open[g] && window_used[g] < window_budget[g]) begin
        window_used[g]++;
        window_edge[g] = n;
      end else begin
        gate_error(g, n, "passed an edge with no access");
      end
    end else if (!seen && want) begin
      gate_error(g, n, shift_edge ? "blocked an edge in shift" : "blocked an edge of an access");
    end
  endfunction

  always @(negedge clk_bs) begin : judge
    int               n;
    logic [GATES-1:0] seen;
    logic [GATES-1:0] seen_x;
    logic [GATES-1:0] want;
    bit               d4;
    logic [7:0]       row;

    n       = edge_count;
    seen    = rose;
    seen_x  = unknown;
    rose    = '0;
    unknown = '0;
    d4      = d4_rose;
    d4_rose = 1'b0;

    if (n + 8 >= MAX_EDGES) begin
      $display("GATING abort edge limit %0d reached", MAX_EDGES);
      $finish;
    end

    // Gates
    want = expect_mask[n];
    if (shift_edge)
      want = '1;
    if (shift_edge)
      shift_edges++;
    for (int g = 0; g < GATES; g++)
      judge_gate(g, n, seen[g], seen_x[g], want[g]);
    last_seen = seen;

    // Capture samples as launched on beam_out
    if (capture_due[n]) begin
      if (!d4) begin
        capture_errors++;
        message($sformatf("edge %0d: no clk_d4 edge where capture sample %0d is written", n, capture_sample[n]));
      end
      capture_word[capture_sample[n]] = beam_out;
      capture_seen[capture_sample[n]] = 1'b1;
    end

    // Active weights after a beam switch
    if (weight_due[n]) begin
      for (int b = 0; b < 4; b++) begin
        row = weight_rows[n][8*b +: 8];
        if (!row_known[b][row]) begin
          weight_errors++;
          message($sformatf("edge %0d: bench switched beam %0d to row %0d, never written", n, b, row));
        end else if (active[b] !== row_data[b][row]) begin
          weight_errors++;
          message($sformatf("edge %0d: beam %0d weights differ from row %0d", n, b, row));
        end
      end
    end

    // Inputs for edge n+1
    if (rst_n != rst_request) begin
      rst_n = rst_request;
      if (rst_request)
        rst_rise_edge = n + 1;
      else
        rst_fall_edge = n + 1;
    end
    sync_in = sync_plan[n + 1];
    for (int element = 0; element < 16; element++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      case (lfsr[2:0] % 5)
        0:       code = 3'b110;
        1:       code = 3'b111;
        2:       code = 3'b000;
        3:       code = 3'b001;
        default: code = 3'b010;
      endcase
      elem_in[3*element +: 3] = code;
    end
  end

  // ==========================================================================
  // Waits
  // ==========================================================================
  task automatic wait_edge(int n);
    while (edge_count < n)
      @(negedge clk_bs);
    #(LOW_PHASE_NS);
  endtask

  // Drive point, 2 ns after pclk
  task automatic to_drive_point();
    @(posedge pclk);
    #2ns;
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge pclk);
    #2ns;
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output bit error);
    bit ready;
    int waits;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = write ? data : 32'h0;
    @(posedge pclk);
    #2ns;
    penable = 1'b1;
    waits   = 0;
    forever begin
      #6ns;
      ready = (pready === 1'b1);
      rdata = prdata;
      error = (pslverr !== 1'b0);
      @(posedge pclk);
      #2ns;
      if (ready)
        break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        $display("GATING abort APB %s of 0x%03h: no pready after %0d cycles",
                 write ? "write" : "read", addr, waits);
        $finish;
      end
    end
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    apb(1'b1, addr, data, rdata, error);
    if (error) begin
      apb_errors++;
      message($sformatf("APB write of 0x%03h ended with pslverr", addr));
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    apb(1'b0, addr, 32'h0, data, error);
    if (error) begin
      apb_errors++;
      message($sformatf("APB read of 0x%03h ended with pslverr", addr));
    end
  endtask

  task automatic wait_status(int bit_number, bit level, string what);
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      reg_read(ADDR_STATUS, status);
      if (status[bit_number] === level)
        return;
    end
    $display("GATING abort STATUS bit %0d never read %0d (%s)", bit_number, level, what);
    $finish;
  endtask

  // ==========================================================================
  // Register-level operations
  // ==========================================================================
  function automatic logic [31:0] next_random();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return {lfsr[15:0], lfsr[31:16]} ^ 32'h5A3C_96E1;
  endfunction

  function automatic logic [255:0] random_row();
    logic [255:0] row;
    for (int i = 0; i < 8; i++)
      row[32*i +: 32] = next_random();
    return row;
  endfunction

  // A burst of strobes on consecutive edges, timed to meet a table request
  // that is launched at the next pclk edge. The APB access is held off
  // until the burst ends, so its SRAM edge falls at last + 2.
  int burst_first = 0;
  int burst_last  = 0;

  task automatic plan_burst();
    burst_first = edge_count + BURST_START;
    burst_last  = burst_first + BURST_EDGES - 1;
    for (int k = burst_first; k <= burst_last; k++)
      plan_strobe(k, 1'b1);
  endtask

  // A read has no gate of its own at acceptance, so it passes no accept
  // edge and is judged by its SRAM edge alone
  task automatic check_contention(int accept_edge, int sram_edge, string access);
    if (accept_edge >= 0 && (accept_edge < burst_first || accept_edge > burst_last)) begin
      contention_errors++;
      message($sformatf("%s accepted at edge %0d, outside the strobe burst %0d to %0d",
                        access, accept_edge, burst_first, burst_last));
    end else if (sram_edge != burst_last + 2) begin
      contention_errors++;
      message($sformatf("%s reached the SRAM at edge %0d, expected %0d after the burst",
                        access, sram_edge, burst_last + 2));
    end
  endtask

  task automatic table_write(int t, int row, logic [255:0] data, bit contend = 1'b0);
    int write_gate;
    int sram_gate;
    write_gate = table_gate(t, WRITE);
    sram_gate  = table_gate(t, SRAM);
    for (int i = 0; i < 8; i++)
      reg_write(ADDR_STAGE0 + 12'(4 * i), data[32*i +: 32]);
    reg_write(ADDR_TABLE_ADDR, {19'h0, 3'd0, 2'(t), 8'(row)});
    if (contend)
      plan_burst();
    open_window(write_gate, 1);
    open_window(sram_gate, 1);
    reg_write(ADDR_TABLE_WRITE, next_random());
    close_window(write_gate, "a TABLE_WRITE");
    close_window(sram_gate, "a TABLE_WRITE");
    if (window_edge[write_gate] >= window_edge[sram_gate]) begin
      order_errors++;
      message($sformatf("table %0d: write data loaded at edge %0d, SRAM written at edge %0d",
                        t, window_edge[write_gate], window_edge[sram_gate]));
    end
    if (contend)
      check_contention(window_edge[write_gate], window_edge[sram_gate], "TABLE_WRITE");
    row_data[t][row]  = data;
    row_known[t][row] = 1'b1;
  endtask

  task automatic table_read(int t, int row, int word, bit contend = 1'b0);
    logic [31:0] data;
    int          sram_gate;
    sram_gate = table_gate(t, SRAM);
    reg_write(ADDR_TABLE_ADDR, {19'h0, 3'(word), 2'(t), 8'(row)});
    if (contend)
      plan_burst();
    open_window(sram_gate, 1);
    reg_read(ADDR_TABLE_READ, data);
    close_window(sram_gate, "a TABLE_READ");
    if (contend)
      check_contention(-1, window_edge[sram_gate], "TABLE_READ");
    if (!row_known[t][row]) begin
      table_read_errors++;
      message($sformatf("bench: TABLE_READ of table %0d row %0d, never written", t, row));
    end else if (data !== row_data[t][row][32*word +: 32]) begin
      table_read_errors++;
      message($sformatf("TABLE_READ table %0d row %0d word %0d: expected %h, read %h",
                        t, row, word, row_data[t][row][32*word +: 32], data));
    end
  endtask

  task automatic pending_write(logic [31:0] value);
    reg_write(ADDR_PENDING, value);
    pending_value = value;
  endtask

  // Single strobe, hold included
  task automatic strobe(int phase);
    int k;
    k = phase_edge(edge_count + 6, phase);
    plan_strobe(k, 1'b1);
    wait_edge(k + 8);
  endtask

  task automatic check_strobe_count();
    logic [31:0] data;
    reg_read(ADDR_STROBE_COUNT, data);
    if (data !== {16'h0, 16'(strobes_since_reset)}) begin
      count_errors++;
      message($sformatf("STROBE_COUNT reads %0d, %0d strobes applied since rst_n",
                        data, strobes_since_reset));
    end
  endtask

  task automatic cap_read(int sample, int buffer, int half);
    logic [31:0] data;
    logic [31:0] want;
    int          gate;
    gate = CAPTURE + buffer;
    reg_write(ADDR_CAP_ADDR, {22'h0, 1'(half), 1'(buffer), 8'(sample)});
    open_window(gate, 1);
    reg_read(ADDR_CAP_READ, data);
    close_window(gate, "a CAP_READ");
    want = capture_word[sample][64*buffer + 32*half +: 32];
    if (!capture_seen[sample] || data !== want) begin
      capture_errors++;
      message($sformatf("CAP_READ buffer %0d half %0d sample %0d: expected %h, read %h",
                        buffer, half, sample, want, data));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // rst_n changes at a clk_bs falling edge. Strobes from the fourth edge of
  // the reset on must be ignored, and a crossing access must be refused.
  task automatic core_reset(bit refuse_access);
    logic [31:0] rdata;
    bit          error;
    reset_window = 1'b1;
    rst_request  = 1'b0;
    wait (rst_n == 1'b0);
    #(LOW_PHASE_NS);
    for (int k = rst_fall_edge + 4; k < rst_fall_edge + RST_EDGES - 8; k++)
      plan_strobe(k, 1'b0);
    if (refuse_access) begin
      to_drive_point();
      wait_status(STATUS_CORE_RESET, 1'b1, "rst_n low");
      apb(1'b1, ADDR_TABLE_WRITE, 32'h0, rdata, error);
      if (!error) begin
        apb_errors++;
        message("TABLE_WRITE during rst_n ended without pslverr");
      end
    end
    wait_edge(rst_fall_edge + RST_EDGES);
    core_release();
  endtask

  task automatic core_release();
    rst_request = 1'b1;
    wait (rst_n == 1'b1);
    wait_edge(rst_rise_edge + QUIET_EDGES);
    reset_window        = 1'b0;
    if (powerup)
      powerup_release = rst_rise_edge;
    powerup             = 1'b0;
    frame               = rst_rise_edge + 8;
    pending_value       = '0;
    strobes_since_reset = 0;
    to_drive_point();
    wait_status(STATUS_CORE_RESET, 1'b0, "after rst_n");
  endtask

  // The slave ignores psel in reset, so the TABLE_WRITE driven here must
  // reach no table
  task automatic apb_reset();
    to_drive_point();
    reset_window = 1'b1;
    presetn      = 1'b0;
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
    pclk_cycles(PRESET_CYCLES - 5);
    presetn = 1'b1;
    pclk_cycles(10);
    reset_window  = 1'b0;
    pending_value = '0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int capture_origin;

  initial begin : stimulus
    int k;

    strict_powerup = $test$plusargs("strict_powerup");
    for (int t = 0; t < 4; t++)
      for (int row = 0; row < 256; row++)
        row_known[t][row] = 1'b0;
    for (int i = 0; i < SAMPLES; i++)
      capture_seen[i] = 1'b0;

    // Power-up with both resets low and strobes that must be ignored
    for (k = 20; k < RST_EDGES - 8; k++)
      plan_strobe(k, 1'b0);
    pclk_cycles(PRESET_CYCLES);
    presetn = 1'b1;
    wait_edge(RST_EDGES);
    core_release();

    // Row 0 of every table, then a strobe on row 0
    for (int t = 0; t < 4; t++)
      table_write(t, 0, random_row());
    strobe(0);

    // Rows for the beam states, one write held off by a strobe burst
    table_write(1, 9, random_row(), 1'b1);
    wait_edge(edge_count + 8);
    table_write(0, 3, random_row());
    table_write(2, 200, random_row());
    table_write(3, 255, random_row());

    // Reads, one held off by a strobe burst
    table_read(1, 9, 5, 1'b1);
    wait_edge(edge_count + 8);
    table_read(3, 255, 7);
    table_read(0, 3, 0);
    table_read(2, 0, 4);

    // Beam switches, in phase and with a phase move
    pending_write({8'd255, 8'd200, 8'd9, 8'd3});
    strobe(0);
    strobe(2);
    pending_write({8'd0, 8'd0, 8'd0, 8'd0});
    strobe(0);
    pending_write({8'd255, 8'd200, 8'd9, 8'd3});
    strobe(1);
    check_strobe_count();

    // Capture started by a strobe, with a beam switch while it runs
    reg_write(ADDR_CAP_CTRL, 32'h1);
    k = phase_edge(edge_count + 8, 0);
    plan_strobe(k, 1'b1);
    capture_origin = k;
    for (int i = 0; i < SAMPLES; i++) begin
      expect_edge(k + CAPTURE_DELAY + 4 * i, CAPTURE);
      expect_edge(k + CAPTURE_DELAY + 4 * i, CAPTURE + 1);
      capture_due[k + CAPTURE_DELAY + 4 * i]    = 1'b1;
      capture_sample[k + CAPTURE_DELAY + 4 * i] = i;
    end
    wait_edge(capture_origin + 200);
    to_drive_point();
    pending_write({8'd0, 8'd0, 8'd0, 8'd0});
    strobe(0);
    wait_edge(capture_origin + CAPTURE_DELAY + 4 * SAMPLES);
    to_drive_point();
    wait_status(STATUS_CAP_DONE, 1'b1, "capture");
    cap_read(0, 0, 0);
    cap_read(0, 1, 1);
    cap_read(41, 0, 1);
    cap_read(128, 1, 0);
    cap_read(255, 0, 0);
    cap_read(255, 1, 1);
    check_strobe_count();

    // presetn, then a strobe on the cleared pending states
    apb_reset();
    strobe(0);

    // rst_n with strobes and a refused TABLE_WRITE
    core_reset(1'b1);
    check_strobe_count();
    pending_write({8'd255, 8'd200, 8'd9, 8'd3});
    strobe(3);
    check_strobe_count();

    // Scan shift entered with every gate closed, left through both resets
    wait_edge(edge_count + 8);
    test_mode = 1'b1;
    wait_edge(edge_count + TEST_EDGES);
    if (last_seen != '0) begin
      entry_errors++;
      message($sformatf("gates %b open at the edge before scan_en rose", last_seen));
    end
    scan_en = 1'b1;
    wait_edge(edge_count + SHIFT_EDGES);
    scan_en = 1'b0;
    wait_edge(edge_count + TEST_EDGES);
    reset_window = 1'b1;
    presetn      = 1'b0;
    rst_request  = 1'b0;
    wait (rst_n == 1'b0);
    wait_edge(rst_fall_edge + RST_EDGES / 2);
    test_mode = 1'b0;
    wait_edge(rst_fall_edge + RST_EDGES - 24);
    to_drive_point();
    presetn = 1'b1;
    wait_edge(rst_fall_edge + RST_EDGES);
    core_release();

    // Contents kept through the resets, and the block back in service
    table_read(2, 200, 3);
    table_read(3, 0, 6);
    pending_write({8'd255, 8'd200, 8'd9, 8'd3});
    strobe(0);
    check_strobe_count();
    wait_edge(edge_count + 16);

    report();
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================
  task automatic report();
    for (int g = 0; g < GATES; g++) begin
      $display("GATING gate %s passed %0d expected %0d shift %0d of %0d reset %0d powerup_x %0d last %0d errors %0d",
               gate_name(g), passed[g], expected[g], shift_passed[g], shift_edges,
               reset_passed[g], powerup_x[g], powerup_last[g], gate_errors[g]);
    end
    $display("GATING powerup_release %0d", powerup_release);
    $display("GATING check table_read %0d", table_read_errors);
    $display("GATING check weights %0d", weight_errors);
    $display("GATING check capture %0d", capture_errors);
    $display("GATING check strobe_count %0d", count_errors);
    $display("GATING check apb %0d", apb_errors);
    $display("GATING check contention %0d", contention_errors);
    $display("GATING check write_order %0d", order_errors);
    $display("GATING check shift_entry %0d", entry_errors);
    $display("GATING messages %0d", messages);
    $display("GATING edges %0d", edge_count);
    $display("GATING end");
  endtask

endmodule
