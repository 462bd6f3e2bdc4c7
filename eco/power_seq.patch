--- a/tests/power_seq/power_seq_tb.sv
+++ b/tests/power_seq/power_seq_tb.sv
@@ -16,6 +16,7 @@
   localparam real DROP_DELAY_NS = 2.0;
   localparam int STATE_OFF = 0;
   localparam int STATE_RUN = 3;
+  localparam logic [31:0] ID_VALUE = 32'h5249_4402;
 
   localparam logic [11:0] ID = 12'h000;
   localparam logic [11:0] CTRL = 12'h008;
@@ -72,6 +73,8 @@
   int checks = 0;
   int reads = 0;
   int reports = 0;
+  int lost_reports = 0;
+  logic last_lost = 1'b0;
   bit traffic = 1'b0;
   bit drop_rail = 1'b0;
   bit rail_good = 1'b0;
@@ -95,6 +98,10 @@
       expect_known("smp_ready", smp_ready);
       if (rpt_valid === 1'b1 && rpt_ready) begin
         reports++;
+        last_lost = rpt_data[47];
+        if (rpt_data[47] === 1'b1) begin
+          lost_reports++;
+        end
       end
     end
   end
@@ -225,6 +232,17 @@
     end
   endtask
 
+  // Poll DROPPED until a report is counted as dropped
+  task automatic wait_dropped(input int limit, output logic [31:0] dropped);
+    for (int i = 0; i < limit; i++) begin
+      read_register(DROPPED, dropped);
+      if (dropped !== 32'd0) begin
+        return;
+      end
+    end
+    $fatal(1, "POWER SEQ FAIL: no report dropped in %s", phase);
+  endtask
+
   initial begin
     logic [31:0] value;
 
@@ -240,6 +258,10 @@
     // Configure and commit
     phase = "configure";
     read_register(ID, value);
+    if (value !== ID_VALUE) begin
+      $fatal(1, "POWER SEQ FAIL: ID reads %h, not %h", value, ID_VALUE);
+    end
+    $display("power_seq: ID %h", value);
     for (int q = 0; q < 8; q++) begin
       write_register(SEED0 + 4 * q, {6'd0, 10'(q * 37 + 5), 6'd0, 10'(q * 91 + 3)});
     end
@@ -264,6 +286,30 @@
     wait_reports(3, 600);
     $display("power_seq: %0.1f ns, %0d reports taken", $realtime, reports);
 
+    // Hold the report port until reports are dropped, so that LOST is set on the head report
+    // rpt_ready moves just after a rising edge, so that each transfer is counted at the falling edge before it.
+    phase = "reports held";
+    @(posedge clk_core);
+    #0.1 rpt_ready = 1'b0;
+    wait_dropped(4000, value);
+    @(negedge clk_core);
+    if (rpt_valid !== 1'b1 || rpt_data[47] !== 1'b1) begin
+      $fatal(1, "POWER SEQ FAIL: LOST not set on the head report after %0d drops (rpt_valid %b, rpt_data %h)",
+             value, rpt_valid, rpt_data);
+    end
+    $display("power_seq: %0.1f ns, DROPPED %0d, LOST set on the head report", $realtime, value);
+
+    // Release the port and take the queue, whose head carries LOST, and one report after it
+    phase = "reports released";
+    @(posedge clk_core);
+    #0.1 rpt_ready = 1'b1;
+    wait_reports(9, 600);
+    if (lost_reports == 0 || last_lost !== 1'b0) begin
+      $fatal(1, "POWER SEQ FAIL: %0d reports carried LOST, the last one %b", lost_reports, last_lost);
+    end
+    $display("power_seq: %0.1f ns, %0d reports taken, %0d with LOST, which the transfer cleared", $realtime,
+             reports, lost_reports);
+
     // Power-down by ENABLE
     phase = "power-down";
     traffic = 1'b0;
@@ -295,7 +341,8 @@
 
     // Report
     checking = 1'b0;
-    $display("power_seq: %0d checks, %0d register reads, %0d reports, %0d unknown", checks, reads, reports, unknowns);
+    $display("power_seq: %0d checks, %0d register reads, %0d reports, %0d with LOST, %0d unknown", checks, reads,
+             reports, lost_reports, unknowns);
     if (unknowns == 0) begin
       $display("POWER SEQ PASS");
     end else begin
