--- a/tests/survivors/survivors_tb.sv
+++ b/tests/survivors/survivors_tb.sv
@@ -289,7 +289,7 @@
 
     // Configure and commit
     phase = "configure";
-    expect_register(ID, 32'h5249_4401, '1);
+    expect_register(ID, 32'h5249_4402, '1);
     read_register(CONFIG, value);
     columns = value[7:0];
     $display("survivors: %0d columns", columns);
