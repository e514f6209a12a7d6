diff --git a/rtl/me_config_capture.sv b/rtl/me_config_capture.sv
index c2a0936..ed3b354 100644
--- a/rtl/me_config_capture.sv
+++ b/rtl/me_config_capture.sv
@@ -18,6 +18,8 @@ module me_config_capture (
   output logic         frame_start,
   input  logic         frame_done,
   input  logic         engine_busy,
+  input  logic         result_searched,  // a searched beat taken at the results port
+  output logic [19:0]  searched_count,
   output logic         done_toggle,
   output logic         core_busy,
   output logic         core_reset_level,
@@ -141,6 +143,40 @@ module me_config_capture (
     end
   end
 
+  // SEARCHED COUNT
+  // The count moves only inside a frame and settles two cycles before the busy
+  // level falls, so the APB side reads it as held data once busy is seen low.
+  logic searched_beat;
+  logic count_full;
+  logic count_enable;
+  logic count_clk;
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      searched_beat <= 1'b0;
+    end else begin
+      searched_beat <= result_searched;
+    end
+  end
+
+  assign count_full   = &searched_count;
+  assign count_enable = core_reset | start_pulse | (searched_beat & ~count_full);
+
+  me_clock_gate u_count_gate (
+    .clk     (core_clk),
+    .enable  (count_enable),
+    .scan_en (scan_en),
+    .gclk    (count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
+    if (core_reset || start_pulse) begin
+      searched_count <= '0;
+    end else begin
+      searched_count <= searched_count + 20'd1;
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       done_toggle <= 1'b0;
diff --git a/rtl/me_regs.sv b/rtl/me_regs.sv
index 781f2b2..66ab57f 100644
--- a/rtl/me_regs.sv
+++ b/rtl/me_regs.sv
@@ -23,6 +23,7 @@ module me_regs #(
   output logic         core_reset_ack,
   input  logic         done_toggle,
   input  logic         core_busy,
+  input  logic [19:0]  searched_count,
   input  logic         core_reset_level,
   input  logic         apb_reset_ack
 );
@@ -35,6 +36,7 @@ module me_regs #(
   localparam logic [9:0] WORD_DIST0  = 10'h004;
   localparam logic [9:0] WORD_DIST6  = 10'h00A;
   localparam logic [9:0] WORD_PARAMS = 10'h00B;
+  localparam logic [9:0] WORD_SEARCHED = 10'h00C;
 
   logic [9:0] word;
   logic       dist_hit;
@@ -274,6 +276,10 @@ module me_regs #(
         WORD_PARAMS: begin
           read_data[4:0] = 5'(ARRAY_ROWS);
         end
+        // The engine's count is held data, read only while busy is low.
+        WORD_SEARCHED: begin
+          read_data[19:0] = busy ? 20'd0 : searched_count;
+        end
         default: begin
           refuse = 1'b1;
         end
diff --git a/rtl/seaward_me.sv b/rtl/seaward_me.sv
index 7511bbd..4fc3658 100644
--- a/rtl/seaward_me.sv
+++ b/rtl/seaward_me.sv
@@ -63,6 +63,7 @@ module seaward_me #(
   logic         core_reset_level, core_reset_ack;
   logic         core_busy;
   logic         frame_start, frame_done, engine_busy;
+  logic [19:0]  searched_count;
 
   me_regs #(.ARRAY_ROWS(ARRAY_ROWS)) u_regs (
     .apb_clk          (apb_clk),
@@ -85,6 +86,7 @@ module seaward_me #(
     .core_reset_ack   (core_reset_ack),
     .done_toggle      (done_toggle),
     .core_busy        (core_busy),
+    .searched_count   (searched_count),
     .core_reset_level (core_reset_level),
     .apb_reset_ack    (apb_reset_ack)
   );
@@ -107,6 +109,8 @@ module seaward_me #(
     .frame_start      (frame_start),
     .frame_done       (frame_done),
     .engine_busy      (engine_busy),
+    .result_searched  (res_valid & res_ready & res_data[51]),
+    .searched_count   (searched_count),
     .done_toggle      (done_toggle),
     .core_busy        (core_busy),
     .core_reset_level (core_reset_level),
