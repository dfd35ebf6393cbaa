diff --git a/rtl/uoc_top.sv b/rtl/uoc_top.sv
index 692fdbf..4bd6b22 100644
--- a/rtl/uoc_top.sv
+++ b/rtl/uoc_top.sv
@@ -211,10 +211,13 @@ module uoc_top
   logic [LINE_BITS-1:0] fill_head_ops;
   logic [LINE_BITS-1:0] fill_data;
   logic cfg_enable;
+  logic [BANKS-1:0] cfg_bank_disable;
+  logic [BANKS-1:0] bank_enable;
   logic [WAYS-1:0] cfg_way_disable;
   logic cfg_invalidate;
 
   assign fill_granted = |grant_fill;
+  assign bank_enable = {BANKS{cfg_enable}} & ~cfg_bank_disable;
 
   uoc_top_fill_port u_fill_port (
     .clk             (clk),
@@ -244,9 +247,10 @@ module uoc_top
     .head_count      (fill_head_count),
     .head_ppn        (fill_head_ppn),
     .head_ops        (fill_head_ops),
-    .cfg_enable      (cfg_enable),
-    .cfg_way_disable (cfg_way_disable),
-    .cfg_invalidate  (cfg_invalidate)
+    .cfg_enable       (cfg_enable),
+    .cfg_bank_disable (cfg_bank_disable),
+    .cfg_way_disable  (cfg_way_disable),
+    .cfg_invalidate   (cfg_invalidate)
   );
 
   uoc_top_fill_data u_fill_data (
@@ -444,7 +448,7 @@ module uoc_top
     .hit_store1      (hit_store1[0]),
     .hit_snoop       (hit_snoop[0]),
     .hit_evict       (hit_evict[0]),
-    .cfg_enable      (cfg_enable),
+    .cfg_enable      (bank_enable[0]),
     .cfg_way_disable (cfg_way_disable),
     .cfg_invalidate  (cfg_invalidate),
     .mbist_start     (mbist_start),
@@ -480,7 +484,7 @@ module uoc_top
     .hit_store1      (hit_store1[1]),
     .hit_snoop       (hit_snoop[1]),
     .hit_evict       (hit_evict[1]),
-    .cfg_enable      (cfg_enable),
+    .cfg_enable      (bank_enable[1]),
     .cfg_way_disable (cfg_way_disable),
     .cfg_invalidate  (cfg_invalidate),
     .mbist_start     (mbist_start),
@@ -516,7 +520,7 @@ module uoc_top
     .hit_store1      (hit_store1[2]),
     .hit_snoop       (hit_snoop[2]),
     .hit_evict       (hit_evict[2]),
-    .cfg_enable      (cfg_enable),
+    .cfg_enable      (bank_enable[2]),
     .cfg_way_disable (cfg_way_disable),
     .cfg_invalidate  (cfg_invalidate),
     .mbist_start     (mbist_start),
@@ -552,7 +556,7 @@ module uoc_top
     .hit_store1      (hit_store1[3]),
     .hit_snoop       (hit_snoop[3]),
     .hit_evict       (hit_evict[3]),
-    .cfg_enable      (cfg_enable),
+    .cfg_enable      (bank_enable[3]),
     .cfg_way_disable (cfg_way_disable),
     .cfg_invalidate  (cfg_invalidate),
     .mbist_start     (mbist_start),
@@ -588,7 +592,7 @@ module uoc_top
     .hit_store1      (hit_store1[4]),
     .hit_snoop       (hit_snoop[4]),
     .hit_evict       (hit_evict[4]),
-    .cfg_enable      (cfg_enable),
+    .cfg_enable      (bank_enable[4]),
     .cfg_way_disable (cfg_way_disable),
     .cfg_invalidate  (cfg_invalidate),
     .mbist_start     (mbist_start),
@@ -624,7 +628,7 @@ module uoc_top
     .hit_store1      (hit_store1[5]),
     .hit_snoop       (hit_snoop[5]),
     .hit_evict       (hit_evict[5]),
-    .cfg_enable      (cfg_enable),
+    .cfg_enable      (bank_enable[5]),
     .cfg_way_disable (cfg_way_disable),
     .cfg_invalidate  (cfg_invalidate),
     .mbist_start     (mbist_start),
@@ -660,7 +664,7 @@ module uoc_top
     .hit_store1      (hit_store1[6]),
     .hit_snoop       (hit_snoop[6]),
     .hit_evict       (hit_evict[6]),
-    .cfg_enable      (cfg_enable),
+    .cfg_enable      (bank_enable[6]),
     .cfg_way_disable (cfg_way_disable),
     .cfg_invalidate  (cfg_invalidate),
     .mbist_start     (mbist_start),
@@ -696,7 +700,7 @@ module uoc_top
     .hit_store1      (hit_store1[7]),
     .hit_snoop       (hit_snoop[7]),
     .hit_evict       (hit_evict[7]),
-    .cfg_enable      (cfg_enable),
+    .cfg_enable      (bank_enable[7]),
     .cfg_way_disable (cfg_way_disable),
     .cfg_invalidate  (cfg_invalidate),
     .mbist_start     (mbist_start),
diff --git a/rtl/uoc_top_fill_port.sv b/rtl/uoc_top_fill_port.sv
index 3cd3cdd..693b4b2 100644
--- a/rtl/uoc_top_fill_port.sv
+++ b/rtl/uoc_top_fill_port.sv
@@ -40,6 +40,7 @@ module uoc_top_fill_port
 
   // Configuration
   output logic cfg_enable,
+  output logic [BANKS-1:0] cfg_bank_disable,
   output logic [WAYS-1:0] cfg_way_disable,
   output logic cfg_invalidate
 );
@@ -54,6 +55,7 @@ module uoc_top_fill_port
   localparam int CFG_ENABLE_BIT = 0;
   localparam int CFG_INVALIDATE_BIT = 1;
   localparam int CFG_WAY_DISABLE_LSB = 4;
+  localparam int CFG_BANK_DISABLE_LSB = 8;
 
   typedef struct packed {
     logic cfg;
@@ -184,18 +186,22 @@ module uoc_top_fill_port
   // CONFIGURATION
   logic enable_q;
   logic [WAYS-1:0] way_disable_q;
+  logic [BANKS-1:0] bank_disable_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       enable_q <= 1'b1;
       way_disable_q <= '0;
+      bank_disable_q <= '0;
     end else if (cfg_apply) begin
       enable_q <= head_q.ops[CFG_ENABLE_BIT];
       way_disable_q <= head_q.ops[CFG_WAY_DISABLE_LSB +: WAYS];
+      bank_disable_q <= head_q.ops[CFG_BANK_DISABLE_LSB +: BANKS];
     end
   end
 
   assign cfg_enable = enable_q;
+  assign cfg_bank_disable = bank_disable_q;
   assign cfg_way_disable = way_disable_q;
   assign cfg_invalidate = cfg_apply & head_q.ops[CFG_INVALIDATE_BIT];
 
