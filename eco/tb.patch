--- a/tb/rid_tb.sv
+++ b/tb/rid_tb.sv
@@ -25,7 +25,10 @@
   localparam logic [11:0] ADDR_SEED0   = 12'h040;
   localparam logic [11:0] ADDR_W00     = 12'h080;
 
-  localparam logic [31:0] ID_VALUE = 32'h5249_4401;
+  localparam logic [31:0] ID_VALUE = 32'h5249_4402;
+
+  // Report fields
+  localparam int LOST_BIT = 47;
 
   // STATUS fields
   localparam int COMMIT_BUSY = 0;
@@ -748,35 +751,135 @@
   localparam int READY_RANDOM = 1;
   localparam int READY_NEVER  = 2;
   localparam int READY_PLANNED = 3;
+  localparam int READY_SCRIPTED = 4;
 
   int          ready_mode = READY_RANDOM;
   int          expect_index = 0;
   longint      report_stop_cycle = -1;
   logic        held_valid = 1'b0;
   logic [63:0] held_data = '0;
+  longint      pop_from = -1;
+  longint      pop_to = -1;
+  longint      planned_edge [0:MAX_REPORTS];
+
+  // Report queue model
+  // A report is dropped at an edge where it meets a full FIFO, which sets LOST. The transfer of the head report
+  // clears LOST unless a report is dropped at the same edge, and a core reset clears both. Only a schedule of
+  // report writes shows drops, so without one every report is expected to be queued.
+  bit          queue_model_on = 1'b0;
+  bit          schedule_on = 1'b0;
+  int          schedule_next = 0;
+  int          schedule_limit = 0;
+  logic [63:0] queue_words [FIFO_DEPTH];
+  int          queue_count = 0;
+  logic        lost_model = 1'b0;
+  int          dropped_model = 0;
+  int          drops_seen = 0;
+  int          drops_at_transfer = 0;
+  int          drops_in_reset = 0;
+  logic [2:0]  reset_history = 3'b111;
 
   always @(negedge clk_core) begin
     case (ready_mode)
       READY_ALWAYS: rpt_ready = 1'b1;
       READY_NEVER:  rpt_ready = 1'b0;
       READY_PLANNED: rpt_ready = next_planned_ready();
+      READY_SCRIPTED: rpt_ready = core_cycles + 1 >= pop_from && core_cycles + 1 <= pop_to;
       default:      rpt_ready = $urandom_range(3) != 0;
     endcase
     if (checks_on) begin
+      // LOST can rise under a held report, so bit 47 is compared with the queue model instead
       if (held_valid && rst_core_n && core_reset_edges == 0
-          && (rpt_valid !== 1'b1 || rpt_data !== held_data))
+          && (rpt_valid !== 1'b1 || without_lost(rpt_data) !== without_lost(held_data)))
         fail($sformatf("report 0x%016h changed or was withdrawn while rpt_ready was low", held_data));
+      if (rpt_valid === 1'b1 && rpt_data[46:43] !== 4'h0)
+        fail($sformatf("rpt_data[46:43] is not zero in report 0x%016h", rpt_data));
+      if (rpt_valid === 1'b1 && rpt_data[LOST_BIT] !== lost_model)
+        fail($sformatf("LOST is %b in report 0x%016h, expected %b", rpt_data[LOST_BIT], rpt_data, lost_model));
+      if (queue_model_on && rpt_valid !== (queue_count != 0))
+        fail($sformatf("rpt_valid is %b with %0d reports queued in the model", rpt_valid, queue_count));
       if (rpt_valid && rpt_ready)
         take_report(rpt_data);
     end
+    advance_queue(rpt_valid === 1'b1 && rpt_ready);
     held_valid = rpt_valid && !rpt_ready && rst_core_n;
     held_data = rpt_data;
   end
 
+  function automatic logic [63:0] without_lost(logic [63:0] word);
+    word[LOST_BIT] = 1'b0;
+    return word;
+  endfunction
+
+  // The core side's registers are reset at an edge when rst_core_n was low three edges before
+  always @(posedge clk_core)
+    reset_history <= {reset_history[1:0], !rst_core_n};
+
+  function automatic void advance_queue(bit pop);
+    bit          write;
+    bit          full;
+    logic [63:0] word;
+    write = 1'b0;
+    word = '0;
+    full = queue_count >= FIFO_DEPTH;
+    if (schedule_on && schedule_next < schedule_limit && planned_edge[schedule_next] == core_cycles + 1) begin
+      write = 1'b1;
+      word = expect_words[1 + schedule_next];
+      schedule_next++;
+    end
+
+    // reset wins over a drop and ends the window in flight
+    if (reset_history[2] === 1'b1) begin
+      if (write && full && !pop)
+        drops_in_reset++;
+      queue_count = 0;
+      lost_model = 1'b0;
+      dropped_model = 0;
+      schedule_on = 1'b0;
+      return;
+    end
+
+    if (pop && queue_count > 0) begin
+      for (int index = 0; index < FIFO_DEPTH - 1; index++)
+        queue_words[index] = queue_words[index + 1];
+      queue_count--;
+    end
+    if (write && full) begin
+      lost_model = 1'b1;
+      dropped_model++;
+      drops_seen++;
+      if (pop)
+        drops_at_transfer++;
+    end else begin
+      if (write) begin
+        queue_words[queue_count] = word;
+        queue_count++;
+      end
+      if (pop)
+        lost_model = 1'b0;
+    end
+  endfunction
+
+  // Edge of the next scheduled write, and of the next drop while rpt_ready stays low
+  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
+
+  function automatic longint next_write_edge();
+    if (!schedule_on || schedule_next >= schedule_limit)
+      return NEVER;
+    return planned_edge[schedule_next];
+  endfunction
+
+  function automatic longint next_drop_edge();
+    int index;
+    index = schedule_next + FIFO_DEPTH - queue_count;
+    if (!schedule_on || index >= schedule_limit)
+      return NEVER;
+    return planned_edge[index];
+  endfunction
+
   longint report_cycle [0:MAX_REPORTS];
 
   // Planned report writes of a window that starts from idle
-  longint planned_edge [0:MAX_REPORTS];
   int     planned_position [0:MAX_REPORTS];
   int     planned_depth [0:MAX_REPORTS];
   int     planned_next = 0;
@@ -796,7 +899,7 @@
 
   // Groups the reports by pass. Each group queues the next of the depths 1 to 7 that it can hold before a write
   // meets a pop.
-  function automatic void build_plan();
+  function automatic void build_plan(int windows);
     int first;
     int target;
     int depth;
@@ -822,6 +925,9 @@
     end
     planned_next = 0;
     plan_built = 1'b1;
+    schedule_next = 0;
+    schedule_limit = windows >= case_windows ? case_reports : count_reports_below(windows);
+    schedule_on = queue_model_on;
   endfunction
 
   function automatic logic next_planned_ready();
@@ -843,14 +949,26 @@
   endfunction
 
   function automatic void take_report(logic [63:0] word);
+    logic [63:0] expected;
     if (expect_index < MAX_REPORTS)
       report_cycle[expect_index] = core_cycles;
     if (report_stop_cycle >= 0 && core_cycles > report_stop_cycle)
       fail($sformatf("report 0x%016h delivered %0d cycles after the rail dropped", word, core_cycles - report_stop_cycle + 6));
-    if (expect_index >= case_reports)
+    if (queue_model_on) begin
+      expected = queue_words[0];
+      expected[LOST_BIT] = lost_model;
+      if (queue_count == 0)
+        fail($sformatf("report 0x%016h taken while the model holds none", word));
+      else if (word !== expected)
+        fail($sformatf("report %0d is 0x%016h, expected 0x%016h", expect_index, word, expected));
+    end else if (expect_index >= case_reports) begin
       fail($sformatf("report %0d (0x%016h) is more than the %0d expected", expect_index, word, case_reports));
-    else if (word !== expect_words[1 + expect_index])
-      fail($sformatf("report %0d is 0x%016h, expected 0x%016h", expect_index, word, expect_words[1 + expect_index]));
+    end else begin
+      expected = expect_words[1 + expect_index];
+      expected[LOST_BIT] = lost_model;
+      if (word !== expected)
+        fail($sformatf("report %0d is 0x%016h, expected 0x%016h", expect_index, word, expected));
+    end
     expect_index++;
   endfunction
 
@@ -977,8 +1095,8 @@
       capture_time[window] = slot_end_time;
       capture_cycle[window] = core_cycles;
       last_sample_cycle[window] = slot_end_cycle;
-      if (window == 0 && ready_mode == READY_PLANNED)
-        build_plan();
+      if (window == 0 && (ready_mode == READY_PLANNED || queue_model_on))
+        build_plan(count);
       windows_fed = window + 1;
       $display("[%0t ps] window %0d captured", $time, window);
       if (window == stray_after) begin
@@ -1147,7 +1265,7 @@
     set_geometry();
     arm_watchdog(60000);
 
-    $display("regs: reset values");
+    $display("regs: reset values, ID 0x%08h of logic revision %0d", ID_VALUE, ID_VALUE[7:0]);
     settle();
     reg_expect(ADDR_ID, ID_VALUE);
     expected_config = {16'h0, 4'd3, 4'd8, 8'(columns)};
@@ -1550,6 +1668,7 @@
     poll_on = 1'b1;
     if (case_reports <= FIFO_DEPTH)
       fail($sformatf("overflow: the case has %0d reports, too few to overflow", case_reports));
+    queue_model_on = 1'b1;
     commit_config(plan_of(0));
     power_up("overflow");
     ready_mode = READY_NEVER;
@@ -1564,8 +1683,12 @@
     settle();
     kept = case_reports < FIFO_DEPTH ? case_reports : FIFO_DEPTH;
     reg_expect(ADDR_DROPPED, 32'(case_reports - kept));
+    if (drops_seen != case_reports - kept)
+      fail($sformatf("overflow: the queue model dropped %0d reports, expected %0d", drops_seen,
+                     case_reports - kept));
     if (!rpt_valid)
       fail("overflow: rpt_valid low with reports queued");
+    expect_lost(1'b1, "overflow: head report after the drops");
 
     $display("overflow: power-down with %0d reports queued", kept);
     power_down("overflow");
@@ -1587,6 +1710,204 @@
     reg_expect(ADDR_DROPPED, 32'h0);
   endtask
 
+  // LOST and DROPPED
+  // Takes count reports, one an edge from the edge after next
+  task automatic take_reports(int count);
+    @(negedge clk_core);
+    pop_from = core_cycles + 2;
+    pop_to = pop_from + count - 1;
+    while (core_cycles < pop_to)
+      @(negedge clk_core);
+  endtask
+
+  // Takes the head report at the given edge
+  task automatic take_at(longint edge_number);
+    pop_from = edge_number;
+    pop_to = edge_number;
+    while (core_cycles < edge_number)
+      @(negedge clk_core);
+  endtask
+
+  // Compares a quarter cycle after an edge, when the model has taken the same edge as the port
+  task automatic expect_lost(logic value, string what);
+    @(posedge clk_core);
+    #(core_period / 4.0);
+    if (rpt_valid !== 1'b1)
+      fail($sformatf("%s: no report queued", what));
+    else if (rpt_data[LOST_BIT] !== value || lost_model !== value)
+      fail($sformatf("%s: LOST is %b in report 0x%016h, the model has %b, expected %b", what, rpt_data[LOST_BIT],
+                     rpt_data, lost_model, value));
+    else
+      $display("[%0t ps] %s: LOST %b in report 0x%016h, %0d queued", $time, what, value, rpt_data, queue_count);
+  endtask
+
+  // Waits until no report can drop, with rpt_ready low, in the next cycles
+  task automatic wait_quiet(int cycles, string what);
+    longint deadline;
+    deadline = core_cycles + 4 * window_cycles;
+    while (next_drop_edge() - core_cycles <= cycles) begin
+      if (core_cycles > deadline) begin
+        fail($sformatf("%s: no gap of %0d cycles without a drop", what, cycles));
+        return;
+      end
+      @(negedge clk_core);
+    end
+  endtask
+
+  task automatic wait_drops(int count, string what);
+    int first;
+    first = drops_seen;
+    while (drops_seen < first + count) begin
+      if (next_write_edge() == NEVER) begin
+        fail($sformatf("%s: the window ended after %0d of %0d drops", what, drops_seen - first, count));
+        return;
+      end
+      @(negedge clk_core);
+    end
+  endtask
+
+  task automatic wait_schedule_end();
+    while (next_write_edge() != NEVER)
+      @(negedge clk_core);
+    core_wait(16);
+  endtask
+
+  // Reads DROPPED from a fresh snapshot and compares it with the model. No report may drop meanwhile.
+  task automatic expect_dropped(string what, output logic [31:0] value);
+    int first;
+    first = drops_seen;
+    settle();
+    reg_read(ADDR_DROPPED, value);
+    if (drops_seen != first)
+      fail($sformatf("%s: a report dropped while DROPPED was read", what));
+    else if (value !== 32'(dropped_model))
+      fail($sformatf("%s: DROPPED reads %0d, expected %0d", what, value, dropped_model));
+    else
+      $display("[%0t ps] %s: DROPPED %0d", $time, what, value);
+  endtask
+
+  task automatic test_lost();
+    logic [31:0] value;
+    logic [31:0] dropped_before;
+    logic [31:0] dropped_after;
+    longint      edge_number;
+    int          first;
+    set_geometry();
+    load_case("overflow");
+    arm_watchdog(24 * HOLDOFF_CYCLES + window_cycles);
+    if (count_reports_below(1) < 4 * FIFO_DEPTH)
+      fail($sformatf("lost: window 0 of the case has %0d reports, too few", count_reports_below(1)));
+    queue_model_on = 1'b1;
+    ready_mode = READY_SCRIPTED;
+    commit_config(plan_of(0));
+    power_up("lost");
+
+    $display("lost: drops at a full queue with rpt_ready low");
+    feed_windows(1);
+    wait_drops(3, "lost: first drops");
+    wait_quiet(100, "lost: first drops");
+    if (rpt_data !== (expect_words[1] | 64'(1) << LOST_BIT))
+      fail($sformatf("lost: head report 0x%016h, expected report 0 with LOST", rpt_data));
+    expect_lost(1'b1, "lost: head report after the drops");
+    take_reports(1);
+    expect_lost(1'b0, "lost: next report after the head's transfer");
+
+    $display("lost: a drop at the edge of a transfer");
+    if (queue_count != FIFO_DEPTH - 1 || schedule_next + 1 >= schedule_limit)
+      fail($sformatf("lost: %0d reports queued before the drop at a transfer", queue_count));
+    edge_number = planned_edge[schedule_next + 1];
+    first = drops_at_transfer;
+    take_at(edge_number);
+    if (drops_at_transfer != first + 1)
+      fail("lost: no report dropped at the edge of the transfer");
+    expect_lost(1'b1, "lost: next head after a drop at a transfer");
+
+    $display("lost: CLEAR while LOST is set");
+    wait_quiet(150, "lost: DROPPED of the first overflow");
+    expect_dropped("lost: first overflow", value);
+    wait_drops(1, "lost: drops ahead of CLEAR");
+    wait_quiet(150, "lost: CLEAR");
+    first = drops_seen;
+    dropped_model = 0;
+    clear_counters("lost");
+    if (drops_seen != first)
+      fail("lost: a report dropped during CLEAR");
+    expect_lost(1'b1, "lost: head report after CLEAR");
+
+    $display("lost: a second overflow, DROPPED read before and after");
+    wait_drops(2, "lost: drops after CLEAR");
+    wait_quiet(30, "lost: queue drain");
+    take_reports(queue_count);
+    if (queue_count != 0 || rpt_valid)
+      fail("lost: the queue did not empty");
+    expect_dropped("lost: before the second overflow", dropped_before);
+    first = drops_seen;
+    wait_drops(3, "lost: second overflow");
+    wait_quiet(30, "lost: queue drain");
+    if (lost_model !== 1'b1)
+      fail("lost: LOST not set by the second overflow");
+    take_reports(queue_count);
+    expect_dropped("lost: after the second overflow", dropped_after);
+    if (dropped_after - dropped_before != 32'(drops_seen - first))
+      fail($sformatf("lost: DROPPED rose by %0d in the second overflow, %0d reports dropped",
+                     dropped_after - dropped_before, drops_seen - first));
+    $display("lost: second overflow of %0d reports from DROPPED %0d and %0d", dropped_after - dropped_before,
+             dropped_before, dropped_after);
+
+    $display("lost: hresetn with LOST set");
+    wait_schedule_end();
+    expect_lost(1'b1, "lost: head report before hresetn");
+    pulse_hclk_reset(32'h0);
+    wait (pwr_req === 1'b0 && pwr_ack === 1'b0);
+    expect_lost(1'b1, "lost: head report after hresetn");
+    expect_dropped("lost: after hresetn", value);
+
+    $display("lost: core reset at a drop");
+    commit_config(plan_of(0));
+    power_up("lost after hresetn");
+    take_reports(1);
+    expect_lost(1'b0, "lost: next report after the head's transfer");
+    feed_windows(1);
+    if (queue_count != FIFO_DEPTH - 1 || schedule_next + 1 >= schedule_limit)
+      fail($sformatf("lost: %0d reports queued before the core reset", queue_count));
+    edge_number = planned_edge[schedule_next + 1];
+    first = drops_in_reset;
+    while (core_cycles < edge_number - 4)
+      @(negedge clk_core);
+    rst_core_n = 1'b0;
+    repeat (CORE_RESET_CYCLES)
+      @(posedge clk_core);
+    #(core_period * 0.3);
+    rst_core_n = 1'b1;
+    if (drops_in_reset != first + 1)
+      fail("lost: the core reset did not meet a drop");
+    if (rpt_valid || lost_model)
+      fail("lost: reports or LOST left after the core reset");
+    wait_status_bit(CORE_RESET, 1'b0, 100, "lost: core reset over");
+    expect_dropped("lost: after the core reset", value);
+
+    $display("lost: power-down and power-up with reports queued");
+    commit_config(plan_of(0));
+    power_up("lost after the core reset");
+    feed_windows(1);
+    wait_schedule_end();
+    expect_lost(1'b1, "lost: head report before the power-down");
+    expect_dropped("lost: before the power-down", dropped_before);
+    power_down("lost");
+    core_wait(200);
+    expect_lost(1'b1, "lost: head report with the rail off");
+    power_up("lost again");
+    expect_lost(1'b1, "lost: head report after the power-up");
+    expect_dropped("lost: after the power-up", dropped_after);
+    take_reports(1);
+    expect_lost(1'b0, "lost: next report after the head's transfer");
+    take_reports(queue_count);
+    core_wait(16);
+    if (rpt_valid || queue_count != 0)
+      fail("lost: the queue did not empty");
+    power_down("lost");
+  endtask
+
   // Resets alone and together in mid-traffic
   task automatic test_resets();
     set_geometry();
@@ -2059,6 +2380,7 @@
       "falling":    test_falling();
       "commit":     test_commit();
       "overflow":   test_overflow();
+      "lost":       test_lost();
       "rounding":   test_rounding();
       "resets":     test_resets();
       "power":      test_power();
