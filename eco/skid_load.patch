# ---------------------------------------------------------------------------
# skid_load.patch: stream valid out of the skid entries' load enables
# ---------------------------------------------------------------------------
# At the final 500 ps ingest budget, in_*_tvalid gated the load enable of
# all 65 bits of both skid entries, and the path through the accept gate,
# the enable fan-out and the load multiplexers missed at SS. A free entry
# now loads the stream's data in every cycle, and valid reaches only the
# count, ready and tlast registers of its stream. Ready is left out of the
# enables too, so that the 130 loads do not slow the tready output. The
# count alone says which entries hold a beat, and every read of the head in
# the merger is qualified by head_valid (its pop, phase, order, weight and
# payload terms), so a beat loaded while valid is low is never used. The
# ports behave exactly as before.
--- a/rtl/scu_skid_buffer.sv
+++ b/rtl/scu_skid_buffer.sv
@@ -25,7 +25,9 @@
 );
 
   // The head always sits in one register, so the merger reads it without a
-  // multiplexer in its one-cycle compare.
+  // multiplexer in its one-cycle compare. A free entry loads whatever the
+  // stream offers in every cycle, and only count_q says whether it holds a
+  // beat, so the merger must qualify every use of the head by head_valid.
   logic [64:0] head_q;
   logic [64:0] spare_q;
   logic [1:0]  count_q;
@@ -66,10 +68,10 @@
     end else begin
       if (count_q == 2'd2 && pop) begin
         head_q <= spare_q;
-      end else if (accept && (count_q == 2'd0 || pop)) begin
+      end else if (count_q == 2'd0 || pop) begin
         head_q <= {in_last, in_data};
       end
-      if (accept && count_q == 2'd1 && !pop) begin
+      if (count_q == 2'd1 && !pop) begin
         spare_q <= {in_last, in_data};
       end
     end
