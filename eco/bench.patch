--- a/designs/rce_top.json
+++ b/designs/rce_top.json
@@ -92,7 +92,8 @@
       "+test=reset_both +case=plane +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
       "+test=reset_sweep +case=reset_tile +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
       "+test=cases +case=corner_pressure,unallocated_insert +dram=70,40,200,40 +seed=11",
-      "+test=fill_sweep +case=lookup_race +seed=12"
+      "+test=fill_sweep +case=lookup_race +seed=12",
+      "+test=cases +case=z_column +seed=13"
     ]
   },
   "spec": "doc/plan.rst",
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
