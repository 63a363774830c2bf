diff --git a/rtl/huf_out_align.sv b/rtl/huf_out_align.sv
index 69ad341..deb0e17 100644
--- a/rtl/huf_out_align.sv
+++ b/rtl/huf_out_align.sv
@@ -111,6 +111,7 @@ module huf_out_align
 
   logic [2:0] gate_hold;
   logic       gate_en;
+  logic       gate_start;
   logic       busy;
   logic       startable;
 
@@ -135,7 +136,7 @@ module huf_out_align
 
   huf_clock_gate u_gate (
     .clk     (clk),
-    .en      (gate_en),
+    .en      (gate_en || gate_start),
     .scan_en (scan_en),
     .gclk    (gclk)
   );
@@ -235,6 +236,11 @@ module huf_out_align
   assign begin_block = !cur_busy && next_ready && !next_null && startable;
   assign issue       = cur_busy && issue_ok;
 
+  // A waiting block starts at the edge that ends the cycle in which its slot
+  // is done, and its start term lets that edge through the gate. The enable
+  // register, which sees the slot through busy, follows one cycle later.
+  assign gate_start = begin_block;
+
   assign line  = cur_next[cur_stream*8 +: 8];
   assign lines = cur_lines[cur_stream*8 +: 8];
 
