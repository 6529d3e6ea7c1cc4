--- a/rtl/rce_hash_index.sv
+++ b/rtl/rce_hash_index.sv
@@ -13,6 +13,8 @@
   logic [INDEX_W-1:0] x_product;
   logic [INDEX_W-1:0] y_product;
   logic [INDEX_W-1:0] z_product;
+  logic [INDEX_W-1:0] z_reversed;
+  logic [INDEX_W-1:0] z_term;
   logic [INDEX_W-1:0] hash;
 
   // Take the low coordinate bits. Bits 11 and up of a coordinate, and so its
@@ -31,8 +33,17 @@
   // 83492791 mod 2048 = 1975 = 2048 - 64 - 8 - 1
   assign z_product = 11'd0 - (z << 6) - (z << 3) - z;
 
+  // Reverse the low z bits, z[0] onto bit 10
+  for (genvar b = 0; b < INDEX_W; b++) begin : g_reverse
+    assign z_reversed[b] = z[INDEX_W-1-b];
+  end
+
+  // Fold the reversed bits into the z term. This XOR stands level with
+  // x_product ^ y_product, so the index keeps its logic depth.
+  assign z_term = z_product ^ z_reversed;
+
   // Combine the products
-  assign hash = x_product ^ y_product ^ z_product;
+  assign hash = x_product ^ y_product ^ z_term;
   assign index = hash;
 
 endmodule
