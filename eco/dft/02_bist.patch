--- a/rtl/exchange_lookup.sv
+++ b/rtl/exchange_lookup.sv
@@ -291,7 +291,9 @@
   assign way0_mask = {{19{write_full0}}, 1'b1, {44{write_full0}}};
   assign way1_mask = {{19{write_full1}}, 1'b1, {44{write_full1}}};
 
-  sram_256x64 u_way0 (
+  sram_256x64 #(
+    .TEST_BIST(1'b1)
+  ) u_way0 (
     .clk(clk),
     .rst_n(rst_n),
     .test_mode(test_mode),
@@ -312,7 +314,9 @@
     .bist_fail(bist_fail[0])
   );
 
-  sram_256x64 u_way1 (
+  sram_256x64 #(
+    .TEST_BIST(1'b1)
+  ) u_way1 (
     .clk(clk),
     .rst_n(rst_n),
     .test_mode(test_mode),
@@ -333,7 +337,9 @@
     .bist_fail(bist_fail[1])
   );
 
-  sram_256x32 u_bitmap (
+  sram_256x32 #(
+    .TEST_BIST(1'b1)
+  ) u_bitmap (
     .clk(clk),
     .rst_n(rst_n),
     .test_mode(test_mode),
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -1,6 +1,8 @@
 // SRAM 256x32 with BIST collar
 
-module sram_256x32 (
+module sram_256x32 #(
+  parameter bit TEST_BIST = 1'b0
+) (
   input  logic clk,
   input  logic rst_n,
   input  logic test_mode,
@@ -72,13 +74,34 @@
     end
   end
 
-  // compare read data one cycle after the access
+  // Compare the read data one cycle after the access. With TEST_BIST the comparator reads the write data and mask
+  // at the array's pins in test modes, in place of its unknown outputs, so that scan sets every compared bit and
+  // observes it in the fail flag. Kit multiplexers hold the select on every bit, because synthesis would otherwise
+  // move it behind the reduction and leave the tree on the unknown outputs.
+  logic [31:0] compare_data;
+  logic mismatch;
+
+  if (TEST_BIST) begin : g_test_compare
+    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
+      sg13g2_mux2_2 u_select (
+        .A0(macro_dout[bit_index]),
+        .A1(write_data[bit_index] ^ write_mask[bit_index]),
+        .S(test_mode),
+        .X(compare_data[bit_index])
+      );
+    end
+  end else begin : g_array_compare
+    assign compare_data = macro_dout;
+  end
+
+  assign mismatch = expect_later ? ~&compare_data : |compare_data;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bist_fail <= 1'b0;
     end else if (bist_clear) begin
       bist_fail <= 1'b0;
-    end else if (check_later && (macro_dout != {32{expect_later}})) begin
+    end else if (check_later && mismatch) begin
       bist_fail <= 1'b1;
     end
   end
@@ -111,6 +134,9 @@
 
   always_comb begin
     fold = address ^ {6'd0, write, enable};
+    if (TEST_BIST) begin
+      fold ^= step_address ^ {4'd0, step_data, step_read, step_write, step_enable};
+    end
     for (int bit_index = 0; bit_index < 32; bit_index++) begin
       fold[bit_index % 8] ^= write_data[bit_index] ^ write_mask[bit_index];
     end
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -1,6 +1,8 @@
 // SRAM 256x64 with BIST collar
 
-module sram_256x64 (
+module sram_256x64 #(
+  parameter bit TEST_BIST = 1'b0
+) (
   input  logic clk,
   input  logic rst_n,
   input  logic test_mode,
@@ -72,13 +74,34 @@
     end
   end
 
-  // compare read data one cycle after the access
+  // Compare the read data one cycle after the access. With TEST_BIST the comparator reads the write data and mask
+  // at the array's pins in test modes, in place of its unknown outputs, so that scan sets every compared bit and
+  // observes it in the fail flag. Kit multiplexers hold the select on every bit, because synthesis would otherwise
+  // move it behind the reduction and leave the tree on the unknown outputs.
+  logic [63:0] compare_data;
+  logic mismatch;
+
+  if (TEST_BIST) begin : g_test_compare
+    for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_bit
+      sg13g2_mux2_2 u_select (
+        .A0(macro_dout[bit_index]),
+        .A1(write_data[bit_index] ^ write_mask[bit_index]),
+        .S(test_mode),
+        .X(compare_data[bit_index])
+      );
+    end
+  end else begin : g_array_compare
+    assign compare_data = macro_dout;
+  end
+
+  assign mismatch = expect_later ? ~&compare_data : |compare_data;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bist_fail <= 1'b0;
     end else if (bist_clear) begin
       bist_fail <= 1'b0;
-    end else if (check_later && (macro_dout != {64{expect_later}})) begin
+    end else if (check_later && mismatch) begin
       bist_fail <= 1'b1;
     end
   end
@@ -111,6 +134,9 @@
 
   always_comb begin
     fold = address ^ {6'd0, write, enable};
+    if (TEST_BIST) begin
+      fold ^= step_address ^ {4'd0, step_data, step_read, step_write, step_enable};
+    end
     for (int bit_index = 0; bit_index < 64; bit_index++) begin
       fold[bit_index % 8] ^= write_data[bit_index] ^ write_mask[bit_index];
     end
