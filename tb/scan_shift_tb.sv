// Flushes a random pattern through every scan chain of the netlist in shift mode.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam real HALF_PERIOD = 5.0;   // ns, both clocks shift at 10 ns

  // DUT
  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         blk_ready, wreq_valid, res_valid, apb_pready, apb_pslverr;
  logic [31:0]  wreq_addr, apb_prdata;
  logic [63:0]  res_data;

  seaward_me dut (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .wdat_valid  (1'b0),
    .wdat_data   ('0),
    .blk_valid   (1'b0),
    .blk_ready   (blk_ready),
    .blk_data    ('0),
    .wreq_valid  (wreq_valid),
    .wreq_ready  (1'b0),
    .wreq_addr   (wreq_addr),
    .res_valid   (res_valid),
    .res_ready   (1'b0),
    .res_data    (res_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // Both clocks shift together, as on the tester.
  always #(HALF_PERIOD) core_clk = ~core_clk;
  always #(HALF_PERIOD) apb_clk = ~apb_clk;

  // PATTERN
  int unsigned state = 32'h1d872b41;

  function automatic logic [15:0] next_bits();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[15:0];
  endfunction

  // SHIFT
  int length [CHAINS];
  int pattern_bits = 256;
  int cycles;
  logic [15:0] sent [MAX_CYCLES];
  logic [15:0] seen [MAX_CYCLES];

  initial begin
    int longest;
    string name;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("FAIL scan_shift: no +length%0d given", chain);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    void'($value$plusargs("pattern=%d", pattern_bits));
    cycles = longest + pattern_bits;
    if (cycles >= MAX_CYCLES) begin
      $display("FAIL scan_shift: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end

    // Bit n goes in before rising edge n + 1, and the output after edge n is read at the next falling edge.
    sent[0] = next_bits();
    scan_in = sent[0];
    for (int n = 1; n <= cycles; n++) begin
      @(negedge core_clk);
      seen[n] = scan_out;
      sent[n] = next_bits();
      scan_in = sent[n];
    end
    judge();
    $finish;
  end

  // JUDGE
  task automatic judge();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int expected = length[chain];
      logic invert = expected[0];
      int first_known = -1;
      int wrong = 0;
      int first_wrong = -1;
      int found = -1;
      logic found_invert;

      for (int n = 1; n <= cycles; n++) begin
        if (first_known < 0 && !$isunknown(seen[n][chain])) first_known = n;
      end
      for (int n = expected; n <= cycles && n > 0; n++) begin
        if (seen[n][chain] !== (sent[n - expected][chain] ^ invert)) begin
          wrong++;
          if (first_wrong < 0) first_wrong = n;
        end
      end

      if (wrong == 0 && first_known == expected) begin
        $display("PASS scan_shift chain %0d: %0d flip-flops, %0s, %0d bits out after exactly %0d cycles",
                 chain, expected, invert ? "inverting" : "not inverting", cycles - expected + 1, expected);
        continue;
      end

      // Where the pattern did come out, if anywhere
      for (int delay = 1; delay <= cycles - 32 && found < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
          int match = 1;
          for (int n = delay; n <= cycles; n++) begin
            if (seen[n][chain] !== (sent[n - delay][chain] ^ polarity[0])) begin
              match = 0;
              break;
            end
          end
          if (match) begin
            found = delay;
            found_invert = polarity[0];
          end
        end
      end
      failed++;
      if (found > 0) begin
        $display("FAIL scan_shift chain %0d: expected %0d flip-flops %0s, pattern came out after %0d cycles %0s",
                 chain, expected, invert ? "inverting" : "not inverting", found,
                 found_invert ? "inverted" : "not inverted");
      end else begin
        $display("FAIL scan_shift chain %0d: expected %0d flip-flops, %0d of %0d bits wrong from cycle %0d, first known output at cycle %0d, pattern not found at any delay",
                 chain, expected, wrong, cycles - expected + 1, first_wrong, first_known);
      end
    end
    $display("scan_shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0) $error("scan_shift: %0d chains failed", failed);
  endtask

endmodule
