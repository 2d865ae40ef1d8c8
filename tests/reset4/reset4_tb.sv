// ============================================================================
// reset4_tb.sv
// Four-state power-up and reset of uaru_dbf
// ============================================================================

module reset4_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Timing
  // ==========================================================================
  localparam real BS_HALF_NS      = 0.8333333 / 2;
  localparam real P_HALF_NS       = 5.0;
  localparam real P_START_NS      = 1.3;

  localparam int  RST_CYCLES      = 60;
  localparam int  PRESET_CYCLES   = 5;

  localparam int  VALID_TIMEOUT   = 400;

  // First edge judged, counted from R. The gate netlist's run starts later
  // (Makefile, reset4-netlist).
  parameter  int  JUDGE_FROM      = 0;
  localparam int  TAIL_EDGES      = 32;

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
  // Reset pulses
  // ==========================================================================
  initial begin
    repeat (RST_CYCLES) @(posedge clk_bs);
    @(negedge clk_bs);
    rst_n = 1'b1;
  end

  initial begin
    repeat (PRESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  end

  // ==========================================================================
  // Element inputs
  // ==========================================================================

  // Legal codes only, changed after each rising edge
  logic [31:0] lfsr = 32'h1;
  logic [2:0]  code;

  always @(negedge clk_bs) begin
    for (int element = 0; element < 16; element++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      case (lfsr[2:0] % 5)
        0: code = 3'b110;
        1: code = 3'b111;
        2: code = 3'b000;
        3: code = 3'b001;
        default: code = 3'b010;
      endcase
      elem_in[3 * element +: 3] = code;
    end
  end

  // ==========================================================================
  // Edge count from R
  // ==========================================================================
  int edge_count   = 0;
  int release_edge = -1;

  // Counted with blocking assignments, so that a clk_d4_out edge launched
  // by a clk_bs edge already sees that edge counted.
  always @(posedge clk_bs) begin
    if (release_edge < 0 && rst_n === 1'b1) begin
      release_edge = edge_count;
    end
    edge_count = edge_count + 1;
  end

  function automatic int from_release();
    return edge_count - 1 - release_edge;
  endfunction

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // Every control output must be known at every clk_bs falling edge from R,
  // the first clk_bs edge that samples rst_n high. At every clk_d4_out
  // rising edge from R, beam_valid must be known, and 0 until its first
  // rise after R.
  localparam int SIGNALS = 6;

  string names [SIGNALS] = '{"beam_valid", "clk_d4_out", "pready", "pslverr",
                              "prdata", "scan_out"};
  int    samples [SIGNALS];
  int    unknown [SIGNALS];
  int    first_unknown [SIGNALS];

  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      samples[index]       = 0;
      unknown[index]       = 0;
      first_unknown[index] = -1;
    end
  end

  function automatic void sample(int index, logic known);
    samples[index]++;
    if (!known) begin
      unknown[index]++;
      if (first_unknown[index] < 0) begin
        first_unknown[index] = from_release();
      end
    end
  endfunction

  // Sampled between clk_bs edges, away from every register update
  int   first_sample = -1;
  int   valid_edge   = -1;
  logic valid_low    = 1'b0;

  always @(negedge clk_bs) begin
    if (release_edge >= 0 && from_release() >= JUDGE_FROM) begin
      if (first_sample < 0) begin
        first_sample = from_release();
      end
      sample(0, !$isunknown(beam_valid));
      sample(1, !$isunknown(clk_d4_out));
      sample(2, !$isunknown(pready));
      sample(3, !$isunknown(pslverr));
      if (!psel) begin
        sample(4, !$isunknown(prdata));
      end
      sample(5, !$isunknown(scan_out));

      // First rise after R, from a 0 seen after R
      if (beam_valid === 1'b0) begin
        valid_low = 1'b1;
      end else if (valid_edge < 0 && valid_low && beam_valid === 1'b1) begin
        valid_edge = from_release();
      end
    end
  end

  // ==========================================================================
  // beam_valid at clk_d4_out
  // ==========================================================================
  int d4_rises         = 0;
  int d4_before        = 0;
  int d4_unknown       = 0;
  int d4_early         = 0;
  int first_d4         = -1;
  int first_unknown_d4 = -1;
  int first_early_d4   = -1;

  // beam_valid read here still holds its value from before the edge, since
  // the output register updates later (NBA region in the RTL, 10 ps flop
  // delay in the netlist). Rising events to or from unknown count as well.
  always @(posedge clk_d4_out) begin
    if (release_edge >= 0 && from_release() >= JUDGE_FROM) begin
      d4_rises++;
      if (first_d4 < 0) begin
        first_d4 = from_release();
      end
      if (valid_edge < 0) begin
        d4_before++;
      end

      if ($isunknown(beam_valid)) begin
        d4_unknown++;
        if (first_unknown_d4 < 0) begin
          first_unknown_d4 = from_release();
        end
      end else if (beam_valid && valid_edge < 0) begin
        d4_early++;
        if (first_early_d4 < 0) begin
          first_early_d4 = from_release();
        end
      end
    end
  end

  // ==========================================================================
  // Run and report
  // ==========================================================================
  initial begin
    wait (release_edge >= 0);
    fork
      wait (valid_edge >= 0);
      wait (edge_count >= release_edge + VALID_TIMEOUT);
    join_any
    repeat (TAIL_EDGES) @(posedge clk_bs);

    $display("RESET4 release_edge %0d", release_edge);
    $display("RESET4 first_sample %0d", first_sample);
    $display("RESET4 valid_edge %0d", valid_edge);
    $display("RESET4 d4_rises %0d", d4_rises);
    $display("RESET4 d4_before %0d", d4_before);
    $display("RESET4 first_d4 %0d", first_d4);
    $display("RESET4 d4_unknown %0d", d4_unknown);
    $display("RESET4 d4_early %0d", d4_early);
    $display("RESET4 first_unknown_d4 %0d", first_unknown_d4);
    $display("RESET4 first_early_d4 %0d", first_early_d4);
    for (int index = 0; index < SIGNALS; index++) begin
      $display("RESET4 signal %s %0d %0d %0d", names[index], samples[index],
               unknown[index], first_unknown[index]);
    end
    $display("RESET4 end");
    $finish;
  end

endmodule
