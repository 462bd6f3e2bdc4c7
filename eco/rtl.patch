--- a/rtl/rid_ahb_regs.sv
+++ b/rtl/rid_ahb_regs.sv
@@ -32,7 +32,7 @@
   output logic [319:0] stage_wdt
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5249_4401;
+  localparam logic [31:0] ID_VALUE = 32'h5249_4402;
   localparam logic [31:0] CONFIG_VALUE = {16'd0, 4'd3, 4'd8, 8'(COLUMNS)};
 
   localparam logic [5:0] WORD_ID      = 6'd0;
--- a/rtl/rid_rpt_port.sv
+++ b/rtl/rid_rpt_port.sv
@@ -28,6 +28,7 @@
   logic [63:0] shifted [8];
   logic [63:0] kept [8];
   logic [63:0] popped [8];
+  logic        lost;
 
   // A pushed report waits three cycles, longer than the pwr_ack synchronizer,
   // and is kept only if the rail is still good then. A rail drop closes the
@@ -94,6 +95,20 @@
     end
   end
 
-  assign rpt_data = entry[0];
+  // LOST marks the head report once a report has been dropped behind it. A
+  // core reset wins over a drop at the same edge, and a drop at the edge of a
+  // transfer marks the next report. Bit 47 of every stored report is zero, so
+  // the flag is ORed onto it.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lost <= 1'b0;
+    end else if (dropped) begin
+      lost <= 1'b1;
+    end else if (pop) begin
+      lost <= 1'b0;
+    end
+  end
+
+  assign rpt_data = {entry[0][63:48], entry[0][47] | lost, entry[0][46:0]};
 
 endmodule
