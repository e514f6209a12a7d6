diff --git a/design.json b/design.json
index 1fa0b34..575a1ed 100644
--- a/design.json
+++ b/design.json
@@ -71,7 +71,13 @@
       "+test=apb",
       "+test=core_reset",
       "+test=apb_reset",
-      "+test=schedule"
+      "+test=schedule",
+      "+test=refused_busy",
+      "+test=refused_core_reset",
+      "+test=refused_clear",
+      "+test=refused_start",
+      "+test=refused_apb_reset",
+      "+test=revision"
     ]
   },
   "spec": "doc/spec.rst",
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
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index c8b7927..ea40398 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -32,7 +32,8 @@ while [ $# -gt 0 ]; do
   esac
 done
 if [ ${#runs[@]} -eq 0 ]; then
-  runs=(workload backpressure slowcache ties projection drops interleave stress apb core_reset apb_reset schedule searched)
+  runs=(workload backpressure slowcache ties projection drops interleave stress apb core_reset apb_reset schedule searched
+    refused_busy refused_core_reset refused_clear refused_start refused_apb_reset revision)
 fi
 
 give_up() {
@@ -141,10 +142,10 @@ for run in "${runs[@]}"; do
 
   if [ -z "$reason" ]; then
     passed=$((passed + 1))
-    printf 'PASS %-13s %4d.%d s  %s\n' "$run" $((tenths / 10)) $((tenths % 10)) "$figures"
+    printf 'PASS %-18s %4d.%d s  %s\n' "$run" $((tenths / 10)) $((tenths % 10)) "$figures"
   else
     failed=$((failed + 1))
-    printf 'FAIL %-13s %4d.%d s  %s (%s)\n' "$run" $((tenths / 10)) $((tenths % 10)) "$reason" "$log"
+    printf 'FAIL %-18s %4d.%d s  %s (%s)\n' "$run" $((tenths / 10)) $((tenths % 10)) "$reason" "$log"
   fi
 done
 
diff --git a/tb/seaward_me_tb.sv b/tb/seaward_me_tb.sv
index f348176..9ff0b32 100644
--- a/tb/seaward_me_tb.sv
+++ b/tb/seaward_me_tb.sv
@@ -16,6 +16,8 @@ module seaward_me_tb;
   localparam logic [31:0] DONE       = 32'h2;
   localparam logic [31:0] ABORT      = 32'h4;
   localparam logic [31:0] CORE_RESET = 32'h8;
+  localparam logic [31:0] REFUSED    = 32'h10;
+  localparam logic [7:0]  REVISION   = 8'd1;  // PARAMS bits 15:8
 
   localparam int CONFIG_REGS = 73;  // LAMBDA, MARGIN, DIST0..6, COST0..63
   localparam int SEARCHED_MAX = 2 ** 20 - 1;
@@ -681,9 +683,12 @@ module seaward_me_tb;
     repeat (count) @(apb_drive_event);
   endtask
 
-  // An APB reset abandons the transfer, and the next one waits for apb_rst_n to rise.
+  // An APB reset abandons the transfer, and the next one waits for apb_rst_n to rise. With
+  // back_to_back set, apb_psel stays 1 after the transfer, so the caller must start the next
+  // one at once, and its setup cycle then follows with no idle cycle between.
   task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
-                            output logic [31:0] rdata, output bit error, output bit aborted);
+                            output logic [31:0] rdata, output bit error, output bit aborted,
+                            input bit back_to_back = 0);
     int resets_before;
     int waits;
     rdata = '0;
@@ -718,6 +723,7 @@ module seaward_me_tb;
         break;
       end
     end
+    if (back_to_back && !aborted) return;
     @(apb_drive_event);
     apb_psel    = 0;
     apb_penable = 0;
@@ -841,13 +847,17 @@ module seaward_me_tb;
     foreach (first_beat_edge[b]) first_beat_edge[b] = 0;
   endfunction
 
-  task automatic start_frame(logic [31:0] word);
-    apb_write(CTRL, word);
+  function automatic void open_frame();
     searched_taken = 0;
     frame_open = 1;
     blk_closed = 0;
     out_closed = 0;
     last_result_edge = core_edges;
+  endfunction
+
+  task automatic start_frame(logic [31:0] word);
+    apb_write(CTRL, word);
+    open_frame();
   endtask
 
   function automatic int frame_searched();
@@ -856,24 +866,27 @@ module seaward_me_tb;
 
   // STATUS reads BUSY alone while result beats are missing, then DONE alone. SEARCHED reads 0
   // up to the last beat, 0 or the frame's count from there until DONE, and the count after.
-  task automatic finish_frame();
+  // Bits in held, such as REFUSED, must read 1 at every poll besides.
+  task automatic finish_frame(logic [31:0] held = 0);
     logic [31:0] status;
     logic [31:0] count;
     int          after_last = 0;
+    string       busy_text = held == 0 ? "BUSY alone" : $sformatf("BUSY with %h", held);
+    string       done_text = held == 0 ? "DONE alone" : $sformatf("DONE with %h", held);
     forever begin
       apb_idle(4);
       apb_read(STATUS, status);
       if (results_at_read < res_total) begin
-        if (status !== BUSY)
-          fail($sformatf("STATUS reads %h with %0d of %0d result beats taken, expected BUSY alone",
-                         status, results_at_read, res_total));
-      end else if (status === DONE) begin
+        if (status !== (BUSY | held))
+          fail($sformatf("STATUS reads %h with %0d of %0d result beats taken, expected %s",
+                         status, results_at_read, res_total, busy_text));
+      end else if (status === (DONE | held)) begin
         break;
       end else begin
-        if (status !== BUSY && status !== (BUSY | DONE))
+        if (status !== (BUSY | held) && status !== (BUSY | DONE | held))
           fail($sformatf("STATUS reads %h after the last result beat", status));
         if (++after_last > 100) begin
-          fail($sformatf("STATUS reads %h, not DONE alone, 100 reads after the last result beat", status));
+          fail($sformatf("STATUS reads %h, not %s, 100 reads after the last result beat", status, done_text));
           break;
         end
       end
@@ -935,12 +948,18 @@ module seaward_me_tb;
     return 1;
   endfunction
 
+  function automatic logic [31:0] params_word(int rows);
+    return {16'h0, REVISION, 3'h0, 5'(rows)};
+  endfunction
+
   // The build's array rows, from PARAMS
   task automatic read_array_rows(output int rows);
     logic [31:0] data;
     apb_read(PARAMS, data);
-    rows = int'(data);
-    if (data !== 16 && data !== 8) fail($sformatf("PARAMS reads %h, expected 16 or 8 array rows", data));
+    rows = int'(data[4:0]);
+    if (data !== params_word(16) && data !== params_word(8))
+      fail($sformatf("PARAMS reads %h, expected REVISION %0d in bits 15:8 and 16 or 8 array rows in bits 4:0",
+                     data, REVISION));
   endtask
 
   // The steady part runs from block first up to, not including, block last.
@@ -1105,9 +1124,9 @@ module seaward_me_tb;
     // PARAMS is read-only, and a write to it ends without apb_pslverr
     read_array_rows(rows);
     apb_write(PARAMS, 32'h0);
-    expect_read(PARAMS, rows, "PARAMS after writing 0");
+    expect_read(PARAMS, params_word(rows), "PARAMS after writing 0");
     apb_write(PARAMS, 32'hFFFF_FFFF);
-    expect_read(PARAMS, rows, "PARAMS after writing FFFFFFFF");
+    expect_read(PARAMS, params_word(rows), "PARAMS after writing FFFFFFFF");
 
     // SEARCHED is read-only in the same way, and 0 after the power-up reset
     expect_searched(0, "after power-up");
@@ -1130,7 +1149,7 @@ module seaward_me_tb;
     foreach (unmapped[i]) expect_unmapped(unmapped[i]);
     for (int i = 0; i < CONFIG_REGS; i++)
       expect_read(config_addr(i), written[i] & config_mask(i), "after accesses to unmapped addresses");
-    expect_read(PARAMS, rows, "PARAMS after every register was written");
+    expect_read(PARAMS, params_word(rows), "PARAMS after every register was written");
     expect_searched(0, "after every register was written");
 
     // CTRL with bit 0 clear, and the read-only STATUS bits
@@ -1147,7 +1166,9 @@ module seaward_me_tb;
     expect_read(STATUS, BUSY, "STATUS after START");
     expect_refused(CTRL, 1, "START while BUSY");
     apb_write(STATUS, BUSY | CORE_RESET);
-    expect_read(STATUS, BUSY, "STATUS after writing its read-only bits");
+    expect_read(STATUS, BUSY | REFUSED, "STATUS after writing its read-only bits");
+    apb_write(STATUS, REFUSED);
+    expect_read(STATUS, BUSY, "STATUS after writing 1 to REFUSED");
     configure_inverted();
     if (res_next >= res_total) fail("the frame ended before the configuration was written again");
     finish_frame();
@@ -1171,7 +1192,7 @@ module seaward_me_tb;
     // DONE is cleared by writing 1 to it alone
     apb_write(STATUS, 0);
     expect_read(STATUS, DONE, "STATUS after writing 0");
-    apb_write(STATUS, BUSY | ABORT | CORE_RESET);
+    apb_write(STATUS, BUSY | ABORT | CORE_RESET | REFUSED);
     expect_read(STATUS, DONE, "STATUS after writing 1 to all bits but DONE");
     apb_write(STATUS, DONE);
     expect_read(STATUS, 0, "STATUS after writing 1 to DONE");
@@ -1184,15 +1205,17 @@ module seaward_me_tb;
     poll_status(CORE_RESET, CORE_RESET, "engine reset while idle", status);
     expect_read(STATUS, ABORT | CORE_RESET, "STATUS during an engine reset");
     expect_refused(CTRL, 1, "START while CORE_RESET");
-    expect_read(STATUS, ABORT | CORE_RESET, "STATUS after a refused START");
+    expect_read(STATUS, ABORT | CORE_RESET | REFUSED, "STATUS after a refused START");
     expect_searched(0, "during an engine reset while idle");
     core_random_phase();
     core_reset_rise();
     poll_status(CORE_RESET, 0, "engine reset ends", status);
-    expect_read(STATUS, ABORT, "STATUS after an engine reset");
+    expect_read(STATUS, ABORT | REFUSED, "STATUS after an engine reset");
     expect_searched(0, "after an engine reset while idle");
     apb_write(STATUS, ABORT);
-    expect_read(STATUS, 0, "STATUS after writing 1 to ABORT");
+    expect_read(STATUS, REFUSED, "STATUS after writing 1 to ABORT");
+    apb_write(STATUS, REFUSED);
+    expect_read(STATUS, 0, "STATUS after writing 1 to REFUSED");
     apb_idle(20);
   endtask
 
@@ -1359,7 +1382,7 @@ module seaward_me_tb;
     expect_refused(CTRL, 1, "START in a frame after an APB reset");
     if (res_next >= res_total) fail("the frame ended before START was written after the APB reset");
     for (int i = 0; i < CONFIG_REGS; i++) expect_read(config_addr(i), 0, "reset value after an APB reset");
-    finish_frame();
+    finish_frame(REFUSED);
 
     // the frame again, configured anew
     configure();
@@ -1383,6 +1406,216 @@ module seaward_me_tb;
     apb_idle(40);
   endtask
 
+  // REFUSED AND REVISION
+  task automatic expect_config(string what);
+    for (int i = 0; i < CONFIG_REGS; i++) expect_read(config_addr(i), cfg_words[i] & config_mask(i), what);
+  endtask
+
+  // STATUS is read in the transfer straight after START, the first that can see it.
+  task automatic start_then_status(string what);
+    logic [31:0] unused;
+    logic [31:0] status;
+    bit          error;
+    bit          aborted;
+    apb_access(1, CTRL, 1, unused, error, aborted, 1);
+    if (aborted || error) fail($sformatf("%s: START ended with aborted %b pslverr %b", what, aborted, error));
+    open_frame();
+    apb_read(STATUS, status);
+    if (status !== BUSY)
+      fail($sformatf("%s: STATUS reads %h in the transfer after START, expected BUSY alone", what, status));
+  endtask
+
+  task automatic engine_reset_idle(logic [31:0] want, string what);
+    logic [31:0] status;
+    core_random_phase();
+    core_reset_fall();
+    poll_status(CORE_RESET, CORE_RESET, what, status);
+    expect_read(STATUS, want | ABORT | CORE_RESET, {"STATUS in an ", what});
+    expect_refused(CTRL, 1, {"START in an ", what});
+    expect_read(STATUS, want | ABORT | CORE_RESET | REFUSED, {"STATUS after START refused in an ", what});
+  endtask
+
+  task automatic engine_reset_release(string what);
+    logic [31:0] status;
+    core_cycles($urandom_range(200, 20));
+    core_random_phase();
+    core_reset_rise();
+    poll_status(CORE_RESET, 0, what, status);
+  endtask
+
+  task automatic run_refused_busy();
+    load_case("short");
+    configure();
+    prepare_frame();
+    start_frame(1);
+    expect_read(STATUS, BUSY, "STATUS after START");
+
+    // a write of CTRL without START is not refused
+    apb_write(CTRL, 0);
+    expect_read(STATUS, BUSY, "STATUS after writing 0 to CTRL while BUSY");
+
+    expect_refused(CTRL, 1, "START while BUSY");
+    expect_read(STATUS, BUSY | REFUSED, "STATUS after START refused while BUSY");
+    expect_refused(CTRL, 32'hFFFF_FFFF, "START with every bit set while BUSY and REFUSED");
+    expect_read(STATUS, BUSY | REFUSED, "STATUS after a second START refused while BUSY");
+
+    // nothing else changes, and the frame runs on with REFUSED set
+    expect_read(CTRL, 0, "CTRL after START refused while BUSY");
+    expect_config("configuration after START refused while BUSY");
+    expect_searched(0, "after START refused while BUSY");
+    finish_frame(REFUSED);
+  endtask
+
+  // The first reset is given while idle and the second in mid-frame, and each START refused
+  // there must set REFUSED alone. The START that follows each one is accepted.
+  task automatic run_refused_core_reset();
+    logic [31:0] status;
+    load_case("short");
+    configure();
+
+    // engine reset while idle, with a block beat offered
+    prepare_frame();
+    engine_reset_idle(0, "engine reset while idle");
+    expect_config("configuration after START refused in an engine reset");
+    expect_searched(0, "after START refused in an engine reset while idle");
+    engine_reset_release("engine reset while idle ends");
+    expect_read(STATUS, ABORT | REFUSED, "STATUS after the engine reset while idle");
+    apb_idle(20);
+    expect_read(STATUS, ABORT | REFUSED, "STATUS 20 cycles after the engine reset while idle");
+    start_frame(1);
+    finish_frame();
+
+    // The pin falls within a cycle of a result beat, so that at least five beats remain and
+    // DONE stays clear.
+    prepare_frame();
+    start_frame(1);
+    wait_results($urandom_range(res_total - 8, 1));
+    core_random_phase();
+    core_reset_fall();
+    poll_status(BUSY | ABORT | CORE_RESET, ABORT | CORE_RESET, "engine reset in mid-frame", status);
+    expect_refused(CTRL, 1, "START in an engine reset in mid-frame");
+    expect_read(STATUS, ABORT | CORE_RESET | REFUSED, "STATUS after START refused in an engine reset in mid-frame");
+    expect_config("configuration after START refused in an engine reset in mid-frame");
+    expect_searched(0, "after START refused in an engine reset in mid-frame");
+    engine_reset_release("engine reset in mid-frame ends");
+    expect_read(STATUS, ABORT | REFUSED, "STATUS after the engine reset in mid-frame");
+    start_frame(1);
+    finish_frame();
+  endtask
+
+  task automatic run_refused_clear();
+    load_case("short");
+    configure();
+    prepare_frame();
+    start_frame(1);
+    expect_refused(CTRL, 1, "START while BUSY");
+    expect_read(STATUS, BUSY | REFUSED, "STATUS after START refused while BUSY");
+
+    // writes that leave REFUSED set
+    apb_write(STATUS, 0);
+    expect_read(STATUS, BUSY | REFUSED, "STATUS with REFUSED after writing 0");
+    apb_write(STATUS, ~REFUSED);
+    expect_read(STATUS, BUSY | REFUSED, "STATUS with REFUSED after writing 1 to every bit but REFUSED");
+
+    // W1C, and a second write of 1 while it reads 0
+    apb_write(STATUS, REFUSED);
+    expect_read(STATUS, BUSY, "STATUS after writing 1 to REFUSED");
+    apb_write(STATUS, REFUSED);
+    expect_read(STATUS, BUSY, "STATUS after writing 1 to REFUSED while it reads 0");
+
+    // set again, and kept over the frame's DONE
+    expect_refused(CTRL, 1, "second START while BUSY");
+    expect_read(STATUS, BUSY | REFUSED, "STATUS after a second START refused while BUSY");
+    finish_frame(REFUSED);
+
+    // DONE and REFUSED are cleared apart
+    apb_write(STATUS, ~(DONE | REFUSED));
+    expect_read(STATUS, DONE | REFUSED, "STATUS with DONE and REFUSED after writing 1 to every other bit");
+    apb_write(STATUS, DONE);
+    expect_read(STATUS, REFUSED, "STATUS with DONE and REFUSED after writing 1 to DONE");
+    apb_write(STATUS, 0);
+    expect_read(STATUS, REFUSED, "STATUS with REFUSED alone after writing 0");
+    apb_write(STATUS, 32'hFFFF_FFFF);
+    expect_read(STATUS, 0, "STATUS with REFUSED after writing FFFFFFFF");
+    apb_idle(20);
+  endtask
+
+  task automatic run_refused_start();
+    load_case("short");
+    configure();
+
+    // REFUSED set while BUSY and kept to DONE
+    prepare_frame();
+    start_frame(1);
+    expect_refused(CTRL, 1, "START while BUSY");
+    expect_read(STATUS, BUSY | REFUSED, "STATUS after START refused while BUSY");
+    finish_frame(REFUSED);
+
+    prepare_frame();
+    start_then_status("START with DONE and REFUSED set");
+    finish_frame();
+
+    // REFUSED set in an engine reset, with ABORT
+    apb_write(STATUS, DONE);
+    prepare_frame();
+    engine_reset_idle(0, "engine reset while idle");
+    engine_reset_release("engine reset while idle ends");
+    expect_read(STATUS, ABORT | REFUSED, "STATUS after the engine reset");
+    start_then_status("START with ABORT and REFUSED set");
+    finish_frame();
+  endtask
+
+  task automatic run_refused_apb_reset();
+    logic [31:0] status;
+    load_case("short");
+    configure();
+
+    // APB reset in a frame with REFUSED set
+    prepare_frame();
+    start_frame(1);
+    expect_refused(CTRL, 1, "START while BUSY");
+    expect_read(STATUS, BUSY | REFUSED, "STATUS after START refused while BUSY");
+    apb_reset_pulse($urandom_range(6, 2));
+    expect_read(STATUS, BUSY, "STATUS after an APB reset in a frame with REFUSED set");
+    if (res_next >= res_total) fail("the frame ended before STATUS was read after the APB reset");
+    finish_frame();
+
+    // APB reset during an engine reset, with DONE, ABORT and REFUSED set
+    prepare_frame();
+    engine_reset_idle(DONE, "engine reset after a frame");
+    apb_reset_pulse($urandom_range(6, 2));
+    expect_read(STATUS, CORE_RESET, "STATUS after an APB reset during an engine reset");
+    engine_reset_release("engine reset after the APB reset ends");
+    expect_read(STATUS, 0, "STATUS after the engine reset that spanned an APB reset");
+
+    // the frame again, configured anew
+    run_frame();
+  endtask
+
+  // PARAMS is read-only and keeps its value over an APB reset.
+  task automatic run_revision();
+    logic [31:0] data;
+    int          rows;
+    apb_read(PARAMS, data);
+    rows = int'(data[4:0]);
+    $display("[%t] PARAMS reads %h: REVISION %0d, ARRAY_ROWS %0d", $realtime, data, data[15:8], data[4:0]);
+    if (data[15:8] !== REVISION) fail($sformatf("PARAMS bits 15:8 read %0d, expected REVISION %0d", data[15:8], REVISION));
+    if (data[4:0] !== 5'd16 && data[4:0] !== 5'd8)
+      fail($sformatf("PARAMS bits 4:0 read %0d, expected 16 or 8 array rows", data[4:0]));
+    if (data[31:16] !== 0 || data[7:5] !== 0) fail($sformatf("PARAMS reads %h, unused bits set", data));
+
+    apb_write(PARAMS, 32'h0);
+    expect_read(PARAMS, params_word(rows), "PARAMS after writing 0");
+    apb_write(PARAMS, 32'hFFFF_FFFF);
+    expect_read(PARAMS, params_word(rows), "PARAMS after writing FFFFFFFF");
+    apb_write(PARAMS | 12'h1, ~params_word(rows));
+    expect_read(PARAMS | 12'h2, params_word(rows), "PARAMS through byte address 02E after writing its inverse");
+
+    apb_reset_pulse($urandom_range(3, 1));
+    expect_read(PARAMS, params_word(rows), "PARAMS after an APB reset");
+    apb_idle(20);
+  endtask
+
   // The pairs again with their two blocks swapped, so that the block with a survivor sits in
   // the other ranking context.
   task automatic run_interleave();
@@ -1556,6 +1789,12 @@ module seaward_me_tb;
       end
       "schedule": run_schedule();
       "searched": run_searched();
+      "refused_busy": run_refused_busy();
+      "refused_core_reset": run_refused_core_reset();
+      "refused_clear": run_refused_clear();
+      "refused_start": run_refused_start();
+      "refused_apb_reset": run_refused_apb_reset();
+      "revision": run_revision();
       default: fail($sformatf("no run is named %s", test_name));
     endcase
     finish_run();
