diff -ru a/rtl/uoc_tap.sv b/rtl/uoc_tap.sv
--- a/rtl/uoc_tap.sv
+++ b/rtl/uoc_tap.sv
@@ -85,7 +85,9 @@
     end
   end
 
-  always_ff @(posedge tck or negedge trst_sync_n) begin
+  // The update stages load at the falling edge of tck, as IEEE 1149.1 has it,
+  // so that a tck stopped low in Update-IR or Update-DR still updates.
+  always_ff @(negedge tck or negedge trst_sync_n) begin
     if (!trst_sync_n) begin
       instruction_q <= IDCODE;
     end else if (state_q == TEST_LOGIC_RESET) begin
@@ -133,7 +135,7 @@
     end
   end
 
-  always_ff @(posedge tck or negedge trst_sync_n) begin
+  always_ff @(negedge tck or negedge trst_sync_n) begin
     if (!trst_sync_n) begin
       mbist_run_q <= 1'b0;
     end else if (state_q == UPDATE_DR && instruction_q == MBIST_CTRL) begin
diff -ru a/rtl/uoc_top.sv b/rtl/uoc_top.sv
--- a/rtl/uoc_top.sv
+++ b/rtl/uoc_top.sv
@@ -87,6 +87,7 @@
   logic mbist_end;
   logic [BANKS-1:0] bank_mbist_done;
   logic [BANKS-1:0] bank_mbist_fail;
+  logic [BANKS-1:0] mbist_fail;
 
   uoc_top_mbist_control u_mbist_control (
     .clk       (clk),
@@ -95,6 +96,8 @@
     .done      (mbist_done),
     .start     (mbist_start),
     .bank_done (bank_mbist_done),
+    .bank_fail (bank_mbist_fail),
+    .fail      (mbist_fail),
     .busy      (mbist_busy),
     .busy_next (mbist_busy_next),
     .run_end   (mbist_end)
@@ -419,7 +422,7 @@
     .tdo             (tdo),
     .mbist_run       (mbist_run),
     .mbist_done_sync (mbist_done_sync),
-    .mbist_fail      (bank_mbist_fail)
+    .mbist_fail      (mbist_fail)
   );
 
   // BANKS
diff -ru a/rtl/uoc_top_mbist_control.sv b/rtl/uoc_top_mbist_control.sv
--- a/rtl/uoc_top_mbist_control.sv
+++ b/rtl/uoc_top_mbist_control.sv
@@ -12,6 +12,8 @@
   // Banks
   output logic start,
   input  logic [BANKS-1:0] bank_done,
+  input  logic [BANKS-1:0] bank_fail,
+  output logic [BANKS-1:0] fail,
 
   // Cache hold
   output logic busy,
@@ -42,24 +44,46 @@
   end
 
   // END OF RUN
-  // Done stays high from the last run until the banks see the next start, so only its rise ends a run.
+  // The banks' done falls three edges after a start and their reset ends two
+  // edges after this unit's, so their done is ignored at those edges. It would
+  // otherwise end a run that has just started again, or end a run after a core
+  // reset too short for the banks to see before this unit left it.
+  logic done_next;
   logic done_q;
   logic done_previous_q;
   logic end_q;
+  logic [1:0] done_mask_q;
+
+  assign done_next = &bank_done & !start_q & !done_mask_q[0];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       done_q <= 1'b0;
       done_previous_q <= 1'b0;
       end_q <= 1'b0;
+      done_mask_q <= '1;
     end else begin
-      done_q <= &bank_done;
+      done_q <= done_next;
       done_previous_q <= done_q;
       end_q <= run_end;
+      done_mask_q <= start_q ? '1 : done_mask_q >> 1;
     end
   end
 
-  assign run_end = done_q & !done_previous_q;
+  assign run_end = done_q & !done_previous_q & !start_q;
+
+  // FAIL BITS FOR THE TAP
+  // The TAP reads these in tck without a synchronizer, qualified by the
+  // synchronized done. They load at the edge where done rises and have no
+  // reset, so a core reset or a start, which clear the banks' own bits while
+  // tck can still see done high, leaves them as the run ended.
+  logic [BANKS-1:0] fail_q;
+
+  always_ff @(posedge clk) begin
+    if (rst_n && done_next && !done_q) begin
+      fail_q <= bank_fail;
+    end
+  end
 
   // CACHE HOLD
   // The hold lasts to the cycle of the end-of-run flush.
@@ -79,5 +103,6 @@
   assign start = start_q;
   assign busy = busy_q;
   assign done = done_q;
+  assign fail = fail_q;
 
 endmodule
