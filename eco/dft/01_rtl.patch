--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -103,7 +103,27 @@
     .A_BIST_BM({32{1'b1}})
   );
 
-  // block unknown array data from scan flops
-  assign read_data = test_mode ? '0 : macro_dout;
+  // Fold the array's functional inputs into eight shadow flops, so that scan observes the logic that drives the
+  // macro. In test modes the shadow flops stand in for the array's data, which keeps unknown values from the scan
+  // flops and lets the patterns set the read data.
+  logic [7:0] fold;
+  logic [7:0] shadow;
+
+  always_comb begin
+    fold = address ^ {6'd0, write, enable};
+    for (int bit_index = 0; bit_index < 32; bit_index++) begin
+      fold[bit_index % 8] ^= write_data[bit_index] ^ write_mask[bit_index];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      shadow <= '0;
+    end else begin
+      shadow <= fold;
+    end
+  end
+
+  assign read_data = test_mode ? {4{shadow}} : macro_dout;
 
 endmodule
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -103,7 +103,27 @@
     .A_BIST_BM({64{1'b1}})
   );
 
-  // block unknown array data from scan flops
-  assign read_data = test_mode ? '0 : macro_dout;
+  // Fold the array's functional inputs into eight shadow flops, so that scan observes the logic that drives the
+  // macro. In test modes the shadow flops stand in for the array's data, which keeps unknown values from the scan
+  // flops and lets the patterns set the read data.
+  logic [7:0] fold;
+  logic [7:0] shadow;
+
+  always_comb begin
+    fold = address ^ {6'd0, write, enable};
+    for (int bit_index = 0; bit_index < 64; bit_index++) begin
+      fold[bit_index % 8] ^= write_data[bit_index] ^ write_mask[bit_index];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      shadow <= '0;
+    end else begin
+      shadow <= fold;
+    end
+  end
+
+  assign read_data = test_mode ? {8{shadow}} : macro_dout;
 
 endmodule
