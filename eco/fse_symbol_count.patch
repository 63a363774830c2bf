--- a/rtl/huf_fse_weights.sv
+++ b/rtl/huf_fse_weights.sv
@@ -341,6 +341,12 @@
         F_APPLY: begin
           remaining     <= remaining_next;
           symbol        <= symbol + 9'd1;
+          // The alphabet of the weights is 0 to 11: a count other than 0
+          // for a symbol of 12 or above is a malformed description, even
+          // if no state ever decodes that symbol.
+          if ((symbol >= 9'd12) && (count_value != 7'd1)) begin
+            error_q <= 1'b1;
+          end
           if (count_low) begin
             high_cell <= high_cell - 6'd1;
           end
