# ---------------------------------------------------------------------------
# eval_ready.patch: tr_eval_tready registered beside its pin
# ---------------------------------------------------------------------------
# At the final 650 ps transcript budget, tr_eval_tready ran through the
# handshake into out_valid_q, open_q, open_lane_q and done_q and missed at
# SS. The pin now drives only the new register sent_q, through the AND with
# tr_eval_tvalid. In the cycle after a transfer the output register counts
# as empty, so tr_eval_tvalid is low in that cycle and a waiting beat loads
# at its end, as before. The round opens, and segment_done rises, in that
# same cycle from sent_q, so every port and the outstanding round behave in
# every cycle as before, and the 7-cycle reducer bound is unchanged.
# done_q is no longer needed, so the register count stays the same.
--- a/rtl/scu_reduce.sv
+++ b/rtl/scu_reduce.sv
@@ -300,12 +300,18 @@
   logic         out_round_q;
   logic         out_lane_q;
   logic [247:0] out_data_q;
+  logic         sent_q;
+  logic         out_full;
   logic         chain_sums;
   logic         handshake;
 
-  assign output_full  = out_valid_q;
+  // tr_eval_tready reaches only sent_q, beside its pin, and the register
+  // counts as empty in the cycle after a transfer. The port then behaves
+  // in every cycle as if the transfer had cleared out_valid_q at once.
+  assign out_full     = out_valid_q & ~sent_q;
+  assign output_full  = out_full;
   assign chain_sums   = node_valid_q[COLUMNS-1] & node_sums_q[COLUMNS-1];
-  assign finish_taken = ~out_valid_q & ~chain_sums & finish_valid;
+  assign finish_taken = ~out_full & ~chain_sums & finish_valid;
   assign handshake    = tr_eval_tvalid & tr_eval_tready;
 
   always_ff @(posedge core_clk) begin
@@ -314,7 +320,7 @@
       out_last_q  <= 1'b0;
       out_round_q <= 1'b0;
       out_lane_q  <= 1'b0;
-    end else if (!out_valid_q) begin
+    end else if (!out_full) begin
       if (chain_sums) begin
         out_valid_q <= 1'b1;
         out_last_q  <= 1'b0;
@@ -325,9 +331,17 @@
         out_last_q  <= finish_last;
         out_round_q <= finish_round;
         out_lane_q  <= 1'b0;
+      end else begin
+        out_valid_q <= 1'b0;
       end
-    end else if (handshake) begin
-      out_valid_q <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      sent_q <= 1'b0;
+    end else begin
+      sent_q <= handshake;
     end
   end
 
@@ -336,7 +350,7 @@
   scu_clock_gate u_gate_output (
     .clk         (core_clk),
     .rst_n       (core_rst_n),
-    .enable      (!out_valid_q && (chain_sums || finish_valid)),
+    .enable      (!out_full && (chain_sums || finish_valid)),
     .test_enable (scan_en),
     .gated_clk   (output_clock)
   );
@@ -351,7 +365,7 @@
     end
   end
 
-  assign tr_eval_tvalid = out_valid_q & port_rst_n;
+  assign tr_eval_tvalid = out_full & port_rst_n;
   assign tr_eval_tdata  = out_data_q;
   assign tr_eval_tlast  = out_last_q;
 
@@ -362,25 +376,23 @@
   logic open_lane_q;
   logic opens;
   logic closed_q;
-  logic done_q;
 
   // A round is outstanding from the edge after its beat is accepted, so a
   // challenge accepted at that same edge is discarded (interface
-  // description, section 3.2).
-  assign opens         = handshake & out_round_q;
-  assign round_open    = open_q;
-  assign round_is_lane = open_lane_q;
+  // description, section 3.2). sent_q marks that first cycle, in which
+  // the output register still holds the beat.
+  assign opens         = sent_q & out_round_q;
+  assign round_open    = open_q | opens;
+  assign round_is_lane = opens ? out_lane_q : open_lane_q;
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       open_q      <= 1'b0;
       open_lane_q <= 1'b0;
       closed_q    <= 1'b0;
-      done_q      <= 1'b0;
     end else begin
-      open_q   <= opens | (open_q & ~challenge_taken);
+      open_q   <= round_open & ~challenge_taken;
       closed_q <= challenge_taken;
-      done_q   <= handshake & out_last_q;
       if (opens) begin
         open_lane_q <= out_lane_q;
       end
@@ -388,6 +400,6 @@
   end
 
   assign round_closed = closed_q;
-  assign segment_done = done_q;
+  assign segment_done = sent_q & out_last_q;
 
 endmodule
