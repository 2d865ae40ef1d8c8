// ============================================================================
// dbf_clkgen.sv
// Clock divider, phase counter, strobe hold and resets
// ============================================================================

module dbf_clkgen #(
  parameter int N1 = 11
) (
  input  logic       clk_bs,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       sync_q,
  input  logic       beam_valid,
  output logic       clk_d2,
  output logic       clk_d4,
  output logic       rst_sync_n,
  output logic       bs_rst,
  output logic       d2_rst,
  output logic       d4_rst,
  output logic [1:0] phase,
  output logic       pair_en,
  output logic       pair_sel,
  output logic       strobe,
  output logic       strobe_enable,
  output logic       frame_go
);

  // ==========================================================================
  // Reset sequence timing, in clk_bs edges
  // ==========================================================================

  // Edges after bs_rst rises, or after the sequence starts again. The
  // counters run for DRAIN edges so that the clk_d2 and clk_d4 domains are
  // clocked in reset, stop at the next wrap, and are then cleared. The
  // divider's own reset acts from DIV_DELAY on.
  localparam int DRAIN       = 22;
  localparam int DIV_DELAY   = 27;
  localparam int CLEAR_START = 28;

  // The sequence starts again at RESTART_AGE when beam_valid is not seen
  // at 0 at AGE_TOP, by which the divider's reset has acted, so that the
  // counters run for DRAIN - RESTART_AGE edges from their cleared state.
  localparam int AGE_TOP     = 30;
  localparam int RESTART_AGE = 4;

  // Edges after R, the first edge that samples rst_n high
  localparam int RUN_COUNT    = 6;
  localparam int DOMAIN_COUNT = 15;

  // beam_valid rises with the first output whose samples all follow the
  // frame origin, launched at F + 4r + 34. advance_count counts the edges
  // on which the counters advance, from the first one after R + RUN_COUNT,
  // so a held cycle delays beam_valid as it delays the output.
  localparam int FIRST_OUTPUT = (24 + N1 + 3) / 4;
  localparam int VALID_COUNT  = 32 + 4 * FIRST_OUTPUT;

  logic [AGE_TOP:1]   reset_age;
  logic [DIV_DELAY+1:1] div_age;
  logic [1:0]         div_tail;
  logic [6:0]         start_count;
  logic [6:0]         advance_count;
  logic               pre_run;
  logic               valid_seen;
  logic               restarted;
  logic               div_sync_n;
  logic               div_rst;
  logic               div_release;
  logic               div_load;
  logic               div_at_reset;
  logic               div_enable;
  logic               div_clk;
  logic               div_d2;
  logic               div_d4;
  logic               stopping;
  logic               clear;
  logic               advance;
  logic [1:0]         ph;
  logic [1:0]         ph_next;
  logic [1:0]         target;
  logic               run;
  logic               run_next;
  logic               rst_launch;

  // ==========================================================================
  // Balanced reset synchronizer and sequence
  // ==========================================================================

  dbf_sync u_sync_rst (
    .clk (clk_bs),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  assign bs_rst = !rst_sync_n;

  // beam_valid as seen by clk_bs
  always_ff @(posedge clk_bs) begin
    valid_seen <= beam_valid;
  end

  // Thermometer of reset age, which settles from an unknown start. When
  // the counters stand cleared with beam_valid not seen at 0, as after a
  // power-up that finds the thermometer full or the counters stopped, the
  // sequence starts again, so that clk_d4 clocks the output register in
  // reset. An unknown beam_valid starts it again as well.
  always_ff @(posedge clk_bs) begin
    if (!bs_rst) begin
      reset_age <= '0;
    end else if (reset_age[AGE_TOP] && !valid_seen) begin
      reset_age <= {reset_age[AGE_TOP-1:1], 1'b1};
    end else if (reset_age[AGE_TOP]) begin
      reset_age <= AGE_TOP'((1 << RESTART_AGE) - 1);
    end else begin
      reset_age <= {reset_age[AGE_TOP-1:1], 1'b1};
    end
  end

  // Set when the sequence starts again, until rst_n is released
  always_ff @(posedge clk_bs) begin
    if (!bs_rst) begin
      restarted <= 1'b0;
    end else if (reset_age[AGE_TOP] && !valid_seen) begin
      restarted <= restarted;
    end else if (reset_age[AGE_TOP]) begin
      restarted <= 1'b1;
    end
  end

  assign stopping     = reset_age[DRAIN];
  assign clear        = reset_age[CLEAR_START];

  always_ff @(posedge clk_bs) begin
    if (bs_rst) begin
      start_count <= '0;
    end else if (start_count != 7'd127) begin
      start_count <= start_count + 7'd1;
    end
  end

  // After R and before the counters start, they are held at 0
  assign pre_run = !bs_rst && (start_count < 7'(RUN_COUNT));

  always_ff @(posedge clk_bs) begin
    if (bs_rst || pre_run) begin
      advance_count <= '0;
    end else if (advance && (advance_count != 7'd127)) begin
      advance_count <= advance_count + 7'd1;
    end
  end

  // ==========================================================================
  // Phase counter and strobe hold
  // ==========================================================================

  assign advance = run && (ph == target);
  // sync_q is already held at 0 in reset
  assign strobe  = sync_q && run;

  // In reset the counters run on until DRAIN, then until the phase wraps
  // to 0, so that no divided clock phase is cut short, and stop there.
  // When the sequence starts again, they start from their cleared state.
  always_comb begin
    if (clear) begin
      run_next = 1'b0;
    end else if (stopping && advance && (ph == 2'd3)) begin
      run_next = 1'b0;
    end else if (bs_rst && !stopping) begin
      if (!restarted) begin
        run_next = run;
      end else begin
        run_next = 1'b1;
      end
    end else if (start_count == 7'(RUN_COUNT)) begin
      run_next = 1'b1;
    end else if (pre_run) begin
      run_next = 1'b0;
    end else begin
      run_next = run;
    end
  end

  // The weight tables register their own copy of sync_in qualified by this,
  // which equals strobe one cycle later
  assign strobe_enable = run_next;

  always_ff @(posedge clk_bs) begin
    run <= run_next;

    if (clear || pre_run) begin
      ph     <= 2'd0;
      target <= 2'd0;
    end else begin
      if (advance) begin
        ph <= ph + 2'd1;
      end

      if (strobe) begin
        target <= 2'd1;
      end else if (run) begin
        target <= target + 2'd1;
      end
    end
  end

  assign phase   = ph;
  assign ph_next = (clear || pre_run) ? 2'd0 : (advance ? ph + 2'd1 : ph);
  assign pair_en = ph_next[0];

  // ==========================================================================
  // Registers read by clk_d2 and clk_d4
  // ==========================================================================

  // These load only at edges after which the phase is odd, which are never
  // clk_d2 or clk_d4 edges.
  always_ff @(posedge clk_bs) begin
    if (pair_en) begin
      pair_sel   <= (ph_next == 2'd3);
      rst_launch <= bs_rst || (start_count < 7'(DOMAIN_COUNT));
      frame_go   <= !bs_rst && (advance_count >= 7'(VALID_COUNT));
    end
  end

  always_ff @(posedge clk_d2) begin
    d2_rst <= rst_launch;
  end

  always_ff @(posedge clk_d4) begin
    d4_rst <= rst_launch;
  end

  // ==========================================================================
  // Divider
  // ==========================================================================

  // The divider sits on an early clk_bs tap, so it has its own reset
  // synchronizer and takes nothing from balanced registers but the gate
  // enable. From DIV_DELAY on, past the latest stop edge, the gate opens on
  // extra edges while the counters are stopped, until the divider stands at
  // its reset value, where a counter stopped at the wrap leaves it, so it keeps step with the
  // counters whenever they advance, also when the sequence starts again.
  // The divider is loaded with its reset value once, at DIV_DELAY, and on
  // the two edges after the synchronizer releases.
  dbf_sync u_sync_div (
    .clk (clk_bs),
    .d   (rst_n),
    .q   (div_sync_n)
  );

  // Kept apart from reset_age, which synthesis would otherwise merge it into
  (* keep *) always_ff @(posedge clk_bs) begin
    div_age  <= {div_age[DIV_DELAY:1], 1'b1} & {(DIV_DELAY + 1){!div_sync_n}};
    div_tail <= {div_tail[0], !div_sync_n};
  end

  assign div_release  = div_sync_n && (div_tail != 2'b00);
  assign div_rst      = div_age[DIV_DELAY];
  assign div_at_reset = div_d2 && !div_d4;

  always_comb begin
    if (div_release) begin
      div_load = 1'b1;
    end else if (div_age[DIV_DELAY+1]) begin
      div_load = 1'b0;
    end else if (div_age[DIV_DELAY]) begin
      div_load = 1'b1;
    end else begin
      div_load = 1'b0;
    end
  end

  assign div_enable = advance || div_load || (div_rst && !div_at_reset && !run);

  dbf_icg u_icg (
    .clk         (clk_bs),
    .enable      (div_enable),
    .scan_enable (scan_en),
    .gclk        (div_clk)
  );

  // div_d2 holds the inverted count LSB, so count 0 gives clk_d2 high
  always_ff @(posedge div_clk) begin
    if (div_load) begin
      div_d2 <= 1'b1;
      div_d4 <= 1'b0;
    end else begin
      div_d2 <= !div_d2;
      div_d4 <= div_d4 ^ !div_d2;
    end
  end

  dbf_clkmux u_mux_d2 (
    .func_clk  (div_d2),
    .test_clk  (clk_bs),
    .test_mode (test_mode),
    .clk_out   (clk_d2)
  );

  dbf_clkmux u_mux_d4 (
    .func_clk  (div_d4),
    .test_clk  (clk_bs),
    .test_mode (test_mode),
    .clk_out   (clk_d4)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic       checks_on;
  logic       released;
  logic [2:0] d4_length;
  logic       d4_last;

  // Judged from the first release of rst_n on, while the divider is in step
  // with the phase counter. In the first reset, a power-up state can find
  // them apart and cut a divided clock phase short, with the clk_d2 and
  // clk_d4 domains in reset.
  always @(posedge clk_bs) begin
    if (!bs_rst) begin
      released <= 1'b1;
    end
  end

  assign checks_on = !test_mode && !clear && released && (ph == {div_d4, !div_d2});

  // Divider locked to the phase counter
  always @(negedge clk_bs) begin
    if (!test_mode && !bs_rst && !div_rst) begin
      assert (ph === {div_d4, !div_d2});
    end
  end

  // clk_d4 phases of at least two clk_bs periods. clk_d2 needs no check
  // here, because it only moves on a clk_bs rising edge.
  always @(negedge clk_bs) begin
    d4_last <= clk_d4;

    if (clear) begin
      d4_length <= 3'd7;
    end else if (clk_d4 != d4_last) begin
      d4_length <= 3'd1;
    end else if (d4_length != 3'd7) begin
      d4_length <= d4_length + 3'd1;
    end

    // The length is unknown until the first clear after power-up
    if (checks_on && (clk_d4 != d4_last)) begin
      assert ((d4_length >= 3'd2) || $isunknown(d4_length));
    end
  end

  // Crossings into the divided clocks
  dbf_xcheck #(.WIDTH(2)) u_check_d2 (
    .clk_bs   (clk_bs),
    .slow_clk (clk_d2),
    .enable   (checks_on),
    .data     ({pair_sel, rst_launch})
  );

  dbf_xcheck #(.WIDTH(2)) u_check_d4 (
    .clk_bs   (clk_bs),
    .slow_clk (clk_d4),
    .enable   (checks_on),
    .data     ({frame_go, rst_launch})
  );

endmodule
