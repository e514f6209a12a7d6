diff -ru a/rtl/me_projection.sv b/rtl/me_projection.sv
--- a/rtl/me_projection.sv
+++ b/rtl/me_projection.sv
@@ -3,6 +3,7 @@
 module me_projection (
   input  logic          clk,
   input  logic          reset,
+  input  logic          scan_en,
   input  logic          in_valid,
   input  logic [15:0]   mv0_x,
   input  logic [15:0]   mv0_y,
@@ -223,6 +224,14 @@
     ref2_q    <= next_ref_q;
     sign_x2_q <= sign_x_q ^ pick_sign_q;
     sign_y2_q <= sign_y_q ^ pick_sign_q;
+  end
+
+  // The product words load only with a projection in the stage before, so their clocks are gated.
+  logic word2_clk;
+
+  me_clock_gate u_word2_gate (.clk(clk), .enable(run_q), .scan_en(scan_en), .gclk(word2_clk));
+
+  always_ff @(posedge word2_clk) begin
     {word_x2_q[3], word_x2_q[2], word_x2_q[1], word_x2_q[0]} <= product_words(abs_x_q, pick_scale_q);
     {word_y2_q[3], word_y2_q[2], word_y2_q[1], word_y2_q[0]} <= product_words(abs_y_q, pick_scale_q);
   end
@@ -249,6 +258,13 @@
     ref3_q    <= ref2_q;
     sign_x3_q <= sign_x2_q;
     sign_y3_q <= sign_y2_q;
+  end
+
+  logic word3_clk;
+
+  me_clock_gate u_word3_gate (.clk(clk), .enable(valid2_q), .scan_en(scan_en), .gclk(word3_clk));
+
+  always_ff @(posedge word3_clk) begin
     {word_x3_q[1], word_x3_q[0]} <= two_words(word_x2_q[0], word_x2_q[1], word_x2_q[2], word_x2_q[3]);
     {word_y3_q[1], word_y3_q[0]} <= two_words(word_y2_q[0], word_y2_q[1], word_y2_q[2], word_y2_q[3]);
   end
diff -ru a/rtl/me_scheduler.sv b/rtl/me_scheduler.sv
--- a/rtl/me_scheduler.sv
+++ b/rtl/me_scheduler.sv
@@ -2,6 +2,7 @@
 module me_scheduler (
   input  logic         clk,
   input  logic         reset,
+  input  logic         scan_en,
   input  logic [15:0]  margin,
 
   // block entries
@@ -544,6 +545,29 @@
         slot_release[s] <= (search_done && search_done_slot == 4'(s)) || drop_slots[s];
   end
 
+  // SEEDS AND CENTRES
+  // They load a few times a frame and hold for the rest, so their clocks are gated.
+  logic seed_clk, centre_clk;
+
+  me_clock_gate u_seed_gate   (.clk(clk), .enable(seed_valid && !reset),     .scan_en(scan_en), .gclk(seed_clk));
+  me_clock_gate u_centre_gate (.clk(clk), .enable(proj_out_valid && !reset), .scan_en(scan_en), .gclk(centre_clk));
+
+  always_ff @(posedge seed_clk)
+    if (seed_valid && !reset)
+      for (int c = 0; c < 2; c++)
+        for (int k = 0; k < 6; k++)
+          if (seed_ctx == 1'(c) && seed_ref == 3'(k + 1))
+            seed_q[c][k] <= seed_cost;
+
+  always_ff @(posedge centre_clk)
+    if (proj_out_valid && !reset)
+      for (int c = 0; c < 2; c++)
+        for (int k = 0; k < 6; k++)
+          if (proj_out_tag[0] == 1'(c) && proj_out_ref == 3'(k)) begin
+            centre_x_q[c][k] <= proj_centre_x;
+            centre_y_q[c][k] <= proj_centre_y;
+          end
+
   // CONTEXT UPDATE
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -640,20 +664,15 @@
       if (proj_out_valid)
         for (int c = 0; c < 2; c++)
           for (int k = 0; k < 6; k++)
-            if (proj_out_tag[0] == 1'(c) && proj_out_ref == 3'(k)) begin
-              proj_q[c][k]     <= 1'b1;
-              centre_x_q[c][k] <= proj_centre_x;
-              centre_y_q[c][k] <= proj_centre_y;
-            end
+            if (proj_out_tag[0] == 1'(c) && proj_out_ref == 3'(k))
+              proj_q[c][k] <= 1'b1;
 
       // seeds and ranking
       if (seed_valid)
         for (int c = 0; c < 2; c++)
           for (int k = 0; k < 6; k++)
-            if (seed_ctx == 1'(c) && seed_ref == 3'(k + 1)) begin
-              seed_q[c][k] <= seed_cost;
+            if (seed_ctx == 1'(c) && seed_ref == 3'(k + 1))
               over_q[c][k] <= over_seed[c];
-            end
       if (first_valid)
         first_q[rank_ctx_q] <= 1'b1;
       if (list_valid) begin
diff -ru a/rtl/me_seed.sv b/rtl/me_seed.sv
--- a/rtl/me_seed.sv
+++ b/rtl/me_seed.sv
@@ -129,8 +129,16 @@
     row0_q   <= row_valid && row_seed && row_index == 5'd0;
     ctx1_q   <= row_ctx;
     ref1_q   <= row_ref;
-    ad_q     <= ad_d;
-    neg_q    <= neg_d;
+  end
+
+  // The differences load only on a seed row, so their clock is gated.
+  logic ad_clk;
+
+  me_clock_gate u_ad_gate (.clk(clk), .enable(seed_row), .scan_en(scan_en), .gclk(ad_clk));
+
+  always_ff @(posedge ad_clk) begin
+    ad_q  <= ad_d;
+    neg_q <= neg_d;
   end
 
   // 3:2 COMPRESSOR
@@ -179,9 +187,15 @@
     else
       valid2_q <= valid1_q;
     {first2_q, last2_q, ctx2_q, ref2_q} <= {first1_q, last1_q, ctx1_q, ref1_q};
+  end
+
+  logic quad_clk;
+
+  me_clock_gate u_quad_gate (.clk(clk), .enable(valid1_q), .scan_en(scan_en), .gclk(quad_clk));
+
+  always_ff @(posedge quad_clk)
     for (int w = 0; w < 4; w++)
       quad_q[w] <= quad_d[w][11:0];
-  end
 
   // VECTOR COST OF THE CENTRE
   // Starts a cycle after row 0 of the window and is ready before row 8 reaches the
diff -ru a/rtl/seaward_me.sv b/rtl/seaward_me.sv
--- a/rtl/seaward_me.sv
+++ b/rtl/seaward_me.sv
@@ -311,6 +311,7 @@
   me_projection u_projection (
     .clk       (core_clk),
     .reset     (core_reset),
+    .scan_en   (scan_en),
     .in_valid  (proj_valid),
     .mv0_x     (proj_mv_x),
     .mv0_y     (proj_mv_y),
@@ -397,6 +398,7 @@
   me_scheduler u_scheduler (
     .clk              (core_clk),
     .reset            (core_reset),
+    .scan_en          (scan_en),
     .margin           (margin),
     .entry_rows_valid (entry_rows_valid),
     .entry_tag        (entry_tag),
