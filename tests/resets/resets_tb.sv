// ============================================================================
// resets_tb.sv
// Directed reset and crossing cases of uaru_dbf
// ============================================================================

module resets_tb;
  timeunit 1ns;
  timeprecision 1fs;

  parameter int N1 = 7;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_PENDING     = 12'h010;
  localparam logic [11:0] ADDR_CODE_ERR    = 12'h018;
  localparam logic [11:0] ADDR_TABLE_ADDR  = 12'h020;
  localparam logic [11:0] ADDR_TABLE_WRITE = 12'h024;
  localparam logic [11:0] ADDR_TABLE_READ  = 12'h028;
  localparam logic [11:0] ADDR_STAGE0      = 12'h040;
  localparam logic [11:0] ADDR_STAGE7      = 12'h05C;
  localparam logic [11:0] ADDR_CAP_CTRL    = 12'h060;
  localparam logic [11:0] ADDR_CAP_ADDR    = 12'h064;
  localparam logic [11:0] ADDR_CAP_READ    = 12'h068;

  localparam int STATUS_CORE_RESET         = 0;
  localparam int STATUS_CAP_RUNNING        = 2;
  localparam int STATUS_CAP_DONE           = 3;

  // ==========================================================================
  // Timing
  // ==========================================================================
  localparam real BS_PERIOD     = 1.0 / 1.2;
  localparam real P_PERIOD      = 9.76;
  localparam real DRIVE_DELAY   = 2.0;
  localparam real SAMPLE_LEAD   = 1.0;

  localparam int  RST_CYCLES    = 60;
  localparam int  PRESET_CYCLES = 5;
  localparam int  WAIT_LIMIT    = 100;
  localparam int  HOLD_LIMIT    = 400;
  localparam int  POLL_LIMIT    = 200;

  // First output of a frame with every sample at or after F, and its launch
  // edge counted from F
  localparam int  FIRST_VALID   = (24 + N1 + 3) / 4;
  localparam int  VALID_LAUNCH  = 4 * FIRST_VALID + 34;

  // ==========================================================================
  // Crossing sweep
  // ==========================================================================
  // Fall offsets stay off whole pclk cycles, so that rst_n never falls on a
  // pclk edge. The first one is just after the drive point before the setup
  // edge.
  localparam real OFFSET_FIRST  = -0.775;
  localparam real OFFSET_STEP   = 0.05;
  localparam int  OFFSETS       = 106;
  localparam int  RST_HOLD      = 64;

  localparam int  TABLE_READ    = 0;
  localparam int  CAP_START     = 1;
  localparam int  CAP_READ      = 2;
  localparam int  PENDING       = 3;
  localparam int  CODE_ERR      = 4;
  localparam int  TABLE_WRITE   = 5;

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

  uaru_dbf #(.N1(N1)) dut (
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
  always #(BS_PERIOD / 2.0) clk_bs = !clk_bs;

  // The pclk start sets the phase of pclk against clk_bs
  int pclk_start_ps = 1300;

  initial begin
    void'($value$plusargs("pclk_start_ps=%d", pclk_start_ps));
    #(pclk_start_ps / 1000.0);
    forever #(P_PERIOD / 2.0) pclk = !pclk;
  end

  // ==========================================================================
  // Messages
  // ==========================================================================
  int problems = 0;

  function automatic void problem(string message);
    problems++;
    $display("RESETS error %s", message);
  endfunction

  // ==========================================================================
  // Edge count, strobes and element inputs
  // ==========================================================================
  // Edge n is the n-th rising edge of clk_bs. R is the latest edge that
  // sampled rst_n high after a low.
  int      edge_count    = 0;
  int      release_edge  = -1;
  logic    rst_sampled   = 1'b0;
  int      sync_first    = -1;
  int      sync_last     = -2;
  realtime sync_end_time = 0.0;
  bit      elements_on   = 1'b0;
  int      element_seed  = 11;

  always @(posedge clk_bs) begin
    edge_count++;
    if (rst_n === 1'b1 && rst_sampled !== 1'b1) begin
      release_edge = edge_count;
    end
    rst_sampled = rst_n;
    if (edge_count == sync_last) begin
      sync_end_time = $realtime;
    end
  end

  function automatic logic [2:0] legal_code(int value);
    case (value)
      0:       return 3'b110;
      1:       return 3'b111;
      2:       return 3'b000;
      3:       return 3'b001;
      default: return 3'b010;
    endcase
  endfunction

  // ==========================================================================
  // Output monitor
  // ==========================================================================
  // beam_valid between clk_bs edges is what the next clk_d4_out rising edge
  // samples, and the value after a rising edge is what that edge launched.
  logic valid_before   = 1'bx;
  bit   launch_pending = 1'b0;
  int   launch_edge    = 0;

  // Launch count after the frame origin
  int frame_origin     = -1;
  int launch_index     = 0;
  int valid_index      = -1;
  int valid_edge       = -1;
  int valid_drops      = 0;

  // Samples of the power-up case
  int reset_rises      = 0;
  int reset_zero       = 0;
  int first_rise       = -1;
  logic first_sampled  = 1'bx;
  int bad_samples      = 0;
  int first_bad        = -1;

  always @(negedge clk_bs) begin
    if (launch_pending) begin
      launch_pending = 1'b0;
      if (frame_origin >= 0 && launch_edge > frame_origin) begin
        launch_index++;
        if (valid_index < 0 && beam_valid === 1'b1) begin
          valid_index = launch_index;
          valid_edge  = launch_edge - frame_origin;
        end else if (valid_index > 0 && launch_index <= valid_index + 16 && beam_valid !== 1'b1) begin
          valid_drops++;
        end
      end
    end
    valid_before = beam_valid;

    sync_in = (edge_count + 1 >= sync_first && edge_count + 1 <= sync_last);
    for (int element = 0; element < 16; element++) begin
      elem_in[3 * element +: 3] = elements_on ? legal_code({$random(element_seed)} % 5) : 3'b000;
    end
  end

  always @(posedge clk_d4_out) begin
    launch_pending = 1'b1;
    launch_edge    = edge_count;

    if (rst_n === 1'b0) begin
      reset_rises++;
      if (valid_before === 1'b0) begin
        reset_zero++;
      end
    end else if (release_edge >= 0 && edge_count >= release_edge) begin
      if (first_rise < 0) begin
        first_rise    = edge_count - release_edge;
        first_sampled = valid_before;
      end
      if (edge_count <= release_edge + 8 + VALID_LAUNCH && valid_before !== 1'b0) begin
        bad_samples++;
        if (first_bad < 0) begin
          first_bad = edge_count - release_edge;
        end
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  // Every access starts and ends 2 ns after a rising pclk edge. Outputs are
  // sampled 1 ns before the edge that completes the access.
  logic [31:0] last_data;
  logic        last_error;
  int          last_waits;
  bit          timed_out;
  realtime     setup_time;
  realtime     complete_time;

  task automatic to_drive_point();
    @(posedge pclk);
    #(DRIVE_DELAY);
  endtask

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data,
                     input int limit = WAIT_LIMIT);
    bit ready;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = data;
    @(posedge pclk);
    setup_time = $realtime;
    #(DRIVE_DELAY);
    penable    = 1'b1;
    last_waits = 0;
    timed_out  = 1'b0;
    forever begin
      #(P_PERIOD - DRIVE_DELAY - SAMPLE_LEAD);
      ready      = (pready === 1'b1);
      last_data  = prdata;
      last_error = pslverr;
      @(posedge pclk);
      complete_time = $realtime;
      #(DRIVE_DELAY);
      if (ready) begin
        break;
      end
      last_waits++;
      if (last_waits > limit) begin
        timed_out = 1'b1;
        break;
      end
    end
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    apb(1'b1, addr, data);
    if (timed_out || last_error !== 1'b0) begin
      problem($sformatf("write of 0x%03h failed (pslverr %b, waits %0d)", addr, last_error, last_waits));
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    apb(1'b0, addr, 32'h0);
    if (timed_out || last_error !== 1'b0) begin
      problem($sformatf("read of 0x%03h failed (pslverr %b, waits %0d)", addr, last_error, last_waits));
    end
    data = last_data;
  endtask

  task automatic wait_core_ready();
    int polls;
    polls = 0;
    do begin
      apb(1'b0, ADDR_STATUS, 32'h0);
      polls++;
    end while (last_data[STATUS_CORE_RESET] !== 1'b0 && polls < POLL_LIMIT);
    if (last_data[STATUS_CORE_RESET] !== 1'b0) begin
      problem("STATUS.CORE_RESET never read 0");
    end
  endtask

  function automatic logic [31:0] table_address(int word, int t, int row);
    return {19'd0, word[2:0], t[1:0], row[7:0]};
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic power_up_release();
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk_bs);
        @(negedge clk_bs);
        rst_n = 1'b1;
      end
      begin
        repeat (PRESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
  endtask

  // Minimum rst_n pulse. F is set before the release, so that the strobes
  // can be planned against it.
  task automatic rst_pulse(int strobe_offset, int strobes);
    @(negedge clk_bs);
    rst_n = 1'b0;
    repeat (RST_CYCLES) @(posedge clk_bs);
    @(negedge clk_bs);
    frame_origin = edge_count + 1 + 8;
    launch_index = 0;
    valid_index  = -1;
    valid_edge   = -1;
    valid_drops  = 0;
    if (strobes > 0) begin
      sync_first = frame_origin + strobe_offset;
      sync_last  = sync_first + strobes - 1;
    end
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Weights
  // ==========================================================================
  int weight_seed = 5;

  task automatic load_weights();
    for (int word = 0; word < 8; word++) begin
      reg_write(ADDR_STAGE0 + 12'(4 * word), $random(weight_seed));
    end
    for (int t = 0; t < 4; t++) begin
      reg_write(ADDR_TABLE_ADDR, table_address(0, t, 0));
      reg_write(ADDR_TABLE_WRITE, 32'h0);
    end
  endtask

  // ==========================================================================
  // Case: crossing access cut by rst_n
  // ==========================================================================
  localparam logic [31:0] KNOWN_WORD = 32'h5A3C_0F96;
  realtime     fall_at;
  event        fall_armed;

  // Words 0 and 7 of the TABLE_WRITE row, as the last read back found them
  logic [31:0] row_low;
  logic [31:0] row_high;

  initial begin
    forever begin
      @(fall_armed);
      #(fall_at - $realtime);
      rst_n = 1'b0;
    end
  end

  task automatic crossing_trial(int kind, int index, real offset);
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] expect_word;
    logic [31:0] new_low;
    logic [31:0] new_high;
    logic [31:0] word_low;
    logic [31:0] word_high;
    logic        trial_error;
    logic [31:0] trial_data;
    int          trial_waits;
    bit          trial_timeout;
    realtime     trial_setup;
    realtime     trial_complete;
    realtime     wait_time;
    string       written;

    write       = 1'b1;
    data        = 32'h0;
    expect_word = 'x;
    written     = "-";

    // Preparation
    case (kind)
      TABLE_READ: begin
        reg_write(ADDR_TABLE_ADDR, table_address(3, 1, 5));
        write       = 1'b0;
        addr        = ADDR_TABLE_READ;
        expect_word = KNOWN_WORD;
      end
      CAP_START: begin
        addr = ADDR_CAP_CTRL;
        data = 32'h3;
      end
      CAP_READ: begin
        reg_write(ADDR_CAP_ADDR, 32'h0A5);
        write = 1'b0;
        addr  = ADDR_CAP_READ;
      end
      PENDING: begin
        addr = ADDR_PENDING;
        data = {4{8'(index)}};
      end
      CODE_ERR: begin
        addr = ADDR_CODE_ERR;
        data = 32'hFFFF;
      end
      default: begin
        new_low  = {16'hB0B0, 16'(index)};
        new_high = {16'hB7B7, 16'(index)};
        reg_write(ADDR_TABLE_ADDR, table_address(0, 2, 77));
        reg_write(ADDR_STAGE0, new_low);
        reg_write(ADDR_STAGE7, new_high);
        addr = ADDR_TABLE_WRITE;
      end
    endcase

    // Access with rst_n falling offset cycles after its setup edge
    fall_at = $realtime - DRIVE_DELAY + P_PERIOD * (1.0 + offset);
    -> fall_armed;
    apb(write, addr, data, HOLD_LIMIT);
    trial_error    = last_error;
    trial_data     = last_data;
    trial_waits    = last_waits;
    trial_timeout  = timed_out;
    trial_setup    = setup_time;
    trial_complete = complete_time;

    // Reset held for the minimum pulse and a little more
    wait (rst_n === 1'b0);
    wait_time = fall_at + RST_HOLD * BS_PERIOD - $realtime;
    if (wait_time > 0.0) begin
      #(wait_time);
    end
    @(negedge clk_bs);
    rst_n = 1'b1;
    to_drive_point();
    wait_core_ready();

    // Row read back after the reset
    if (kind == TABLE_WRITE) begin
      reg_write(ADDR_TABLE_ADDR, table_address(0, 2, 77));
      reg_read(ADDR_TABLE_READ, word_low);
      reg_write(ADDR_TABLE_ADDR, table_address(7, 2, 77));
      reg_read(ADDR_TABLE_READ, word_high);
      if (word_low === new_low && word_high === new_high) begin
        written = "1";
      end else if (word_low === row_low && word_high === row_high) begin
        written = "0";
      end else begin
        written = "mixed";
      end
      row_low  = word_low;
      row_high = word_high;
    end

    $display("RESETS trial %0d offset %0.3f setup %0.3f fall %0.3f complete %0.3f waits %0d timeout %0d error %b data %h expect %h written %s",
             index, offset, trial_setup, fall_at, trial_complete, trial_waits, trial_timeout,
             trial_error, trial_data, expect_word, written);
  endtask

  task automatic crossing_case(logic [127:0] kind_name);
    int  kind;
    real first;
    case (kind_name)
      "table_read":  kind = TABLE_READ;
      "cap_start":   kind = CAP_START;
      "cap_read":    kind = CAP_READ;
      "pending":     kind = PENDING;
      "code_err":    kind = CODE_ERR;
      "table_write": kind = TABLE_WRITE;
      default: begin
        problem($sformatf("unknown crossing kind %0s", kind_name));
        return;
      end
    endcase

    power_up_release();
    to_drive_point();
    wait_core_ready();

    // Known row for the reads
    for (int word = 0; word < 8; word++) begin
      reg_write(ADDR_STAGE0 + 12'(4 * word), word == 3 ? KNOWN_WORD : 32'h1111_1111 * word);
    end
    reg_write(ADDR_TABLE_ADDR, table_address(0, 1, 5));
    reg_write(ADDR_TABLE_WRITE, 32'h0);
    row_low  = 32'h0;
    row_high = 32'h7777_7777;
    reg_write(ADDR_TABLE_ADDR, table_address(0, 2, 77));
    reg_write(ADDR_TABLE_WRITE, 32'h0);

    // +shifted moves every offset by a quarter step, for a second run that
    // fills in between the offsets of the first
    first = $test$plusargs("shifted") ? OFFSET_FIRST + OFFSET_STEP / 4.0 : OFFSET_FIRST;
    $display("RESETS pclk period %0.3f start %0.3f", P_PERIOD, pclk_start_ps / 1000.0);
    for (int index = 0; index < OFFSETS; index++) begin
      crossing_trial(kind, index, first + OFFSET_STEP * index);
    end
  endtask

  // ==========================================================================
  // Case: strobes holding the counters before the first valid output
  // ==========================================================================
  task automatic valid_case();
    power_up_release();
    to_drive_point();
    wait_core_ready();
    load_weights();
    elements_on = 1'b1;

    // Three strobes from the edge where the phase counter reads 2, placed so
    // that the hold delays y2[r0] but not y2[r0-1]
    rst_pulse(VALID_LAUNCH - 12, 3);
    wait (edge_count > frame_origin + VALID_LAUNCH + 4 * 24);
    $display("RESETS valid strobes %0d first_index %0d launch %0d drops %0d expect %0d",
             sync_last - sync_first + 1, valid_index, valid_edge, valid_drops, FIRST_VALID + 9);

    rst_pulse(0, 0);
    wait (edge_count > frame_origin + VALID_LAUNCH + 4 * 24);
    $display("RESETS valid strobes 0 first_index %0d launch %0d drops %0d expect %0d",
             valid_index, valid_edge, valid_drops, FIRST_VALID + 9);
  endtask

  // ==========================================================================
  // Case: presetn while a strobe train holds clk_d4
  // ==========================================================================
  localparam int TRAIN_EDGES    = 600;
  localparam int PRESET_INTO    = 20;
  localparam int SETTLE_EDGES   = 200;

  task automatic wait_status(int bit_index, int polls_left, output bit seen, output bit running_seen);
    seen         = 1'b0;
    running_seen = 1'b0;
    for (int poll = 0; poll < polls_left && !seen; poll++) begin
      apb(1'b0, ADDR_STATUS, 32'h0);
      if (last_data[STATUS_CAP_RUNNING] === 1'b1) begin
        running_seen = 1'b1;
      end
      seen = (last_data[bit_index] === 1'b1);
    end
  endtask

  task automatic preset_case(logic [127:0] kind_name);
    logic [31:0] stale;
    logic [31:0] reference;
    logic [31:0] status_after;
    logic        hold_error;
    logic [31:0] hold_data;
    int          hold_waits;
    bit          hold_timeout;
    realtime     hold_complete;
    bit          done;
    bit          running;
    bit          running_later;

    if (kind_name != "read" && kind_name != "start") begin
      problem($sformatf("unknown presetn kind %0s", kind_name));
      return;
    end

    power_up_release();
    to_drive_point();
    wait_core_ready();
    load_weights();
    elements_on = 1'b1;

    // One strobe for the weights, then a capture by start
    sync_first = edge_count + 8;
    sync_last  = sync_first;
    wait (edge_count > sync_last + SETTLE_EDGES);
    to_drive_point();
    reg_write(ADDR_CAP_CTRL, 32'h3);
    wait_status(STATUS_CAP_DONE, POLL_LIMIT, done, running);
    if (!done) begin
      problem("the capture before the train never reached DONE");
    end

    // Two reads, so that three transfers have crossed to clk_d4
    reg_write(ADDR_CAP_ADDR, 32'h005);
    reg_read(ADDR_CAP_READ, stale);
    reg_write(ADDR_CAP_ADDR, 32'h101);
    reg_read(ADDR_CAP_READ, stale);

    // Strobe train with presetn inside it
    @(negedge clk_bs);
    sync_first = edge_count + 1;
    sync_last  = sync_first + TRAIN_EDGES - 1;
    wait (edge_count == sync_first + PRESET_INTO - 1);
    @(negedge clk_bs);
    presetn = 1'b0;
    #(PRESET_CYCLES * P_PERIOD);
    presetn = 1'b1;

    // Setup phase on the third rising pclk edge after presetn rises
    repeat (2) @(posedge pclk);
    #(DRIVE_DELAY);
    if (kind_name == "read") begin
      apb(1'b1, ADDR_CAP_ADDR, 32'h33A);
      apb(1'b0, ADDR_CAP_READ, 32'h0, HOLD_LIMIT);
    end else begin
      apb(1'b1, ADDR_CAP_CTRL, 32'h3, HOLD_LIMIT);
    end
    hold_error    = last_error;
    hold_data     = last_data;
    hold_waits    = last_waits;
    hold_timeout  = timed_out;
    hold_complete = complete_time;

    if (kind_name == "read") begin
      wait (edge_count > sync_last + SETTLE_EDGES);
      to_drive_point();
      reg_write(ADDR_CAP_ADDR, 32'h33A);
      reg_read(ADDR_CAP_READ, reference);
      $display("RESETS preset read waits %0d timeout %0d complete %0.3f train_end %0.3f error %b data %h reference %h stale %h",
               hold_waits, hold_timeout, hold_complete, sync_end_time, hold_error, hold_data, reference, stale);
    end else begin
      apb(1'b0, ADDR_STATUS, 32'h0);
      status_after = last_data;
      wait (edge_count > sync_last + 16);
      to_drive_point();
      wait_status(STATUS_CAP_DONE, POLL_LIMIT, done, running_later);
      running = status_after[STATUS_CAP_RUNNING] === 1'b1 || running_later;
      $display("RESETS preset start waits %0d timeout %0d complete %0.3f train_end %0.3f error %b status_after %h running %0d done %0d",
               hold_waits, hold_timeout, hold_complete, sync_end_time, hold_error, status_after, running, done);
    end
  endtask

  // ==========================================================================
  // Case: first clk_d4_out edges after power-up
  // ==========================================================================
  // The counters' run flag is 0 and the output register holds beam_valid = 1.
  // State 0 leaves every other register unknown, state 1 is the divider state
  // of the four-state reset test and higher states are seeded random values.
  int state = 0;

  initial begin
    int seed;
    void'($value$plusargs("state=%d", state));
    #0;
    if ($test$plusargs("case=powerup_valid")) begin
      seed = state;
      if (state == 1) begin
        dut.u_clkgen.u_sync_rst.stage1 = 1'b0;
        dut.u_clkgen.u_sync_rst.stage2 = 1'b0;
        dut.u_clkgen.u_sync_div.stage1 = 1'b0;
        dut.u_clkgen.u_sync_div.stage2 = 1'b0;
        dut.u_clkgen.reset_age         = '1;
        dut.u_clkgen.div_age           = '1;
        dut.u_clkgen.ph                = 2'd0;
        dut.u_clkgen.target            = 2'd0;
        dut.u_clkgen.div_d2            = 1'b0;
        dut.u_clkgen.div_d4            = 1'b1;
      end else if (state > 1) begin
        dut.u_clkgen.u_sync_rst.stage1 = $random(seed);
        dut.u_clkgen.u_sync_rst.stage2 = $random(seed);
        dut.u_clkgen.u_sync_div.stage1 = $random(seed);
        dut.u_clkgen.u_sync_div.stage2 = $random(seed);
        dut.u_clkgen.reset_age         = $random(seed);
        dut.u_clkgen.div_age           = $random(seed);
        dut.u_clkgen.start_count       = $random(seed);
        dut.u_clkgen.ph                = $random(seed);
        dut.u_clkgen.target            = $random(seed);
        dut.u_clkgen.div_d2            = $random(seed);
        dut.u_clkgen.div_d4            = $random(seed);
        dut.u_clkgen.d2_rst            = $random(seed);
        dut.u_clkgen.d4_rst            = $random(seed);
        dut.u_outport.beam_out         = {$random(seed), $random(seed), $random(seed), $random(seed)};
      end
      dut.u_clkgen.run        = 1'b0;
      dut.u_outport.beam_valid = 1'b1;
    end
  end

  task automatic powerup_case();
    power_up_release();
    frame_origin = edge_count + 1 + 8;
    wait (edge_count > frame_origin + VALID_LAUNCH + 16);
    $display("RESETS powerup state %0d reset_rises %0d reset_zero %0d first_rise %0d first_sampled %b bad %0d first_bad %0d launch %0d expect_launch %0d",
             state, reset_rises, reset_zero, first_rise, first_sampled, bad_samples, first_bad,
             valid_edge, VALID_LAUNCH);
  endtask

  // ==========================================================================
  // Run and report
  // ==========================================================================
  // Plusarg text is read into vectors, which Icarus compares with literals
  initial begin
    logic [127:0] case_name;
    logic [127:0] kind_name;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
    end
    if (!$value$plusargs("kind=%s", kind_name)) begin
      kind_name = "none";
    end
    $display("RESETS run %0s %0s n1 %0d", case_name, kind_name, N1);

    case (case_name)
      "crossing_reset": crossing_case(kind_name);
      "valid_hold":     valid_case();
      "preset_hold":    preset_case(kind_name);
      "powerup_valid":  powerup_case();
      default:         problem($sformatf("unknown case %0s", case_name));
    endcase

    $display("RESETS end %0d", problems);
    $finish;
  end

endmodule
