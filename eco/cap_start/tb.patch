--- a/tb/uaru_dbf_tb.sv
+++ b/tb/uaru_dbf_tb.sv
@@ -277,6 +277,7 @@
   localparam int CAP_ARMED         = 2;
   localparam int CAP_RUNNING       = 3;
   localparam int CAP_DONE          = 4;
+  localparam int CAP_STARTED       = 5;
 
   // ==========================================================================
   // Arithmetic of the Uaru-DBF interface, section 3
@@ -811,9 +812,23 @@
   // ==========================================================================
   // APB master
   // ==========================================================================
-  int apb_last_edge = 0;
-  bit error_flag    = 1'b0;
-  int wait_count    = 0;
+  int apb_last_edge  = 0;
+  int apb_setup_edge = 0;
+  int apb_setups     = 0;
+  bit error_flag     = 1'b0;
+  int wait_count     = 0;
+  int pclk_rises [$];
+
+  // clk_bs edge count at every pclk rising edge. The two clocks never share
+  // an edge, so the count says on which side of a clk_bs edge a pclk edge lies.
+  realtime pclk_time   = 0.0;
+  realtime pclk_period = 0.0;
+
+  always @(posedge pclk) begin
+    pclk_rises.push_back(edge_count);
+    pclk_period = $realtime - pclk_time;
+    pclk_time   = $realtime;
+  end
 
   function automatic int access_kind(bit write, logic [11:0] addr, logic [31:0] data);
     logic [11:0] word;
@@ -883,6 +898,8 @@
       paddr   = request_addr;
       pwdata  = request_write ? request_data : $urandom;
       @(posedge pclk);
+      apb_setup_edge = edge_count;
+      apb_setups++;
       #2ns;
       penable = 1'b1;
       response_waits = 0;
@@ -1114,6 +1131,10 @@
       read_status(status);
       if (status[STATUS_CAP_RUNNING])
         running_seen = 1'b1;
+      // STATUS bits pass separate synchronizers, so RUNNING and DONE can
+      // both read 1 for one cycle while the state changes
+      if (status[STATUS_CAP_DONE] && status[STATUS_CAP_RUNNING] && !status[STATUS_CAP_ARMED])
+        continue;
       if (status[STATUS_CAP_DONE]) begin
         if (status[STATUS_CAP_ARMED] || status[STATUS_CAP_RUNNING])
           fail($sformatf("STATUS %h: CAP_DONE with ARMED or RUNNING", status));
@@ -2323,6 +2344,766 @@
   endtask
 
   // ==========================================================================
+  // Run: cap_start
+  // ==========================================================================
+  typedef struct {
+    int          buffer;
+    int          half;
+    int          sample;
+    logic [31:0] word;
+  } cap_word_t;
+
+  cap_word_t  cap_words [$];
+  int         status_setups [$];
+  logic [3:0] status_values [$];
+  int         start_setup       = 0;
+  int         start_done        = 0;
+  bit         start_error       = 1'b0;
+  int         start_waits       = 0;
+  int         start_a           = -1;
+  int         starts_third      = 0;
+  int         starts_fourth     = 0;
+  int         starts_later      = 0;
+  int         meets [3]         = '{default: 0};
+  int         bs_reference_edge = 0;
+  realtime    bs_reference_time = 0.0;
+
+  // Read-back words launched before this edge are not specified
+  int         cap_valid_from    = -(1 << 30);
+
+  function automatic logic [31:0] random_states();
+    logic [31:0] states;
+    for (int b = 0; b < 4; b++)
+      states[8*b +: 8] = 8'($urandom_range(3, 0));
+    return states;
+  endfunction
+
+  // clk_d4 rises planned on the settled frame, and rises seen at the port
+  function automatic int d4_rise_planned(int after, int n);
+    int k;
+    int found;
+    k     = after;
+    found = 0;
+    while (found < n) begin
+      k++;
+      if (mod4(k - m_origin) == 2)
+        found++;
+    end
+    return k;
+  endfunction
+
+  function automatic int launch_position(int edge_number);
+    int i;
+    i = launches.size() - 1;
+    while (i >= 0 && launches[i] > edge_number)
+      i--;
+    return i;
+  endfunction
+
+  function automatic int d4_rise_seen(int after, int n);
+    int i;
+    i = launch_position(after) + n;
+    if (i < 0 || i >= launches.size())
+      return -1;
+    return launches[i];
+  endfunction
+
+  // clk_bs edge count at the pclk rising edge ahead edges after the last one
+  function automatic int pclk_edge_count(int ahead);
+    real     bs_period;
+    realtime at;
+    bs_period = (rise_time - bs_reference_time) / real'(edge_count - bs_reference_edge);
+    at        = pclk_time + ahead * pclk_period;
+    return edge_count + int'($floor((at - rise_time) / bs_period));
+  endfunction
+
+  // First pclk rising edge, counted ahead of the last one, after which the
+  // clk_d4 edge target is the n-th on the settled frame
+  function automatic int meeting_edge(int target, int n);
+    int count;
+    for (int ahead = 2; ahead < 400; ahead++) begin
+      count = pclk_edge_count(ahead);
+      if (count >= target - 4 * n && count <= target - 4 * n + 3)
+        return ahead;
+      if (count > target)
+        break;
+    end
+    return -1;
+  endfunction
+
+  // pclk rising edges after clk_bs edge from, up to the one that saw edge to
+  function automatic int pclk_edges_between(int from, int to);
+    int count;
+    count = 0;
+    for (int i = pclk_rises.size() - 1; i >= 0; i--) begin
+      if (pclk_rises[i] < from)
+        break;
+      if (pclk_rises[i] <= to)
+        count++;
+    end
+    return count;
+  endfunction
+
+  // Capture read-back
+  task automatic cap_read_words(int buffer, int half, int first, int count, int stride);
+    cap_word_t entry;
+    entry.buffer = buffer;
+    entry.half   = half;
+    for (int i = 0; i < count && first + i * stride < CAPTURE_SAMPLES; i++) begin
+      entry.sample = first + i * stride;
+      reg_write(ADDR_CAP_ADDR, {22'h0, 1'(half), 1'(buffer), 8'(entry.sample)});
+      reg_read(ADDR_CAP_READ, entry.word);
+      cap_words.push_back(entry);
+    end
+  endtask
+
+  task automatic cap_read_sparse(int head, int stride);
+    cap_read_words(0, 0, 0, head, 1);
+    cap_read_words(1, 1, 0, head, 1);
+    for (int c = 0; c < 4; c++) begin
+      cap_read_words(c / 2, c % 2, head + $urandom_range(stride - 1, 0), CAPTURE_SAMPLES, stride);
+      cap_read_words(c / 2, c % 2, CAPTURE_SAMPLES - 1, 1, 1);
+    end
+  endtask
+
+  // Words read back that differ from the outputs launched after clk_d4 edge a
+  function automatic int cap_mismatches(int a);
+    int           base;
+    int           launch;
+    int           count;
+    cap_word_t    entry;
+    logic [127:0] beams_out;
+    if (a < 0 || !out_index.exists(a))
+      return -1;
+    base  = out_index[a] + 1;
+    count = 0;
+    foreach (cap_words[i]) begin
+      entry = cap_words[i];
+      if (base + entry.sample >= launches.size())
+        return -1;
+      launch    = launches[base + entry.sample];
+      if (launch < cap_valid_from)
+        continue;
+      beams_out = out_value[launch];
+      if (beams_out[32 * (2 * entry.buffer + entry.half) +: 32] !== entry.word)
+        count++;
+    end
+    return count;
+  endfunction
+
+  // STATUS
+  task automatic status_log(output logic [31:0] status);
+    read_status(status);
+    status_setups.push_back(apb_setup_edge);
+    status_values.push_back(status[3:0]);
+  endtask
+
+  task automatic cap_state_hold(logic [2:0] state, int reads, string what);
+    logic [31:0] status;
+    for (int i = 0; i < reads; i++) begin
+      read_status(status);
+      if (status[3:0] !== {state, 1'b0}) begin
+        fail($sformatf("%s: STATUS %h, expected %h", what, status[3:0], {state, 1'b0}));
+        return;
+      end
+    end
+  endtask
+
+  // The logged reads against a capture started on clk_d4 edge a. The change
+  // at edge A+256 reaches pclk two or three cycles later, and the bits pass
+  // separate synchronizers, so a read set up on the second or third pclk
+  // edge after it may show RUNNING, DONE, both or none.
+  function automatic string status_problem(int a);
+    int         last;
+    int         order;
+    bit         done_seen;
+    bit         stopped;
+    bit         late_read;
+    logic [3:0] value;
+    if (out_index[a] + CAPTURE_SAMPLES >= launches.size())
+      return "edge A+256 was never launched";
+    last      = launches[out_index[a] + CAPTURE_SAMPLES];
+    done_seen = 1'b0;
+    stopped   = 1'b0;
+    late_read = 1'b0;
+    foreach (status_values[i]) begin
+      value = status_values[i];
+      order = (status_setups[i] < last) ? 0 : pclk_edges_between(last, status_setups[i]);
+      if (value[STATUS_CORE_RESET] || value[STATUS_CAP_ARMED])
+        return $sformatf("STATUS %h set up %0d pclk edges after edge A+256", value, order);
+      if (order <= 1 && value[3:1] != 3'b010)
+        return $sformatf("STATUS %h set up %0d pclk edges after edge A+256, CAP_RUNNING alone expected", value, order);
+      if (order >= 4 && value[3:1] != 3'b100)
+        return $sformatf("STATUS %h set up %0d pclk edges after edge A+256, CAP_DONE alone expected", value, order);
+      if ((done_seen && !value[STATUS_CAP_DONE]) || (stopped && value[STATUS_CAP_RUNNING]))
+        return $sformatf("STATUS %h set up %0d pclk edges after edge A+256, after a read with %s", value, order,
+                         done_seen ? "CAP_DONE" : "CAP_RUNNING clear");
+      done_seen = done_seen || value[STATUS_CAP_DONE];
+      stopped   = stopped || !value[STATUS_CAP_RUNNING];
+      late_read = late_read || order >= 4;
+    end
+    if (!late_read)
+      return "bench: no STATUS read four pclk edges after edge A+256";
+    return "";
+  endfunction
+
+  // Start by register write
+  task automatic cap_start_write(logic [31:0] data = 32'h3);
+    logic [31:0] rdata;
+    apb_access(1'b1, ADDR_CAP_CTRL | 12'($urandom_range(3, 0)), data, rdata, start_error, start_waits);
+    start_setup = apb_setup_edge;
+    start_done  = apb_last_edge;
+  endtask
+
+  task automatic cap_start_accepted(string what);
+    if (start_error)
+      fail($sformatf("%s: start ended with pslverr", what));
+    if (start_waits == 0)
+      fail($sformatf("%s: start completed without waiting for clk_d4", what));
+    cap_state = CAP_STARTED;
+  endtask
+
+  function automatic logic [31:0] start_only();
+    return ($urandom & 32'hFFFF_FFFC) | 32'h2;
+  endfunction
+
+  // pclk edges from the 3rd and the 4th clk_d4 edge after a setup phase to
+  // a completion, one of which must be the 5th or 6th
+  function automatic bit arm_timing(int setup, int done_edge, output int third_order, output int fourth_order);
+    int third;
+    int fourth;
+    third        = d4_rise_seen(setup, 3);
+    fourth       = d4_rise_seen(setup, 4);
+    third_order  = (third < 0) ? -1 : pclk_edges_between(third, done_edge);
+    fourth_order = (fourth < 0) ? -1 : pclk_edges_between(fourth, done_edge);
+    return third_order == 5 || third_order == 6 || fourth_order == 5 || fourth_order == 6;
+  endfunction
+
+  // A refused arm or start has the wait states of an accepted one
+  task automatic cap_arm_refused(logic [31:0] data, string what);
+    logic [31:0] rdata;
+    bit          error;
+    int          waits;
+    int          third_order;
+    int          fourth_order;
+    apb_access(1'b1, ADDR_CAP_CTRL | 12'($urandom_range(3, 0)), data, rdata, error, waits);
+    if (!error)
+      fail($sformatf("%s ended without pslverr", what));
+    if (!arm_timing(apb_setup_edge, apb_last_edge, third_order, fourth_order))
+      fail($sformatf("%s completed on pclk edge %0d after the 3rd and %0d after the 4th clk_d4 edge after its setup phase, not the 5th or 6th",
+                     what, third_order, fourth_order));
+  endtask
+
+  task automatic cap_running_refusals(string what);
+    reg_refused(1'b0, ADDR_CAP_READ, 0, {what, ", CAP_READ while running"});
+    cap_arm_refused(32'h3, {what, ", start while running"});
+    cap_arm_refused(32'h1, {what, ", arm while running"});
+    reg_write(ADDR_CAP_CTRL, start_only());
+  endtask
+
+  // Logs STATUS until CAP_DONE has been read three times
+  task automatic cap_watch(string what, int refuse_at, bit keep_log = 1'b0);
+    logic [31:0] status;
+    int          done_reads;
+    if (!keep_log) begin
+      status_setups.delete();
+      status_values.delete();
+    end
+    done_reads = 0;
+    for (int i = 0; i < 200 && done_reads < 3; i++) begin
+      if (i == refuse_at)
+        cap_running_refusals(what);
+      status_log(status);
+      if (status[STATUS_CAP_DONE])
+        done_reads++;
+    end
+    if (done_reads == 0)
+      fail($sformatf("%s: CAP_DONE never read", what));
+    cap_state = CAP_DONE;
+  endtask
+
+  // Finds A among the allowed clk_d4 edges from the read-back, then checks
+  // pready and STATUS against it. A later_limit also allows the edges after
+  // the fourth up to that clk_bs edge.
+  task automatic cap_start_judge(string what, int setup, int done_edge, bit check_ready, int later_limit = 0);
+    int    rise;
+    int    order;
+    string problem;
+    string first_problem;
+    first_problem = "";
+    start_a       = -1;
+    for (int n = 3; n <= 40; n++) begin
+      rise = d4_rise_seen(setup, n);
+      if (rise < 0 || (n > 4 && rise > later_limit))
+        break;
+      if (cap_mismatches(rise) != 0)
+        continue;
+      problem = "";
+      order   = 0;
+      if (check_ready) begin
+        order = pclk_edges_between(rise, done_edge);
+        if (order != 5 && order != 6)
+          problem = $sformatf("the access completed on pclk edge %0d after A, not on the 5th or 6th", order);
+      end
+      if (problem == "")
+        problem = status_problem(rise);
+      if (problem == "") begin
+        start_a = rise;
+        if (n == 3)
+          starts_third++;
+        else if (n == 4)
+          starts_fourth++;
+        else
+          starts_later++;
+        note($sformatf("%s: A is clk_d4 edge %0d after the setup phase (clk_bs edge %0d), %0d words read back%s",
+                       what, n, rise, cap_words.size(),
+                       check_ready ? $sformatf(", completion %0d pclk edges after A", order) : ""));
+        return;
+      end
+      if (first_problem == "")
+        first_problem = $sformatf("with A the clk_d4 edge %0d after the setup phase, %s", n, problem);
+    end
+    if (first_problem != "") begin
+      fail({what, ": ", first_problem});
+      return;
+    end
+
+    // no allowed A explains the words
+    for (int n = 1; n <= 24; n++) begin
+      rise = d4_rise_seen(setup, n);
+      if (cap_mismatches(rise) == 0) begin
+        fail($sformatf("%s: the buffers hold the outputs after clk_d4 edge %0d after the setup phase, not after the 3rd or 4th",
+                       what, n));
+        return;
+      end
+    end
+    fail($sformatf("%s: the buffers match no start near the setup phase (%0d and %0d of %0d words differ for A the 3rd and 4th clk_d4 edge)",
+                   what, cap_mismatches(d4_rise_seen(setup, 3)), cap_mismatches(d4_rise_seen(setup, 4)), cap_words.size()));
+  endtask
+
+  // Moves the clk_d4 grid against pclk by zero to three clk_bs periods
+  task automatic frame_shuffle();
+    strobe_at_phase($urandom_range(3, 0));
+    wait_edge(edge_count + 64);
+    pclk_cycles($urandom_range(3, 1));
+  endtask
+
+  // A start cut by presetn drop pclk cycles after its setup phase, before it
+  // can complete
+  task automatic cap_start_abandoned(int drop, output int setup, output int fall);
+    psel    = 1'b1;
+    penable = 1'b0;
+    pwrite  = 1'b1;
+    paddr   = ADDR_CAP_CTRL;
+    pwdata  = 32'h3;
+    @(posedge pclk);
+    setup = edge_count;
+    #2ns;
+    penable = 1'b1;
+    for (int i = 0; i < drop; i++) begin
+      #6ns;
+      if (pready === 1'b1)
+        fail($sformatf("start completed %0d pclk cycles after its setup phase", i + 1));
+      @(posedge pclk);
+      #2ns;
+    end
+    presetn       = 1'b0;
+    fall          = edge_count;
+    psel          = 1'b0;
+    penable       = 1'b0;
+    pending_value = '0;
+    pending_next  = '0;
+    pclk_cycles(6);
+    presetn = 1'b1;
+    pclk_cycles(1);
+  endtask
+
+  // Either outcome of a start cut by presetn, but never a late or wrong one
+  task automatic cap_presetn_outcome(string what, int setup, int fall, int previous_a);
+    logic [31:0] status;
+    bit          started;
+    int          fourth;
+    status_setups.delete();
+    status_values.delete();
+    started = 1'b0;
+    for (int i = 0; i < 60; i++) begin
+      status_log(status);
+      if (status[STATUS_CAP_RUNNING])
+        started = 1'b1;
+    end
+    fourth = d4_rise_seen(setup, 4);
+    cap_words.delete();
+    cap_read_sparse(8, 32);
+    if (started) begin
+      cap_state = CAP_DONE;
+      cap_start_judge(what, setup, 0, 1'b0);
+      return;
+    end
+    if (fall >= fourth)
+      fail($sformatf("%s: presetn fell after clk_bs edge %0d, the 4th clk_d4 edge after the setup phase, yet no capture started",
+                     what, fourth));
+    foreach (status_values[i])
+      if (status_values[i] != 4'b1000) begin
+        fail($sformatf("%s: STATUS %h with no capture started", what, status_values[i]));
+        break;
+      end
+    if (cap_mismatches(previous_a) != 0)
+      fail($sformatf("%s: %0d words of the capture before presetn changed", what, cap_mismatches(previous_a)));
+    note($sformatf("%s: presetn %0d clk_bs edges after the setup phase, no capture started", what, fall - setup));
+  endtask
+
+  // Capture requests while rst_n is low
+  task automatic cap_reset_checks(string what);
+    logic [31:0] status;
+    wait_status(STATUS_CORE_RESET, 1'b1, 6, {what, ", rst_n low"});
+    pclk_cycles(3);
+    read_status(status);
+    if (status[3:0] != 4'b0001)
+      fail($sformatf("%s: STATUS %h while rst_n is low", what, status[3:0]));
+    reg_refused(1'b1, ADDR_CAP_CTRL, 32'h3, {what, ", start in reset"}, 1'b1);
+    reg_refused(1'b1, ADDR_CAP_CTRL, 32'h1, {what, ", arm in reset"}, 1'b1);
+    pclk_cycles(2);
+  endtask
+
+  // Releases rst_n and polls STATUS until CORE_RESET falls, with the capture
+  // state clear
+  task automatic cap_reset_release(string what);
+    logic [31:0] status;
+    int          polls;
+    core_reset_high();
+    to_drive_point();
+    polls = 0;
+    do begin
+      read_status(status);
+      polls++;
+    end while (status[STATUS_CORE_RESET] && polls < 40);
+    if (status[3:0] != 4'b0000)
+      fail($sformatf("%s: STATUS %h when CORE_RESET fell", what, status[3:0]));
+  endtask
+
+  // A start or arm planned so that the running capture enters DONE on the
+  // n-th clk_d4 edge after its setup phase. The plan takes the running
+  // capture's A as the 3rd edge after its own setup phase and brings its end
+  // in line with a pclk edge by holds from strobes.
+  task automatic cap_end_meeting(string what, logic [31:0] data, int n);
+    logic [31:0] status;
+    int          setup_before;
+    int          done_before;
+    int          third;
+    int          hold;
+    int          seen;
+    int          end_edge;
+    int          ahead;
+    int          planned_count;
+    realtime     planned_time;
+    int          third_order;
+    int          fourth_order;
+    frame_shuffle();
+    cap_start_write();
+    cap_start_accepted({what, ", capture before it"});
+    setup_before = start_setup;
+    done_before  = start_done;
+    third        = d4_rise_planned(setup_before, 3);
+    status_setups.delete();
+    status_values.delete();
+
+    // holds that bring the end in line
+    hold = -1;
+    for (int h = 0; h < 12 && hold < 0; h++)
+      if (meeting_edge(third + 4 * CAPTURE_SAMPLES + h, n) >= 0)
+        hold = h;
+    if (hold < 0) begin
+      fail($sformatf("bench: %s, no hold brings the end in line with pclk", what));
+      return;
+    end
+    for (int rest = hold; rest > 0; rest -= 3) begin
+      strobe_at_phase((rest < 3) ? rest : 3, 16);
+      wait_edge(edge_count + 32);
+    end
+
+    // end of the capture on the settled frame
+    seen = 0;
+    foreach (d4_rises[i])
+      if (d4_rises[i] > third)
+        seen++;
+    end_edge = d4_rise_planned(edge_count, CAPTURE_SAMPLES - seen);
+    to_drive_point();
+    ahead = meeting_edge(end_edge, n);
+    if (ahead < 0) begin
+      fail($sformatf("bench: %s, no pclk edge has clk_d4 edge %0d as its %0d-th", what, end_edge, n));
+      return;
+    end
+    planned_time  = pclk_time + ahead * pclk_period;
+    planned_count = pclk_edge_count(ahead);
+    while (planned_time - pclk_time > 2.5 * pclk_period)
+      status_log(status);
+    while (planned_time - pclk_time > 1.5 * pclk_period)
+      pclk_cycles(1);
+
+    cap_start_write(data);
+    if (start_setup != planned_count)
+      fail($sformatf("bench: %s set up after clk_bs edge %0d, planned %0d", what, start_setup, planned_count));
+    if (!arm_timing(start_setup, start_done, third_order, fourth_order))
+      fail($sformatf("%s completed on pclk edge %0d after the 3rd and %0d after the 4th clk_d4 edge after its setup phase, not the 5th or 6th",
+                     what, third_order, fourth_order));
+
+    // refused: the running capture ends as if nothing happened
+    if (start_error) begin
+      cap_watch(what, -1, 1'b1);
+      cap_words.delete();
+      cap_read_sparse(8, 32);
+      cap_start_judge({what, ", capture before it"}, setup_before, done_before, 1'b1);
+      cap_state_hold(3'b100, 2, {what, ", refused"});
+      if (start_a >= 0)
+        note($sformatf("%s: refused, the capture entered DONE on clk_d4 edge %0d after the access's setup phase",
+                       what, launch_position(launches[out_index[start_a] + CAPTURE_SAMPLES]) - launch_position(start_setup)));
+      return;
+    end
+
+    // accepted: only by an access acted on after the edge that ends the capture
+    if (n == 4)
+      fail($sformatf("%s: accepted, though acted on at or before the edge on which the capture enters DONE", what));
+    if (!data[1]) begin
+      note($sformatf("%s: accepted, as an arm acted on at the 4th clk_d4 edge may be", what));
+      cap_state = CAP_ARMED;
+      wait_status(STATUS_CAP_ARMED, 1'b1, 4, {what, ", accepted"});
+      strobe_at_phase(0, 24);
+      wait_capture_done();
+      capture_check(0, 0, 0, 8, 1);
+      return;
+    end
+    cap_state = CAP_STARTED;
+    cap_watch(what, -1);
+    cap_words.delete();
+    cap_read_sparse(8, 32);
+    cap_start_judge(what, start_setup, start_done, 1'b1);
+    if (start_a >= 0 && start_a == d4_rise_seen(start_setup, 3))
+      fail($sformatf("%s: accepted on the 3rd clk_d4 edge after its setup phase, at or before the edge on which the capture enters DONE", what));
+  endtask
+
+  task automatic test_cap_start();
+    int    setups_before;
+    int    planned;
+    int    k;
+    int    strobe_edge;
+    int    relative;
+    int    setup;
+    int    fall;
+    int    previous_a;
+    string what;
+    start_up();
+    bs_reference_edge = edge_count;
+    bs_reference_time = rise_time;
+    random_tables(4);
+    random_traffic_start(random_states());
+
+    // START without ARM from IDLE
+    reg_write(ADDR_CAP_CTRL, start_only());
+    cap_state_hold(3'b000, 6, "START without ARM from IDLE");
+
+    // first start since rst_n, refusals while running, whole read-back
+    frame_shuffle();
+    cap_start_write();
+    cap_start_accepted("first start");
+    cap_watch("first start", $urandom_range(8, 1));
+    strobe_at_phase($urandom_range(3, 0), 16);
+    wait_edge(edge_count + 64);
+    to_drive_point();
+    cap_state_hold(3'b100, 3, "strobe after a capture started by register write");
+    cap_words.delete();
+    for (int c = 0; c < 4; c++)
+      cap_read_words(c / 2, c % 2, 0, CAPTURE_SAMPLES, 1);
+    cap_start_judge("first start", start_setup, start_done, 1'b1);
+
+    // start from DONE with strobes through the capture, some inside the restart window
+    pending_write(random_states());
+    frame_shuffle();
+    setups_before = apb_setups;
+    fork
+      cap_start_write();
+      begin
+        wait (apb_setups != setups_before);
+        planned = d4_rise_planned(apb_setup_edge, 4);
+        k = planned + 4 * $urandom_range(40, 8) + $urandom_range(3, 0);
+        sync_plan[k] = 1'b1;
+        sync_plan[k + $urandom_range(RESTART_EDGES, 1)] = 1'b1;
+        sync_plan[planned + 4 * $urandom_range(150, 100) + $urandom_range(3, 0)] = 1'b1;
+        sync_plan[planned + 4 * $urandom_range(240, 190) + $urandom_range(3, 0)] = 1'b1;
+        sync_plan[planned + 4 * 253 + $urandom_range(7, 0)] = 1'b1;
+      end
+    join
+    cap_start_accepted("start with strobes during the capture");
+    cap_watch("start with strobes during the capture", -1);
+    cap_words.delete();
+    cap_read_words(0, 0, 0, CAPTURE_SAMPLES, 1);
+    cap_read_sparse(0, 16);
+    cap_start_judge("start with strobes during the capture", start_setup, start_done, 1'b1);
+
+    // a strobe in the clk_d4 cycle before, of or after A
+    for (int attempt = 0; attempt < 16; attempt++) begin
+      if (attempt >= 8 && meets[0] > 0 && meets[1] > 0 && meets[2] > 0)
+        break;
+      what = $sformatf("start met by a strobe, attempt %0d", attempt);
+      pending_write(random_states());
+      frame_shuffle();
+      setups_before = apb_setups;
+      fork
+        cap_start_write();
+        begin
+          wait (apb_setups != setups_before);
+          strobe_edge = d4_rise_planned(apb_setup_edge, 2 + attempt % 4) + $urandom_range(3, 0);
+          sync_plan[strobe_edge] = 1'b1;
+        end
+      join
+      cap_start_accepted(what);
+      cap_watch(what, -1);
+      cap_words.delete();
+      cap_read_sparse(8, 32);
+      cap_start_judge(what, start_setup, start_done, 1'b1);
+      if (start_a >= 0) begin
+        relative = launch_position(strobe_edge) - out_index[start_a];
+        note($sformatf("%s: strobe at clk_bs edge %0d, %0d clk_d4 cycles from A", what, strobe_edge, relative));
+        if (relative >= -1 && relative <= 1)
+          meets[relative + 1]++;
+      end
+    end
+    if (meets[0] == 0 || meets[1] == 0 || meets[2] == 0)
+      fail($sformatf("bench: strobes met the cycle before A %0d times, A's own %0d and the one after %0d",
+                     meets[0], meets[1], meets[2]));
+
+    // plain arm from DONE, refusals while ARMED, a strobe start, refusals while RUNNING
+    arm_capture();
+    wait_status(STATUS_CAP_ARMED, 1'b1, 4, "after an arm from DONE");
+    cap_arm_refused(32'h3, "start while armed");
+    cap_arm_refused(32'h1, "arm while armed");
+    reg_refused(1'b0, ADDR_CAP_READ, 0, "CAP_READ while armed");
+    reg_write(ADDR_CAP_CTRL, start_only());
+    cap_state_hold(3'b001, 8, "refused start while armed");
+    k = phase_edge(edge_count + 16, $urandom_range(3, 0));
+    sync_plan[k] = 1'b1;
+    wait_edge(k + LAUNCH_DELAY + 8);
+    to_drive_point();
+    wait_status(STATUS_CAP_RUNNING, 1'b1, 4, "after the start strobe");
+    cap_arm_refused(32'h3, "start while running after a strobe");
+    cap_arm_refused(32'h1, "arm while running after a strobe");
+    reg_refused(1'b0, ADDR_CAP_READ, 0, "CAP_READ while running after a strobe");
+    reg_write(ADDR_CAP_CTRL, start_only());
+    reg_expect(ADDR_STATUS, 32'h4, 32'hF);
+    wait_capture_done();
+    capture_check(0, 0, 0, 16, 1);
+    capture_check(0, 1, 1, 32, 8);
+    capture_check(1, 0, 2, 32, 8);
+    capture_check(1, 1, 3, 32, 8);
+    capture_check(1, 1, 255, 1, 1);
+
+    // start from a DONE reached by a strobe start
+    reg_write(ADDR_CAP_CTRL, start_only());
+    cap_state_hold(3'b100, 4, "START without ARM from DONE");
+    frame_shuffle();
+    cap_start_write();
+    cap_start_accepted("start after a strobe capture");
+    cap_watch("start after a strobe capture", $urandom_range(8, 1));
+    cap_words.delete();
+    cap_read_sparse(16, 16);
+    cap_start_judge("start after a strobe capture", start_setup, start_done, 1'b1);
+
+    // a start and an arm acted on where a capture enters DONE, and a start
+    // in its last clk_d4 cycle
+    cap_end_meeting("start on the edge that ends a capture", 32'h3, 3);
+    cap_end_meeting("arm on the edge that ends a capture", 32'h1, 3);
+    cap_end_meeting("start in the last cycle of a capture", 32'h3, 4);
+
+    // presetn during the access at its setup phase, with clk_d4 moved by one
+    // clk_bs period each time, then one cycle later
+    for (int attempt = 0; attempt < 5; attempt++) begin
+      if (start_a >= 0)
+        previous_a = start_a;
+      strobe_at_phase(1);
+      wait_edge(edge_count + 64);
+      pclk_cycles(1);
+      cap_start_abandoned(attempt / 4, setup, fall);
+      cap_presetn_outcome($sformatf("presetn %0d cycles into a start, attempt %0d", attempt / 4, attempt),
+                          setup, fall, previous_a);
+    end
+
+    // presetn after A, so the capture must have started
+    if (start_a >= 0)
+      previous_a = start_a;
+    frame_shuffle();
+    cap_start_abandoned($urandom_range(4, 2), setup, fall);
+    cap_presetn_outcome("presetn late in a start", setup, fall, previous_a);
+
+    // start in the first cycle after presetn, the one that begins with the
+    // first pclk rising edge after presetn rises
+    frame_shuffle();
+    presetn       = 1'b0;
+    pending_value = '0;
+    pending_next  = '0;
+    pclk_cycles(6);
+    presetn = 1'b1;
+    pclk_cycles(1);
+    cap_start_write();
+    cap_start_accepted("start in the first cycle after presetn");
+    cap_watch("start in the first cycle after presetn", -1);
+    cap_words.delete();
+    cap_read_sparse(8, 32);
+    cap_start_judge("start in the first cycle after presetn", start_setup, start_done, 1'b1);
+
+    // rst_n before A
+    frame_shuffle();
+    setups_before = apb_setups;
+    fork
+      cap_start_write();
+      begin
+        wait (apb_setups != setups_before);
+        fall = $urandom_range(d4_rise_planned(apb_setup_edge, 3) - 1, apb_setup_edge + 1);
+        wait_edge(fall - 1);
+        core_reset_low();
+      end
+    join
+    if (!start_error)
+      fail("start with rst_n falling before A ended without pslverr");
+    cap_reset_checks("rst_n before A");
+    cap_reset_release("rst_n before A");
+    cap_state_hold(3'b000, 4, "after rst_n fell before A");
+    strobe_at_phase(0, 24);
+    wait_edge(edge_count + 64);
+    to_drive_point();
+    cap_state_hold(3'b000, 4, "strobe after rst_n fell before A");
+
+    // rst_n after A, then a start in the first cycle served after rst_n
+    frame_shuffle();
+    setups_before = apb_setups;
+    fork
+      cap_start_write();
+      begin
+        wait (apb_setups != setups_before);
+        fall = d4_rise_planned(apb_setup_edge, 4) + $urandom_range(3, 1);
+        wait_edge(fall - 1);
+        core_reset_low();
+      end
+    join
+    if (!start_error)
+      fail("start with rst_n falling after A ended without pslverr");
+    cap_reset_checks("rst_n after A");
+    cap_reset_release("rst_n after A");
+    cap_start_write();
+    cap_start_accepted("start in the first cycle after rst_n");
+    cap_watch("start in the first cycle after rst_n", -1);
+    cap_words.delete();
+    cap_read_sparse(16, 8);
+    cap_valid_from = m_reset_origin + LAUNCH_DELAY + 4 * FIRST_VALID_OUTPUT;
+    cap_start_judge("start in the first cycle after rst_n", start_setup, start_done, 1'b1, cap_valid_from);
+    cap_valid_from = -(1 << 30);
+    strobe_at_phase(0, 24);
+    wait_edge(edge_count + 200);
+    to_drive_point();
+
+    note($sformatf("starts acted on at the 3rd clk_d4 edge %0d times, the 4th %0d, later %0d, strobes in the cycles before, of and after A %0d, %0d, %0d",
+                   starts_third, starts_fourth, starts_later, meets[0], meets[1], meets[2]));
+  endtask
+
+  // ==========================================================================
   // Run selection and verdict
   // ==========================================================================
   initial begin : watchdog
@@ -2360,6 +3141,7 @@
       "rst_apb_odd":   test_rst_apb(1);
       "rst_apb_even":  test_rst_apb(2);
       "contention":    test_contention();
+      "cap_start":     test_cap_start();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/design.json
+++ b/design.json
@@ -53,7 +53,8 @@
       "+test=rst_handshake +seed=8",
       "+test=rst_apb_odd +seed=5",
       "+test=rst_apb_even +seed=6",
-      "+test=contention +seed=7"
+      "+test=contention +seed=7",
+      "+test=cap_start +seed=13"
     ]
   },
   "spec": "doc/specification.rst",
