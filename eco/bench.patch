--- a/designs/rce_top.json
+++ b/designs/rce_top.json
@@ -84,7 +84,7 @@
     "plusargs": [
       "+test=workload +case=workload +seed=1",
       "+test=cases +case=plane,oblique_thin_wall,smallest_positive,result_order,norm_sweep +seed=2",
-      "+test=cases +case=entry_surface,block_faces,corner_partial +seed=3",
+      "+test=cases +case=entry_surface,block_faces,corner_partial,z_column +seed=3",
       "+test=cases +case=frames,hash_buckets,x_corridor +seed=4 +reinsert=1",
       "+test=cases +case=random_scene,volume_edge,wide_angle +seed=5 +reinsert=1",
       "+test=axi +case=plane +seed=6",
--- a/tb/rce_hash_tb.sv
+++ b/tb/rce_hash_tb.sv
@@ -169,9 +169,18 @@
     return extended * multiplier;
   endfunction
 
+  // z[10:0] bit-reversed, which the late change XORs onto the hash
+  function automatic logic [31:0] z_reversed(logic [KEY_W-1:0] key);
+    logic [31:0] reversed;
+    reversed = '0;
+    for (int b = 0; b < INDEX_W; b++) reversed[INDEX_W-1-b] = key[2*COORD_W+b];
+    return reversed;
+  endfunction
+
   function automatic logic [INDEX_W-1:0] bucket_index(logic [KEY_W-1:0] key);
     logic [31:0] h;
     h = hash_term(key[13:0], 32'd73856093) ^ hash_term(key[27:14], 32'd19349669) ^ hash_term(key[41:28], 32'd83492791);
+    h ^= z_reversed(key);
     return h[INDEX_W-1:0];
   endfunction
 
@@ -184,7 +193,7 @@
     logic [31:0]      rest;
     logic [31:0]      x_low;
     key = random_key();
-    rest = hash_term(key[27:14], 32'd19349669) ^ hash_term(key[41:28], 32'd83492791);
+    rest = hash_term(key[27:14], 32'd19349669) ^ hash_term(key[41:28], 32'd83492791) ^ z_reversed(key);
     x_low = ((32'(index) ^ rest) * 32'(inverse_x)) & 32'h7ff;
     key[10:0] = x_low[10:0];
     return key;
