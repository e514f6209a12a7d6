`timescale 1ns/1ps

module seaward_me_tb;

  // REGISTER MAP
  localparam logic [11:0] CTRL   = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] LAMBDA = 12'h008;
  localparam logic [11:0] MARGIN = 12'h00C;
  localparam logic [11:0] DIST0  = 12'h010;
  localparam logic [11:0] PARAMS = 12'h02C;
  localparam logic [11:0] COST0  = 12'h100;

  localparam logic [31:0] BUSY       = 32'h1;
  localparam logic [31:0] DONE       = 32'h2;
  localparam logic [31:0] ABORT      = 32'h4;
  localparam logic [31:0] CORE_RESET = 32'h8;

  localparam int CONFIG_REGS = 73;  // LAMBDA, MARGIN, DIST0..6, COST0..63

  // LIMITS
  localparam int  MAX_BLOCKS      = 128;
  localparam real APB_PERIOD      = 5.0;
  localparam real APB_SKEW        = 0.5;
  localparam int  RESULT_TIMEOUT  = 40000;    // core cycles without a result beat
  localparam int  RUN_TIMEOUT     = 3000000;  // core cycles in one run
  localparam int  POLL_LIMIT      = 400;
  localparam int  SEED_LAST_ROW   = 23;       // last window row that a seed uses
  localparam int  ERRORS_SHOWN    = 25;
  localparam int  ERRORS_FATAL    = 200;
  localparam int  WORKLOAD_PERIOD = 32;       // blocks in one period of the workload frame
  localparam int  RESULT_SLOTS    = 8;        // blocks holding result slots
  localparam int  MAX_OUTSTANDING = 9;        // blocks taken and not yet fully returned: slots and output register

  // PORTS
  logic         core_clk = 0;
  logic         apb_clk = 0;
  logic         core_rst_n = 0;
  logic         apb_rst_n = 0;
  logic         wdat_valid = 0;
  logic [255:0] wdat_data = '0;
  logic         blk_valid = 0;
  logic         blk_ready;
  logic [127:0] blk_data = '0;
  logic         wreq_valid;
  logic         wreq_ready = 0;
  logic [31:0]  wreq_addr;
  logic         res_valid;
  logic         res_ready = 0;
  logic [63:0]  res_data;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  seaward_me dut (.*);

  // RUN SETTINGS
  string       test_name = "workload";
  string       cases_dir = "tests/cases";
  real         core_period = 0.667;
  real         core_high = 0.333;
  real         core_skew = 0.083;
  real         apb_phase = 1.37;
  int unsigned seed = 1;
  bit          trace = 0;  // print every transfer
  int          errors = 0;

  // PORT PACING
  typedef enum int {STEADY, COIN, STRETCHES, BURSTS} pattern_e;

  localparam int RES = 0, WREQ = 1, ROWS = 2, BLOCKS = 3;

  pattern_e pattern [4] = '{STEADY, STEADY, STEADY, STEADY};
  int       percent [4] = '{100, 100, 100, 100};
  bit       paced   [4] = '{1, 1, 1, 1};
  int       stretch [4] = '{0, 0, 0, 0};
  int       latency_min = 32;
  int       latency_max = 32;
  int       pause_ref = -1;       // reference whose windows pause after their last seed row
  int       pause_min = 0;
  int       pause_max = 0;
  int       pause_percent = 100;  // share of those windows that pause
  int       pause_cycles [$];     // pause of each window of pause_ref in frame order, if given
  bit       wreq_hold = 0;        // wreq_ready held at 0
  bit       res_hold = 0;         // res_ready follows res_drip alone
  bit       res_drip = 0;
  bit       wreq_eager = 0;       // wreq_ready held at 1 up to the next request taken
  bit       res_eager = 0;        // res_ready held at 1 up to the next result beat taken
  int       blk_limit = 17 * MAX_BLOCKS;  // block beats offered before the source stops
  bit       scramble_idle = 0;  // random data on inputs whose valid is 0

  // CASE DATA
  logic [31:0]  cfg_words [128];
  logic [127:0] blk_words [17 * MAX_BLOCKS];
  logic [63:0]  res_words [7 * MAX_BLOCKS];
  string        case_name = "";
  int           block_count = 0;
  logic [31:0]  tex_mode = '0;
  logic [31:0]  tex_seed = '0;
  logic [31:0]  motion_x [7] = '{default: '0};
  logic [31:0]  motion_y [7] = '{default: '0};
  logic [31:0]  noise_seed [7] = '{default: '0};
  logic [31:0]  noise_mask [7] = '{default: '0};

  // FRAME STATE
  bit     frame_open = 0;
  bit     blk_enable = 0;
  bit     blk_taken = 0;
  int     blk_next = 0;
  int     blk_total = 0;
  int     res_next = 0;
  int     res_total = 0;
  int     requests = 0;
  longint last_result_edge = 0;
  longint last_request_edge = 0;
  int     outstanding = 0;
  int     outstanding_peak = 0;
  longint first_beat_edge [MAX_BLOCKS] = '{default: 0};
  int     searched [MAX_BLOCKS] = '{default: 0};

  // CORE PORT MONITOR
  longint      core_edges = 0;
  bit          core_judged = 0;
  realtime     core_fall = 0;
  longint      core_fall_edge = 0;   // last edge before the pin fell
  longint      core_rise_edge = 0;
  int          core_falls = 0;
  bit          core_fall_settled = 0;  // the engine was surely out of reset when the pin fell
  bit          core_closing = 0;       // the frame is dropped at edge 2, when the reset acts
  bit          engine_reset = 1;       // the block source waits for the pin to rise
  logic [2:0]  outputs_at_fall = '0;   // blk_ready, wreq_valid, res_valid as the pin fell
  int          taken_at_fall [3] = '{0, 0, 0};  // block beats, requests and result beats
  realtime     hold_checks_after = 0;
  bit          blk_closed = 1;
  bit          out_closed = 1;
  realtime     blk_closed_after = 0;
  realtime     out_closed_after = 0;
  bit          res_pending = 0;
  bit          res_last_taken = 0;
  logic [63:0] res_held = '0;
  bit          wreq_pending = 0;
  bit          wreq_last_taken = 0;
  logic [31:0] wreq_held = '0;

  // WINDOW CACHE
  logic [31:0] cache_addr [$];
  longint      cache_due [$];
  int          cache_order [$];            // earlier requests of the same reference in the frame
  int          ref_requests [8] = '{default: 0};
  int          cache_row = 0;

  // APB MONITOR
  bit      apb_judged = 0;
  realtime apb_fall = 0;
  realtime apb_rise = 0;
  longint  apb_edges = 0;
  longint  apb_fall_edge = 0;
  longint  apb_rise_edge = 0;
  int      apb_resets = 0;
  bit      apb_fall_settled = 0;   // apb_pready was surely 1 when the pin fell
  bit      apb_first_after_reset = 0;
  int      results_at_read = 0;
  int      blocks_in_apb_reset = 0;  // block beats taken while apb_rst_n is low
  event    apb_drive_event;
  event    apb_sample_event;

  // VERDICT
  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("%0d checks failed in run %s", errors, test_name);
    end
    $finish;
  endfunction

  // Each failure is printed and counted here, and finish_run raises a single $error at the
  // end, because the simulator may stop at the first $error.
  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN) $display("[%t] ERROR %s", $realtime, message);
    if (errors == ERRORS_SHOWN) $display("[%t] further errors are counted, not shown", $realtime);
    if (errors == ERRORS_FATAL) finish_run();
  endfunction

  function automatic void fatal(string message);
    fail(message);
    finish_run();
  endfunction

  function automatic string beat_text(logic [63:0] beat);
    return $sformatf("cost %0d mv (%0d, %0d) ref %0d searched %0d last %0d",
                     beat[15:0], $signed(beat[31:16]), $signed(beat[47:32]), beat[50:48], beat[51], beat[52]);
  endfunction

  // REFERENCE PIXELS
  function automatic logic [7:0] hash8(logic [31:0] x, logic [31:0] y, logic [31:0] s);
    logic [31:0] v;
    v = (x * 32'h9E3779B1) ^ (y * 32'h85EBCA77) ^ (s * 32'hC2B2AE3D);
    v = v ^ (v >> 15);
    v = v * 32'h2C1B3C6D;
    v = v ^ (v >> 12);
    v = v * 32'h297A2D39;
    v = v ^ (v >> 15);
    return v[7:0];
  endfunction

  function automatic logic [7:0] ref_pixel(int k, logic [31:0] x, logic [31:0] y);
    logic [7:0] base;
    logic [7:0] noise;
    base  = tex_mode == 1 ? tex_seed[7:0] : hash8(x + motion_x[k], y + motion_y[k], tex_seed);
    noise = hash8(x, y, noise_seed[k]) & noise_mask[k][7:0];
    return base + noise;
  endfunction

  function automatic logic [255:0] window_row(logic [31:0] addr, int row);
    logic [31:0]  x;
    logic [31:0]  y;
    logic [255:0] pixels;
    int           k;
    x = {{18{addr[13]}}, addr[13:0]};
    y = {{18{addr[27]}}, addr[27:14]} + row;
    k = addr[30:28] > 6 ? 0 : int'(addr[30:28]);
    for (int j = 0; j < 32; j++) pixels[8 * j +: 8] = ref_pixel(k, x + j, y);
    return pixels;
  endfunction

  // CASE FILES
  task automatic load_case(string name);
    string stem;
    int    last_blocks;
    case_name = name;
    stem = {cases_dir, "/", name};
    foreach (cfg_words[i]) cfg_words[i] = '0;
    foreach (blk_words[i]) blk_words[i] = '0;
    foreach (res_words[i]) res_words[i] = '0;
    $readmemh({stem, ".cfg.hex"}, cfg_words);
    $readmemh({stem, ".blk.hex"}, blk_words);
    $readmemh({stem, ".res.hex"}, res_words);

    block_count = int'(cfg_words[103]);
    if (block_count < 1 || block_count > MAX_BLOCKS)
      fatal($sformatf("case %s: block count %0d in word 103 of its .cfg.hex", name, block_count));
    last_blocks = 0;
    for (int b = 0; b < block_count; b++) last_blocks += int'(blk_words[17 * b][64]);
    if (last_blocks != 1 || !blk_words[17 * (block_count - 1)][64])
      fatal($sformatf("case %s: the last flag must be set on block %0d alone", name, block_count - 1));

    tex_mode = cfg_words[73];
    tex_seed = cfg_words[74];
    for (int k = 0; k < 7; k++) begin
      motion_x[k]   = cfg_words[75 + k];
      motion_y[k]   = cfg_words[82 + k];
      noise_seed[k] = cfg_words[89 + k];
      noise_mask[k] = cfg_words[96 + k];
    end
    $display("[%t] case %s: %0d blocks", $realtime, name, block_count);
  endtask

  // CORE CLOCK AND PORTS
  function automatic bit pace(int port);
    case (pattern[port])
      STEADY: paced[port] = 1;
      COIN:   paced[port] = $urandom_range(99) < percent[port];
      STRETCHES: begin
        if (stretch[port] == 0) begin
          paced[port] = !paced[port];
          if (paced[port]) stretch[port] = $urandom_range(40, 1);
          else if ($urandom_range(7) == 0) stretch[port] = $urandom_range(2000, 200);
          else stretch[port] = $urandom_range(20, 1);
        end
        stretch[port]--;
      end
      BURSTS: begin
        if (stretch[port] == 0) begin
          paced[port] = !paced[port];
          stretch[port] = paced[port] ? $urandom_range(60, 1) : $urandom_range(120, 1);
        end
        stretch[port]--;
      end
    endcase
    return paced[port];
  endfunction

  function automatic void check_result(longint edge_number, realtime edge_time);
    int block;
    int beat;
    if (res_next >= res_total) begin
      fail($sformatf("result beat after the frame's %0d: %s", res_total, beat_text(res_data)));
      return;
    end
    block = res_next / 7;
    beat  = res_next % 7;
    if (res_data[63:53] != 0)
      fail($sformatf("block %0d beat %0d: bits 63:53 are %h", block, beat, res_data[63:53]));
    if (res_data !== res_words[res_next])
      fail($sformatf("block %0d beat %0d of case %s: got %s (%h), expected %s (%h)", block, beat, case_name,
                     beat_text(res_data), res_data, beat_text(res_words[res_next]), res_words[res_next]));
    if (beat == 0) first_beat_edge[block] = edge_number;
    if (res_data[51]) searched[block]++;
    res_next++;
    if (res_next == res_total) begin
      out_closed = 1;
      out_closed_after = edge_time;
    end
  endfunction

  // Called just before each rising edge of core_clk.
  function automatic void core_sample();
    realtime edge_time = $realtime + core_skew;
    longint  edge_number = core_edges + 1;
    bit      in_reset = !core_rst_n && edge_time > core_fall + 3 * core_period;
    longint  after_fall = edge_number - core_fall_edge;
    longint  after_rise = edge_number - core_rise_edge;
    bit      held_reset = core_falls > 0 && !test_mode && after_fall >= 3 && (!core_rst_n || after_rise <= 4);
    bit      before_reset = core_falls > 0 && core_fall_settled && !test_mode && after_fall <= 2;
    bit      ports_live;
    bit      blk_x;
    bit      wreq_x;
    bit      res_x;
    int      count;

    if (in_reset) core_judged = 1;
    if (!core_judged) return;

    blk_x  = blk_valid && blk_ready;
    wreq_x = wreq_valid && wreq_ready;
    res_x  = res_valid && res_ready;

    // reset and idle rules
    if (in_reset && (blk_ready || wreq_valid || res_valid))
      fail($sformatf("core_rst_n low since %t: blk_ready %b wreq_valid %b res_valid %b",
                     core_fall, blk_ready, wreq_valid, res_valid));
    if (held_reset && (blk_ready !== 1'b0 || wreq_valid !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("blk_ready %b wreq_valid %b res_valid %b at edge %0d after core_rst_n fell%s",
                     blk_ready, wreq_valid, res_valid, after_fall,
                     core_rst_n ? $sformatf(" and %0d after it rose", after_rise) : ""));
    if (test_mode && !core_rst_n && (blk_ready !== 1'b0 || wreq_valid !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("core_rst_n low in test_mode: blk_ready %b wreq_valid %b res_valid %b",
                     blk_ready, wreq_valid, res_valid));
    if (blk_closed && edge_time > blk_closed_after && blk_ready !== 1'b0)
      fail($sformatf("blk_ready is %b outside a frame (blk_valid %b)", blk_ready, blk_valid));
    if (out_closed && edge_time > out_closed_after && (wreq_valid !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("wreq_valid %b res_valid %b with no frame running", wreq_valid, res_valid));

    // The logic reset and the handshake gates both act at edge 2 after core_rst_n falls, so the
    // fall alone changes no output, and up to that edge the ports work as outside reset. The
    // outputs are 0 from the sample before edge 3, as apb_pready is on its side.
    if (before_reset && after_fall == 1 && {blk_ready, wreq_valid, res_valid} !== outputs_at_fall)
      fail($sformatf("blk_ready %b wreq_valid %b res_valid %b before edge 1 after core_rst_n fell, %b %b %b as it fell",
                     blk_ready, wreq_valid, res_valid, outputs_at_fall[2], outputs_at_fall[1], outputs_at_fall[0]));

    // handshake rules, kept up to edge 2 after core_rst_n falls and resumed once it has surely acted
    ports_live = before_reset || (core_rst_n && edge_time > hold_checks_after);
    if (ports_live) begin
      if (res_last_taken && res_valid)
        fail("res_valid stayed 1 in the cycle after a transfer");
      if (res_pending && !res_valid)
        fail($sformatf("res_valid fell before its beat was taken: %s", beat_text(res_held)));
      if (res_pending && res_valid && res_data !== res_held)
        fail($sformatf("res_data changed from %h to %h before it was taken", res_held, res_data));
      if (wreq_last_taken && wreq_valid)
        fail("wreq_valid stayed 1 in the cycle after a transfer");
      if (wreq_pending && !wreq_valid)
        fail($sformatf("wreq_valid fell before request %h was taken", wreq_held));
      if (wreq_pending && wreq_valid && wreq_addr !== wreq_held)
        fail($sformatf("wreq_addr changed from %h to %h before it was taken", wreq_held, wreq_addr));
    end
    res_pending     = (core_rst_n || before_reset) && res_valid && !res_ready;
    res_last_taken  = (core_rst_n || before_reset) && res_x;
    res_held        = res_data;
    wreq_pending    = (core_rst_n || before_reset) && wreq_valid && !wreq_ready;
    wreq_last_taken = (core_rst_n || before_reset) && wreq_x;
    wreq_held       = wreq_addr;
    if (res_x) res_eager = 0;
    if (wreq_x) wreq_eager = 0;

    // block beats
    blk_taken = blk_x && frame_open;
    if (trace && blk_x && blk_next % 17 == 0)
      $display("[%t] block %0d descriptor %h", $realtime, blk_next / 17, blk_data);
    if (blk_taken && !apb_rst_n) blocks_in_apb_reset++;
    if (blk_taken) begin
      blk_next++;
      if (blk_next == blk_total) begin
        blk_closed = 1;
        blk_closed_after = edge_time;
      end
    end

    // window requests
    if (wreq_x) begin
      if (trace)
        $display("[%t] request x %0d y %0d ref %0d", $realtime,
                 $signed(wreq_addr[13:0]), $signed(wreq_addr[27:14]), wreq_addr[30:28]);
      last_request_edge = edge_number;
      if (wreq_addr[31] || wreq_addr[30:28] > 6)
        fail($sformatf("window request %h: ref above 6 or bit 31 set", wreq_addr));
      if (frame_open) begin
        requests++;
        cache_addr.push_back(wreq_addr);
        cache_due.push_back(edge_number + longint'($urandom_range(latency_max, latency_min)));
        cache_order.push_back(ref_requests[wreq_addr[30:28]]++);
      end
    end

    // result beats
    if (res_x) begin
      if (trace) $display("[%t] result %s", $realtime, beat_text(res_data));
      last_result_edge = edge_number;
      if (frame_open) check_result(edge_number, edge_time);
    end

    // blocks outstanding, from the descriptor taken to the last beat taken, reported as it rises
    count = (blk_next + 16) / 17 - res_next / 7;
    if (count > MAX_OUTSTANDING && count > outstanding)
      fail($sformatf("%0d blocks outstanding (%0d taken, %0d returned), at most %0d allowed",
                     count, (blk_next + 16) / 17, res_next / 7, MAX_OUTSTANDING));
    outstanding = count;
    if (count > outstanding_peak) outstanding_peak = count;

    // the engine reset acts at this edge, which ends the frame's transfers
    if (core_closing && after_fall >= 2) close_frame();
  endfunction

  function automatic void drive_blocks();
    bit holding = blk_valid && !blk_taken;
    blk_taken = 0;
    if (engine_reset || !blk_enable || blk_next >= blk_total) begin
      blk_valid = 0;
      if (scramble_idle) blk_data = {$urandom, $urandom, $urandom, $urandom};
    end else if (!holding) begin
      if (blk_next < blk_limit && pace(BLOCKS)) begin
        blk_valid = 1;
        blk_data  = blk_words[blk_next];
      end else begin
        blk_valid = 0;
        if (scramble_idle) blk_data = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  endfunction

  // Rows of a request accepted before an engine reset are never sent after it.
  function automatic void drive_rows();
    if (!frame_open) begin
      cache_addr.delete();
      cache_due.delete();
      cache_order.delete();
      cache_row = 0;
    end
    if (cache_addr.size() > 0 && cache_due[0] <= core_edges + 1 && pace(ROWS)) begin
      wdat_valid = 1;
      wdat_data  = window_row(cache_addr[0], cache_row);
      cache_row++;
      if (cache_row == SEED_LAST_ROW + 1 && int'(cache_addr[0][30:28]) == pause_ref) begin
        if (pause_cycles.size() > 0) begin
          if (cache_order[0] < pause_cycles.size())
            cache_due[0] = core_edges + 1 + longint'(pause_cycles[cache_order[0]]);
        end else if (pause_percent >= 100 || $urandom_range(99) < pause_percent) begin
          cache_due[0] = core_edges + 1 + longint'($urandom_range(pause_max, pause_min));
        end
      end
      if (cache_row == 32) begin
        cache_row = 0;
        void'(cache_addr.pop_front());
        void'(cache_due.pop_front());
        void'(cache_order.pop_front());
      end
    end else begin
      wdat_valid = 0;
      if (scramble_idle) wdat_data = {8{$urandom}};
    end
  endfunction

  // Called just after each rising edge of core_clk.
  function automatic void core_drive();
    res_ready  = res_hold ? res_drip : pace(RES) || res_eager;
    wreq_ready = pace(WREQ) && !wreq_hold || wreq_eager && !wreq_hold;
    drive_blocks();
    drive_rows();
  endfunction

  task automatic core_clock();
    forever begin
      core_clk = 1;
      core_edges++;
      #(core_skew);
      core_drive();
      #(core_high - core_skew);
      core_clk = 0;
      #(core_period - core_high - core_skew);
      core_sample();
      #(core_skew);
    end
  endtask

  task automatic watchdog();
    forever begin
      repeat (1000) @(posedge core_clk);
      if (frame_open && res_next < res_total && core_edges - last_result_edge > RESULT_TIMEOUT)
        fatal($sformatf("watchdog: no result beat for %0d core cycles (%0d of %0d beats, %0d of %0d block beats, %0d requests)",
                        RESULT_TIMEOUT, res_next, res_total, blk_next, blk_total, requests));
      if (core_edges > RUN_TIMEOUT)
        fatal($sformatf("watchdog: run %s exceeds %0d core cycles", test_name, RUN_TIMEOUT));
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic core_random_phase();
    @(posedge core_clk);
    #(core_period * $urandom_range(80, 20) / 100.0);
  endtask

  task automatic wait_results(int count);
    while (res_next < count) @(posedge core_clk);
  endtask

  task automatic wait_blocks(int beats);
    while (blk_next < beats) @(posedge core_clk);
  endtask

  // Stops at a random phase of a cycle in which a block beat and a window request are offered.
  task automatic wait_offered();
    int cycles = 0;
    do begin
      core_random_phase();
      if (++cycles > 2000) begin
        fail("no cycle with blk_ready and wreq_valid both 1");
        return;
      end
    end while (blk_ready !== 1'b1 || wreq_valid !== 1'b1 || !wreq_pending);
  endtask

  // Stops at a random phase of a cycle in which a block beat is offered with blk_ready at 1,
  // and a window request and a result beat wait, both since the edge before.
  task automatic wait_all_offered();
    int cycles = 0;
    do begin
      core_random_phase();
      if (++cycles > 2000) begin
        fail("no cycle with blk_ready, blk_valid, wreq_valid and res_valid all 1");
        return;
      end
    end while (blk_ready !== 1'b1 || blk_valid !== 1'b1 || wreq_valid !== 1'b1 || res_valid !== 1'b1 ||
               !wreq_pending || !res_pending);
  endtask

  task automatic wait_result_offered();
    int cycles = 0;
    while (res_valid !== 1'b1) begin
      @(posedge core_clk);
      if (++cycles > RESULT_TIMEOUT) begin
        fail("no result beat offered");
        return;
      end
    end
  endtask

  // ENGINE RESET
  function automatic void close_ports(realtime after);
    if (!blk_closed) begin
      blk_closed = 1;
      blk_closed_after = after;
    end
    if (!out_closed) begin
      out_closed = 1;
      out_closed_after = after;
    end
  endfunction

  // The block source starts the frame again from its first beat, offered from the first cycle
  // after the reset.
  function automatic void close_frame();
    if (core_closing)
      $display("[%t] engine reset acts at edge 2: %0d block beats, %0d requests and %0d result beats taken since the fall",
                $realtime, blk_next - taken_at_fall[0], requests - taken_at_fall[1], res_next - taken_at_fall[2]);
    core_closing = 0;
    engine_reset = !core_rst_n;
    prepare_frame();
  endfunction

  // Edges count from the last one before the pin falls. In test_mode the outputs follow the pin
  // at once, and otherwise the synchronizer delays the reset to edge 2.
  task automatic core_reset_fall();
    $display("[%t] core_rst_n falls, %0d of %0d result beats taken", $realtime, res_next, res_total);
    core_fall_settled = core_edges - core_rise_edge >= 5;
    taken_at_fall = '{blk_next, requests, res_next};
    outputs_at_fall = {blk_ready, wreq_valid, res_valid};
    core_rst_n = 0;
    core_fall = $realtime;
    core_fall_edge = core_edges;
    core_falls++;
    hold_checks_after = core_fall + 4 * core_period;
    close_ports(core_fall + 3 * core_period);
    if (test_mode) close_frame();
    else core_closing = 1;
  endtask

  // Mode decision and the cache take the first result beat and request at once.
  task automatic core_reset_rise();
    $display("[%t] core_rst_n rises", $realtime);
    core_rst_n = 1;
    core_rise_edge = core_edges;
    engine_reset = 0;
    res_eager = 1;
    wreq_eager = 1;
  endtask

  // APB CLOCK AND MASTER
  function automatic void apb_sample();
    realtime edge_time = $realtime + APB_SKEW;
    bit      in_reset = !apb_rst_n && edge_time > apb_fall + 3 * APB_PERIOD;
    longint  after_fall = apb_edges + 1 - apb_fall_edge;
    longint  after_rise = apb_edges + 1 - apb_rise_edge;
    bit      held_reset = apb_resets > 0 && !test_mode && after_fall >= 3 && (!apb_rst_n || after_rise <= 4);
    bit      before_reset = apb_resets > 0 && apb_fall_settled && !test_mode && after_fall <= 2;
    if (in_reset) apb_judged = 1;
    if (!apb_judged) return;
    if (in_reset && apb_pready !== 1'b0)
      fail($sformatf("apb_pready is %b with apb_rst_n low since %t", apb_pready, apb_fall));
    if (held_reset && apb_pready !== 1'b0)
      fail($sformatf("apb_pready is %b at edge %0d after apb_rst_n fell%s", apb_pready, after_fall,
                     apb_rst_n ? $sformatf(" and %0d after it rose", after_rise) : ""));
    if (before_reset && apb_pready !== 1'b1)
      fail($sformatf("apb_pready is %b before edge %0d after apb_rst_n fell, expected 1 up to edge 2",
                     apb_pready, after_fall));
    if (test_mode && apb_pready !== apb_rst_n)
      fail($sformatf("apb_pready is %b with apb_rst_n %b in test_mode", apb_pready, apb_rst_n));
    if (apb_rst_n && edge_time > apb_rise + 5 * APB_PERIOD && apb_pready !== 1'b1)
      fail($sformatf("apb_pready is %b outside APB reset", apb_pready));
  endfunction

  task automatic apb_clock();
    #(apb_phase);
    forever begin
      apb_clk = 1;
      apb_edges++;
      #(APB_SKEW);
      ->apb_drive_event;
      #(APB_PERIOD / 2 - APB_SKEW);
      apb_clk = 0;
      #(APB_PERIOD / 2 - APB_SKEW);
      apb_sample();
      ->apb_sample_event;
      #(APB_SKEW);
    end
  endtask

  task automatic apb_idle(int count);
    repeat (count) @(apb_drive_event);
  endtask

  // An APB reset abandons the transfer, and the next one waits for apb_rst_n to rise.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    int resets_before;
    int waits;
    rdata = '0;
    error = 0;
    aborted = 0;
    waits = 0;
    do @(apb_drive_event); while (!apb_rst_n);
    apb_first_after_reset = apb_rise > apb_fall && $realtime - apb_rise < APB_PERIOD;
    resets_before = apb_resets;
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(apb_drive_event);
    apb_penable = 1;
    forever begin
      @(apb_sample_event);
      if (apb_resets != resets_before || !apb_rst_n) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        results_at_read = res_next;
        break;
      end
      if (++waits > 20) begin
        fail($sformatf("APB %s of %03h: apb_pready stayed 0", write ? "write" : "read", addr));
        aborted = 1;
        break;
      end
    end
    @(apb_drive_event);
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    apb_access(1, addr, data, unused, error, aborted);
    if (aborted) fail($sformatf("write of %h to %03h did not end", data, addr));
    else if (error) fail($sformatf("write of %h to %03h ended with apb_pslverr", data, addr));
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_access(0, addr, 0, data, error, aborted);
    if (aborted) fail($sformatf("read of %03h did not end", addr));
    else if (error) fail($sformatf("read of %03h ended with apb_pslverr", addr));
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] want, string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== want) fail($sformatf("%s: %03h reads %h, expected %h", what, addr, data, want));
  endtask

  task automatic expect_refused(logic [11:0] addr, logic [31:0] data, string what);
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    apb_access(1, addr, data, unused, error, aborted);
    if (aborted || !error) fail($sformatf("%s: write of %h to %03h was not refused", what, data, addr));
  endtask

  task automatic expect_unmapped(logic [11:0] addr);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    apb_access(0, addr, 0, data, error, aborted);
    if (aborted || !error || data !== 0)
      fail($sformatf("read of unmapped %03h: data %h pslverr %b, expected 0 and 1", addr, data, error));
    apb_access(1, addr, $urandom, data, error, aborted);
    if (aborted || !error) fail($sformatf("write to unmapped %03h ended without apb_pslverr", addr));
  endtask

  task automatic poll_status(logic [31:0] mask, logic [31:0] want, string what, output logic [31:0] status);
    int polls = 0;
    do begin
      apb_read(STATUS, status);
      if (++polls > POLL_LIMIT) begin
        fail($sformatf("%s: STATUS reads %h after %0d reads, expected %h under mask %h", what, status, polls, want, mask));
        return;
      end
    end while ((status & mask) !== want);
  endtask

  task automatic apb_random_phase();
    @(posedge apb_clk);
    #(APB_PERIOD * $urandom_range(80, 20) / 100.0);
  endtask

  task automatic apb_reset_pulse(int cycles);
    apb_random_phase();
    $display("[%t] apb_rst_n falls for %0d cycles, %0d of %0d result beats taken", $realtime, cycles, res_next, res_total);
    apb_fall_settled = $realtime > apb_rise + 5 * APB_PERIOD;
    apb_rst_n = 0;
    apb_fall = $realtime;
    apb_fall_edge = apb_edges;
    apb_resets++;
    #(APB_PERIOD * cycles);
    apb_rst_n = 1;
    apb_rise = $realtime;
    apb_rise_edge = apb_edges;
  endtask

  // REGISTER TABLE
  function automatic logic [11:0] config_addr(int index);
    if (index == 0) return LAMBDA;
    if (index == 1) return MARGIN;
    if (index < 9) return DIST0 + 12'(4 * (index - 2));
    return COST0 + 12'(4 * (index - 9));
  endfunction

  function automatic logic [31:0] config_mask(int index);
    return index == 1 ? 32'hFFFF : 32'hFF;
  endfunction

  // FRAMES
  task automatic configure();
    for (int i = 0; i < CONFIG_REGS; i++) apb_write(config_addr(i), cfg_words[i] & config_mask(i));
  endtask

  task automatic configure_inverted();
    for (int i = 0; i < CONFIG_REGS; i++) apb_write(config_addr(i), ~cfg_words[i] & config_mask(i));
  endtask

  task automatic expect_inverted();
    for (int i = 0; i < CONFIG_REGS; i++)
      expect_read(config_addr(i), ~cfg_words[i] & config_mask(i), "configuration written during a frame");
  endtask

  function automatic void prepare_frame();
    frame_open = 0;
    blk_enable = 1;
    blk_next   = 0;
    blk_total  = 17 * block_count;
    res_next   = 0;
    res_total  = 7 * block_count;
    requests   = 0;
    ref_requests = '{default: 0};
    foreach (searched[b]) searched[b] = 0;
    foreach (first_beat_edge[b]) first_beat_edge[b] = 0;
  endfunction

  task automatic start_frame(logic [31:0] word);
    apb_write(CTRL, word);
    frame_open = 1;
    blk_closed = 0;
    out_closed = 0;
    last_result_edge = core_edges;
  endtask

  // STATUS reads BUSY alone while result beats are missing, then DONE alone.
  task automatic finish_frame();
    logic [31:0] status;
    int          after_last = 0;
    forever begin
      apb_idle(4);
      apb_read(STATUS, status);
      if (results_at_read < res_total) begin
        if (status !== BUSY)
          fail($sformatf("STATUS reads %h with %0d of %0d result beats taken, expected BUSY alone",
                         status, results_at_read, res_total));
      end else if (status === DONE) begin
        break;
      end else begin
        if (status !== BUSY && status !== (BUSY | DONE))
          fail($sformatf("STATUS reads %h after the last result beat", status));
        if (++after_last > 100) begin
          fail($sformatf("STATUS reads %h, not DONE alone, 100 reads after the last result beat", status));
          break;
        end
      end
    end
    if (requests != 7 * block_count)
      fail($sformatf("case %s: %0d window requests for %0d blocks, expected 7 a block", case_name, requests, block_count));
  endtask

  task automatic run_frame();
    configure();
    prepare_frame();
    start_frame(1);
    finish_frame();
  endtask

  task automatic run_case(string name);
    load_case(name);
    run_frame();
  endtask

  // SYNTHETIC FRAMES
  // A block's beats depend on its own descriptor and pixels alone, so blocks of the loaded
  // case can be streamed in any order and repeated, each with its own expected beats.
  task automatic compose_frame(int picks [$]);
    logic [127:0] case_blocks [17 * MAX_BLOCKS];
    logic [63:0]  case_beats  [7 * MAX_BLOCKS];
    if (picks.size() < 1 || picks.size() > MAX_BLOCKS)
      fatal($sformatf("a frame of %0d blocks", picks.size()));
    case_blocks = blk_words;
    case_beats  = res_words;
    foreach (picks[i]) begin
      if (picks[i] < 0 || picks[i] >= block_count)
        fatal($sformatf("case %s has no block %0d", case_name, picks[i]));
      for (int r = 0; r < 17; r++) blk_words[17 * i + r] = case_blocks[17 * picks[i] + r];
      blk_words[17 * i][64] = i == picks.size() - 1;
      for (int t = 0; t < 7; t++) res_words[7 * i + t] = case_beats[7 * picks[i] + t];
    end
    block_count = picks.size();
  endtask

  function automatic bit no_survivor(int block);
    for (int t = 1; t < 7; t++)
      if (res_words[7 * block + t][51]) return 0;
    return 1;
  endfunction

  function automatic bit all_searched(int block);
    for (int t = 1; t < 7; t++)
      if (!res_words[7 * block + t][51]) return 0;
    return 1;
  endfunction

  // The build's array rows, from PARAMS
  task automatic read_array_rows(output int rows);
    logic [31:0] data;
    apb_read(PARAMS, data);
    rows = int'(data);
    if (data !== 16 && data !== 8) fail($sformatf("PARAMS reads %h, expected 16 or 8 array rows", data));
  endtask

  // The steady part runs from block first up to, not including, block last.
  task automatic report_throughput(int first, int last, bit figures = 1);
    int     references;
    int     rows;
    int     judged_rows;
    longint cycles;
    real    per_reference;
    real    limit;
    read_array_rows(rows);
    judged_rows = rows == 8 ? 8 : 16;
    limit = 256.0 * 16 / judged_rows;
    references = 0;
    if (first < 1 || last <= first || last >= block_count) begin
      fail($sformatf("case %s has %0d blocks, too few for a steady part of blocks %0d to %0d",
                     case_name, block_count, first, last - 1));
      return;
    end
    for (int b = first; b < last; b++) references += searched[b];
    cycles = first_beat_edge[last] - first_beat_edge[first];
    per_reference = real'(cycles) / references;
    $display("[%t] steady part: blocks %0d to %0d, %0d cycles, %0d searches", $realtime, first, last - 1, cycles, references);
    if (figures) begin
      $display("FIGURE cycles_per_ref %0.1f", per_reference);
      $display("FIGURE array_rows %0d", rows);
    end
    if (per_reference > limit)
      fail($sformatf("case %s: %0.1f cycles per searched reference, above %0.0f at %0d array rows",
                     case_name, per_reference, limit, judged_rows));
  endtask

  // A block of one period and the same block of any later period must have the same
  // descriptor, pixels and beats. The last flag of the final block is left out.
  task automatic check_periods(int period, output int periods);
    logic [127:0] word;
    periods = block_count / period;
    if (periods < 3 || periods * period != block_count) begin
      fail($sformatf("case %s: %0d blocks are not 3 or more periods of %0d", case_name, block_count, period));
      periods = 0;
      return;
    end
    for (int b = period; b < block_count; b++) begin
      for (int r = 0; r < 17; r++) begin
        word = blk_words[17 * b + r];
        if (r == 0) word[64] = blk_words[17 * (b % period)][64];
        if (word !== blk_words[17 * (b % period) + r]) begin
          fail($sformatf("case %s: block %0d differs from block %0d in word %0d", case_name, b, b % period, r));
          periods = 0;
          return;
        end
      end
      for (int t = 0; t < 7; t++)
        if (res_words[7 * b + t] !== res_words[7 * (b % period) + t]) begin
          fail($sformatf("case %s: beat %0d of block %0d differs from block %0d", case_name, t, b, b % period));
          periods = 0;
          return;
        end
    end
  endtask

  // The steady part is every whole period but the first and the last, so that it starts
  // and ends on the first block of a period, where the schedule is in the same state.
  task automatic run_workload();
    int periods;
    load_case("workload");
    check_periods(WORKLOAD_PERIOD, periods);
    run_frame();
    if (periods > 0) report_throughput(WORKLOAD_PERIOD, (periods - 1) * WORKLOAD_PERIOD);
  endtask

  // Once the frame is under way, res_ready is held at 0 until eight blocks are outstanding,
  // all slots full. Beats are then taken one at a time, slower than the blocks are searched,
  // so that every block enters on the slot freed when the last beat of the block eight before
  // it moves into the output register, and nine are outstanding while that beat waits there.
  task automatic fill_engine(int after_block, int drip_blocks, int drip_gap);
    int cycles = 0;
    int beats = 0;
    int returned;
    wait_blocks(17 * after_block);
    res_hold = 1;
    $display("[%t] res_ready held at 0 from block %0d", $realtime, after_block);
    while (outstanding < RESULT_SLOTS) begin
      @(posedge core_clk);
      if (++cycles > RESULT_TIMEOUT / 2) begin
        fail($sformatf("only %0d blocks outstanding after %0d cycles without a result beat", outstanding, cycles));
        break;
      end
    end
    $display("[%t] %0d blocks outstanding after %0d cycles", $realtime, outstanding, cycles);

    // output register: at most two blocks of beats until the ninth block enters
    while (outstanding < MAX_OUTSTANDING && beats <= 14 && res_next < res_total) begin
      for (int c = 0; c < drip_gap - 1 && outstanding < MAX_OUTSTANDING; c++) @(posedge core_clk);
      if (outstanding >= MAX_OUTSTANDING) break;
      res_drip = 1;
      @(posedge core_clk);
      res_drip = 0;
      beats++;
    end
    if (outstanding < MAX_OUTSTANDING)
      fail($sformatf("only %0d blocks outstanding after %0d beats taken one at a time", outstanding, beats));
    else
      $display("[%t] %0d blocks outstanding after %0d beats taken one at a time", $realtime, outstanding, beats);

    returned = res_next / 7;
    while (res_next / 7 < returned + drip_blocks && res_next < res_total) begin
      core_cycles(drip_gap - 1);
      res_drip = 1;
      @(posedge core_clk);
      res_drip = 0;
    end
    res_hold = 0;
  endtask

  // One beat every 200 cycles at 16 array rows, and every 400 at 8, is slower than the
  // workload's blocks are searched.
  task automatic run_backpressure();
    int rows;
    read_array_rows(rows);
    fork
      fill_engine(40, 9, rows == 8 ? 400 : 200);
    join_none
    run_case("workload");
    if (outstanding_peak < MAX_OUTSTANDING)
      fail($sformatf("at most %0d blocks were outstanding, never %0d", outstanding_peak, MAX_OUTSTANDING));
  endtask

  // START OF A RUN
  task automatic power_up();
    logic [31:0] status;
    #(4 * APB_PERIOD);
    core_random_phase();
    core_reset_rise();
    apb_idle(6);
    apb_random_phase();
    apb_rst_n = 1;
    apb_rise = $realtime;
    apb_rise_edge = apb_edges;

    // first access, in the first cycle after the APB reset
    apb_write(LAMBDA, 32'hC3);
    expect_read(LAMBDA, 32'hC3, "LAMBDA written in the first cycle after the APB reset");

    // the engine reset at power-up may leave ABORT set
    poll_status(BUSY | CORE_RESET, 0, "after power-up", status);
    apb_write(STATUS, DONE | ABORT);
    expect_read(STATUS, 0, "STATUS after clearing DONE and ABORT");
  endtask

  // RUNS
  task automatic run_apb();
    logic [31:0] status;
    logic [31:0] written [CONFIG_REGS];
    int          rows;
    logic [11:0] unmapped [10] = '{12'h030, 12'h040, 12'h0FC, 12'h200, 12'h208, 12'h300, 12'h42C, 12'h800, 12'h908, 12'hFFC};

    // reset values
    expect_read(CTRL, 0, "CTRL");
    for (int i = 1; i < CONFIG_REGS; i++) expect_read(config_addr(i), 0, "reset value");

    // PARAMS is read-only, and a write to it ends without apb_pslverr
    read_array_rows(rows);
    apb_write(PARAMS, 32'h0);
    expect_read(PARAMS, rows, "PARAMS after writing 0");
    apb_write(PARAMS, 32'hFFFF_FFFF);
    expect_read(PARAMS, rows, "PARAMS after writing FFFFFFFF");

    // every register reads back
    for (int i = 0; i < CONFIG_REGS; i++) begin
      written[i] = $urandom;
      apb_write(config_addr(i), written[i]);
    end
    for (int i = 0; i < CONFIG_REGS; i++) expect_read(config_addr(i), written[i] & config_mask(i), "read back");

    // address bits 1:0 are ignored
    written[1] = 32'h1234_5A5A;
    apb_write(MARGIN | 12'h3, written[1]);
    expect_read(MARGIN | 12'h1, 32'h5A5A, "MARGIN through byte address 00D");

    // unmapped addresses
    foreach (unmapped[i]) expect_unmapped(unmapped[i]);
    for (int i = 0; i < CONFIG_REGS; i++)
      expect_read(config_addr(i), written[i] & config_mask(i), "after accesses to unmapped addresses");
    expect_read(PARAMS, rows, "PARAMS after every register was written");

    // CTRL with bit 0 clear, and the read-only STATUS bits
    apb_write(CTRL, 32'hFFFF_FFFE);
    apb_write(STATUS, 32'hFFFF_FFFF);
    expect_read(STATUS, 0, "STATUS after writes to CTRL without START and to STATUS");
    expect_read(CTRL, 0, "CTRL");

    // a frame started with every CTRL bit set
    load_case("short");
    configure();
    prepare_frame();
    start_frame(32'hFFFF_FFFF);
    expect_read(STATUS, BUSY, "STATUS after START");
    expect_refused(CTRL, 1, "START while BUSY");
    apb_write(STATUS, BUSY | CORE_RESET);
    expect_read(STATUS, BUSY, "STATUS after writing its read-only bits");
    configure_inverted();
    if (res_next >= res_total) fail("the frame ended before the configuration was written again");
    finish_frame();
    expect_inverted();

    // a second frame; START clears DONE
    configure();
    prepare_frame();
    start_frame(1);
    expect_read(STATUS, BUSY, "STATUS after a START with DONE set");
    finish_frame();

    // DONE is cleared by writing 1 to it alone
    apb_write(STATUS, 0);
    expect_read(STATUS, DONE, "STATUS after writing 0");
    apb_write(STATUS, BUSY | ABORT | CORE_RESET);
    expect_read(STATUS, DONE, "STATUS after writing 1 to all bits but DONE");
    apb_write(STATUS, DONE);
    expect_read(STATUS, 0, "STATUS after writing 1 to DONE");

    // engine reset while idle, with a block beat offered
    prepare_frame();
    core_random_phase();
    core_reset_fall();
    poll_status(CORE_RESET, CORE_RESET, "engine reset while idle", status);
    expect_read(STATUS, ABORT | CORE_RESET, "STATUS during an engine reset");
    expect_refused(CTRL, 1, "START while CORE_RESET");
    expect_read(STATUS, ABORT | CORE_RESET, "STATUS after a refused START");
    core_random_phase();
    core_reset_rise();
    poll_status(CORE_RESET, 0, "engine reset ends", status);
    expect_read(STATUS, ABORT, "STATUS after an engine reset");
    apb_write(STATUS, ABORT);
    expect_read(STATUS, 0, "STATUS after writing 1 to ABORT");
    apb_idle(20);
  endtask

  task automatic run_core_reset();
    logic [31:0] status;
    load_case("short");
    configure();

    // reset in mid-traffic, then the frame again
    prepare_frame();
    start_frame(1);
    wait_results($urandom_range(res_total - 8, 1));
    core_cycles($urandom_range(300));
    core_random_phase();
    core_reset_fall();
    poll_status(BUSY | ABORT | CORE_RESET, ABORT | CORE_RESET, "engine reset in mid-frame", status);
    core_cycles($urandom_range(200, 20));
    core_random_phase();
    core_reset_rise();
    poll_status(CORE_RESET, 0, "engine reset ends", status);
    expect_read(STATUS, ABORT, "STATUS after the engine reset");
    start_frame(1);
    finish_frame();

    // reset right after the frame's last result beat
    prepare_frame();
    start_frame(1);
    wait_results(res_total);
    if (requests != 7 * block_count)
      fail($sformatf("%0d window requests for %0d blocks, expected 7 a block", requests, block_count));
    #(core_period * $urandom_range(60, 20) / 100.0);
    core_reset_fall();
    poll_status(BUSY | ABORT | CORE_RESET, ABORT | CORE_RESET, "engine reset after the last result beat", status);
    core_cycles($urandom_range(100, 20));
    core_random_phase();
    core_reset_rise();
    poll_status(CORE_RESET, 0, "engine reset ends", status);
    if ((status & ~DONE) !== ABORT)
      fail($sformatf("STATUS reads %h after the engine reset, expected ABORT with DONE either way", status));
    apb_write(STATUS, DONE | ABORT);
    expect_read(STATUS, 0, "STATUS after clearing DONE and ABORT");

    // one-cycle reset pulse while a result beat is offered, then the frame again
    prepare_frame();
    start_frame(1);
    wait_results($urandom_range(res_total - 8, 1));
    do @(posedge core_clk); while (!res_valid);
    #(core_period * $urandom_range(80, 20) / 100.0);
    core_reset_fall();
    #(core_period);
    core_reset_rise();
    poll_status(BUSY | ABORT, ABORT, "one-cycle engine reset", status);
    poll_status(CORE_RESET, 0, "one-cycle engine reset ends", status);
    start_frame(1);
    finish_frame();

    // reset while blk_ready is 1 and a window request waits, then the frame again
    prepare_frame();
    wreq_hold = 1;
    start_frame(1);
    wait_blocks($urandom_range(40, 2));
    wait_offered();
    core_reset_fall();
    poll_status(BUSY | ABORT | CORE_RESET, ABORT | CORE_RESET, "engine reset with a request waiting", status);
    wreq_hold = 0;
    core_cycles($urandom_range(100, 20));
    core_random_phase();
    core_reset_rise();
    poll_status(CORE_RESET, 0, "engine reset ends", status);
    start_frame(1);
    finish_frame();

    // Reset while rows of block 1 go in and a request and a result beat wait. The row offered
    // is taken at edge 1, and the waiting request and result beat at edge 2.
    prepare_frame();
    blk_limit = 17;
    res_hold = 1;
    start_frame(1);
    wait_result_offered();
    wreq_hold = 1;
    blk_limit = 17 * MAX_BLOCKS;
    wait_blocks(17 + $urandom_range(12, 2));
    wait_all_offered();
    core_reset_fall();
    @(posedge core_clk);
    res_hold = 0;
    wreq_hold = 0;
    res_eager = 1;
    wreq_eager = 1;
    core_cycles(2);
    if (last_result_edge != core_fall_edge + 2 || last_request_edge != core_fall_edge + 2)
      fail($sformatf("result beat taken at edge %0d and request at edge %0d after core_rst_n fell, expected both at edge 2",
                     last_result_edge - core_fall_edge, last_request_edge - core_fall_edge));
    poll_status(BUSY | ABORT | CORE_RESET, ABORT | CORE_RESET, "engine reset with every port open", status);
    core_cycles($urandom_range(100, 20));
    core_random_phase();
    core_reset_rise();
    poll_status(CORE_RESET, 0, "engine reset ends", status);
    start_frame(1);
    finish_frame();

    // The same in test_mode, where the handshake outputs follow the pin at once. The mode
    // changes only while the pin is high, when both reset paths agree.
    prepare_frame();
    wreq_hold = 1;
    start_frame(1);
    wait_blocks($urandom_range(40, 2));
    wait_offered();
    test_mode = 1;
    core_reset_fall();
    poll_status(BUSY | ABORT | CORE_RESET, ABORT | CORE_RESET, "engine reset in test_mode", status);
    wreq_hold = 0;
    core_cycles($urandom_range(100, 20));
    core_random_phase();
    core_reset_rise();
    poll_status(CORE_RESET, 0, "engine reset in test_mode ends", status);
    test_mode = 0;
    start_frame(1);
    finish_frame();
  endtask

  task automatic run_apb_reset();
    logic [31:0] status;
    bit          error;
    bit          aborted;
    int          polls = 0;
    int          resets_before;
    load_case("short");
    configure();
    prepare_frame();
    blk_limit = 17;
    start_frame(1);
    wait_results(1);
    blk_limit = 17 * MAX_BLOCKS;
    wait_blocks(17 + $urandom_range(8, 2));

    // Reset while rows go in and STATUS is read back to back. The read after it starts in
    // its first cycle, and the engine's ports must go on taking blocks.
    resets_before = apb_resets;
    blocks_in_apb_reset = 0;
    fork
      begin
        #($urandom_range(20));
        apb_reset_pulse($urandom_range(6, 2));
      end
    join_none
    forever begin
      apb_access(0, STATUS, 0, status, error, aborted);
      if (!aborted && results_at_read < res_total && (status !== BUSY || error))
        fail($sformatf("STATUS reads %h (pslverr %b) in a frame around an APB reset, expected BUSY alone", status, error));
      if (!aborted && apb_resets != resets_before && apb_first_after_reset) break;
      if (++polls > POLL_LIMIT) begin
        fail("no STATUS read started in the first cycle after the APB reset");
        break;
      end
    end
    if (blocks_in_apb_reset == 0) fail("no block beat was taken while apb_rst_n was low");
    expect_refused(CTRL, 1, "START in a frame after an APB reset");
    if (res_next >= res_total) fail("the frame ended before START was written after the APB reset");
    for (int i = 0; i < CONFIG_REGS; i++) expect_read(config_addr(i), 0, "reset value after an APB reset");
    finish_frame();

    // the frame again, configured anew
    configure();
    prepare_frame();
    start_frame(1);
    finish_frame();

    // an APB reset while idle starts nothing
    prepare_frame();
    apb_reset_pulse($urandom_range(3, 1));
    expect_read(STATUS, 0, "STATUS after an APB reset while idle");

    // in test_mode apb_pready follows apb_rst_n at once
    test_mode = 1;
    apb_reset_pulse($urandom_range(3, 1));
    apb_idle(6);
    test_mode = 0;
    expect_read(STATUS, 0, "STATUS after an APB reset in test_mode");
    apb_idle(40);
  endtask

  // The pairs again with their two blocks swapped, so that the block with a survivor sits in
  // the other ranking context.
  task automatic run_interleave();
    int picks [$];
    run_case("interleave");
    for (int b = 0; b < block_count; b++) picks.push_back(b ^ 1);
    compose_frame(picks);
    run_frame();
  endtask

  task automatic run_schedule();
    int picks [$];
    int quiet [$];

    // blocks without a survivor, back to back
    load_case("drops");
    for (int b = 0; b < block_count; b++)
      if (no_survivor(b)) quiet.push_back(b);
    if (quiet.size() == 0) fatal("case drops has no block without a survivor");
    for (int i = 0; i < 40; i++) picks.push_back(quiet[i % quiet.size()]);
    compose_frame(picks);
    run_frame();
    report_throughput(4, block_count - 4, 0);

    // One block that searches every reference, repeated. Each block is then a whole period,
    // and no reference-0 search can run early, so every block of the steady part is held to
    // the bound on its own. A later block's survivors taken first would bunch the results.
    load_case("projection");
    if (!all_searched(0)) fatal("block 0 of case projection does not search every reference");
    picks = '{};
    for (int i = 0; i < 14; i++) picks.push_back(0);
    compose_frame(picks);
    run_frame();
    for (int b = 3; b < block_count - 3; b++) report_throughput(b, b + 1, 0);

    // Rank 1 can be known from the seed rows 8 to 23 of the sixth projected window, while
    // the rest of that window is still to come. Holding those rows back must only cost time.
    pause_ref = 6;
    pause_min = 200;
    pause_max = 400;
    run_case("projection");

    // With the first three sixth windows held 300 cycles, block 19's rank 4 is decided while
    // the partner slot of its window takes block 20's sixth window, and block 20's rank 1 is
    // ready on a complete window. The array must run block 20's rank 1 first. Block 20's pause
    // is stepped by 16 cycles, so that at some step rows 24 to 30 would meet the first 16 row
    // reads of a search launched on that macro.
    load_case("workload");
    picks = '{17, 18, 19, 20, 21, 22};
    compose_frame(picks);
    for (int pause = 192; pause <= 288; pause += 16) begin
      pause_cycles = '{300, 300, 300, pause};
      run_frame();
    end
    pause_cycles.delete();
    pause_ref = -1;

    // At 56 to 70 cycles of latency a block's rank 1 becomes known in the cycles around the
    // result of the search that ran while its windows were fetched, where the decisions of
    // the two blocks in flight meet.
    load_case("drops");
    picks = '{0, 1, 2, 3};
    compose_frame(picks);
    for (int latency = 56; latency <= 70; latency++) begin
      latency_min = latency;
      latency_max = latency;
      run_frame();
    end
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    if (core_period < 0.05) fatal($sformatf("period_ns %f is too short", core_period));
    core_high = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    core_skew = $rtoi(core_period * 125.0 + 0.5) / 1000.0;
    apb_phase = 0.1 * $urandom_range(49, 1);
    $display("[%t] run %s, core_clk %0.3f ns, seed %0d", $realtime, test_name, core_period, seed);

    fork
      core_clock();
      apb_clock();
      watchdog();
    join_none

    power_up();
    case (test_name)
      "workload": run_workload();
      "backpressure": begin
        pattern[RES] = STRETCHES;
        pattern[BLOCKS] = COIN;
        percent[BLOCKS] = 85;
        scramble_idle = 1;
        run_backpressure();
      end
      "slowcache": begin
        latency_min = 60;
        latency_max = 100;
        pattern[ROWS] = COIN;
        percent[ROWS] = 80;
        pattern[WREQ] = COIN;
        percent[WREQ] = 50;
        pause_ref = 6;
        pause_min = 1000;
        pause_max = 1500;
        pause_percent = 20;
        scramble_idle = 1;
        run_case("workload");
      end
      "stress": begin
        latency_min = 4;
        latency_max = 160;
        pattern = '{BURSTS, BURSTS, BURSTS, BURSTS};
        scramble_idle = 1;
        run_case("stress");
      end
      "projection": begin
        run_case("projection");
        run_case("projection_zero");
        run_case("projection_negative");
      end
      "ties", "drops": run_case(test_name);
      "interleave": run_interleave();
      "apb": run_apb();
      "core_reset": begin
        pattern[RES] = COIN;
        percent[RES] = 50;
        pattern[WREQ] = COIN;
        percent[WREQ] = 70;
        run_core_reset();
      end
      "apb_reset": begin
        pattern = '{COIN, COIN, STEADY, COIN};
        percent = '{50, 70, 100, 50};
        run_apb_reset();
      end
      "schedule": run_schedule();
      default: fail($sformatf("no run is named %s", test_name));
    endcase
    finish_run();
  end

endmodule
