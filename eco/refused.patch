diff --git a/doc/interface.rst b/doc/interface.rst
index 567f977..cd38857 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -182,14 +182,15 @@ address    name        access reset   fields
 ========== =========== ====== ======= ============================================
 0x000      CTRL        W      --      bit 0 START: 1 starts a frame
 0x004      STATUS      R/W1C  0       bit 0 BUSY, bit 1 DONE, bit 2 ABORT,
-                                      bit 3 CORE_RESET
+                                      bit 3 CORE_RESET, bit 4 REFUSED (release 1.4)
 0x008      LAMBDA      R/W    0       bits 7:0 lambda
 0x00C      MARGIN      R/W    0       bits 15:0 drop margin
 0x010      DIST0       R/W    0       bits 7:0 order-hint distance of reference 0
 0x014      DIST1       R/W    0       the same for reference 1
 ...        ...
 0x028      DIST6       R/W    0       the same for reference 6
-0x02C      PARAMS      R      R       bits 4:0 ARRAY_ROWS, the number of array rows
+0x02C      PARAMS      R      R       bits 4:0 ARRAY_ROWS, the number of array rows;
+                                      bits 15:8 REVISION (release 1.4)
 0x030      SEARCHED    R      0       bits 19:0 searched result beats of the last
                                       frame, saturating at 1,048,575 (release 1.1)
 0x100      COST[0]     R/W    0       bits 7:0 vector cost of a difference of 0
@@ -198,7 +199,10 @@ address    name        access reset   fields
 ========== =========== ====== ======= ============================================
 
 Distances are two's complement, -128 to +127. CTRL reads 0. PARAMS reads the
-build's ``ARRAY_ROWS`` (16 or 8), and a write to it is ignored without an error.
+build's ``ARRAY_ROWS`` (16 or 8) in bits 4:0 and the register map's REVISION in
+bits 15:8, and a write to it is ignored without an error. REVISION reads 1 in
+release 1.4. In releases 1.0 to 1.3 bits 15:8 are unused and read 0, so
+firmware can tell the releases apart.
 
 SEARCHED counts the result beats of the frame that are taken with the
 searched bit (bit 51) at 1, reference 0 included, and stays at 1,048,575 once
@@ -216,7 +220,12 @@ STATUS bits:
 - DONE is set when the last result beat of the frame has been taken.
 - ABORT is set when the engine has been reset, whatever it was doing.
 - CORE_RESET is 1 while the APB domain sees the engine in reset.
-- Writing 1 to DONE or ABORT clears it. An accepted START clears both.
+- REFUSED is set when a START is refused, while BUSY or CORE_RESET reads 1,
+  at the end of that transfer. It stays set until it is cleared (release
+  1.4).
+- Writing 1 to DONE, ABORT or REFUSED clears it. An accepted START clears
+  all three, and an APB reset clears every bit but BUSY and CORE_RESET,
+  which follow the engine.
 
 Where requests meet
 -------------------
@@ -224,8 +233,13 @@ Where requests meet
 ================================================ ===============================================
 case                                             outcome
 ================================================ ===============================================
-START while BUSY reads 1                         refused with ``apb_pslverr``; nothing changes
-START while CORE_RESET reads 1                   refused with ``apb_pslverr``; nothing changes
+START while BUSY reads 1                         refused with ``apb_pslverr``; REFUSED is set
+                                                 and nothing else changes
+START while CORE_RESET reads 1                   refused with ``apb_pslverr``; REFUSED is set
+                                                 and nothing else changes
+START while REFUSED reads 1                      if accepted, REFUSED reads 0 once the transfer
+                                                 ends; if refused, it stays 1
+write of 1 to REFUSED while it reads 0           nothing changes
 START with bits other than bit 0                 the other bits are ignored
 configuration write during a frame               taken by the register; the engine keeps the
                                                  values captured at the frame's start until
diff --git a/rtl/me_regs.sv b/rtl/me_regs.sv
index 66ab57f..9db64d5 100644
--- a/rtl/me_regs.sv
+++ b/rtl/me_regs.sv
@@ -38,6 +38,9 @@ module me_regs #(
   localparam logic [9:0] WORD_PARAMS = 10'h00B;
   localparam logic [9:0] WORD_SEARCHED = 10'h00C;
 
+  // PARAMS bits 15:8: the register map's revision, 1 from release 1.4 on.
+  localparam logic [7:0] REVISION = 8'd1;
+
   logic [9:0] word;
   logic       dist_hit;
   logic       table_hit;
@@ -209,6 +212,25 @@ module me_regs #(
     end
   end
 
+  // A START that is refused, while BUSY or CORE_RESET reads 1, ends its
+  // transfer to CTRL with the refusal sampled in its first cycle, and sets
+  // REFUSED (release 1.4). Writing 1 to it, an accepted START and the APB
+  // reset clear it.
+  logic status_refused;
+  logic start_refused;
+
+  assign start_refused = access & apb_pslverr & (word == WORD_CTRL);
+
+  always_ff @(posedge apb_clk) begin
+    if (apb_reset) begin
+      status_refused <= 1'b0;
+    end else if (start_refused) begin
+      status_refused <= 1'b1;
+    end else if (start_write || (status_write && apb_pwdata[4])) begin
+      status_refused <= 1'b0;
+    end
+  end
+
   // START TOGGLE
   always_ff @(posedge apb_clk) begin
     if (apb_reset) begin
@@ -265,7 +287,7 @@ module me_regs #(
           refuse = apb_pwrite & apb_pwdata[0] & (busy | core_reset_seen);
         end
         WORD_STATUS: begin
-          read_data[3:0] = {core_reset_seen, status_abort, status_done, busy};
+          read_data[4:0] = {status_refused, core_reset_seen, status_abort, status_done, busy};
         end
         WORD_LAMBDA: begin
           read_data[7:0] = cfg_lambda;
@@ -274,7 +296,7 @@ module me_regs #(
           read_data[15:0] = cfg_margin;
         end
         WORD_PARAMS: begin
-          read_data[4:0] = 5'(ARRAY_ROWS);
+          read_data[15:0] = {REVISION, 3'd0, 5'(ARRAY_ROWS)};
         end
         // The engine's count is held data, read only while busy is low.
         WORD_SEARCHED: begin
