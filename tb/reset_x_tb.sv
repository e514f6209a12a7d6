// Resets seaward_me from an unknown state and checks that no control output stays X or Z.
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.667;
  localparam real APB_PERIOD = 5.0;
  localparam real APB_PHASE = 1.3;        // ns, the clocks are asynchronous

  // DUT
  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         wdat_valid = 1'b0;
  logic [255:0] wdat_data = 'x;
  logic         blk_valid = 1'b0;
  logic [127:0] blk_data = 'x;
  logic         wreq_ready = 1'b1;
  logic         res_ready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic [15:0]  scan_in = 'x;
  logic         blk_ready, wreq_valid, res_valid, apb_pready, apb_pslverr;
  logic [31:0]  wreq_addr, apb_prdata;
  logic [63:0]  res_data;
  logic [15:0]  scan_out;

  seaward_me dut (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .wdat_valid  (wdat_valid),
    .wdat_data   (wdat_data),
    .blk_valid   (blk_valid),
    .blk_ready   (blk_ready),
    .blk_data    (blk_data),
    .wreq_valid  (wreq_valid),
    .wreq_ready  (wreq_ready),
    .wreq_addr   (wreq_addr),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(APB_PHASE);
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // SAMPLES
  // Outputs are read at the falling edge of their clock, once the resets are released.
  localparam int CONTROLS = 5;
  localparam int DATA = 3;
  string control_name [CONTROLS + 16];
  string data_name [DATA] = '{"res_data", "wreq_addr", "apb_prdata"};
  string valid_name [DATA] = '{"res_valid is 1", "wreq_valid is 1", "a read ends"};
  string idle_name [DATA] = '{"res_valid is 0", "wreq_valid is 0", "no read ends"};
  int control_unknown [CONTROLS + 16];
  int control_samples [CONTROLS + 16];
  int data_unknown_idle [DATA];
  int data_unknown_valid [DATA];
  int data_samples_idle [DATA];
  int data_samples_valid [DATA];
  bit checking = 1'b0;

  initial begin
    control_name[0] = "blk_ready";
    control_name[1] = "wreq_valid";
    control_name[2] = "res_valid";
    control_name[3] = "apb_pready";
    control_name[4] = "apb_pslverr";
    for (int chain = 0; chain < 16; chain++) control_name[CONTROLS + chain] = $sformatf("scan_out[%0d]", chain);
  end

  function automatic void sample_control(int index, logic value);
    control_samples[index]++;
    if ($isunknown(value)) control_unknown[index]++;
  endfunction

  function automatic void sample_data(int index, logic valid, logic [63:0] value);
    if (valid === 1'b1) begin
      data_samples_valid[index]++;
      if ($isunknown(value)) data_unknown_valid[index]++;
    end else begin
      data_samples_idle[index]++;
      if ($isunknown(value)) data_unknown_idle[index]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      sample_control(0, blk_ready);
      sample_control(1, wreq_valid);
      sample_control(2, res_valid);
      for (int chain = 0; chain < 15; chain++) sample_control(CONTROLS + chain, scan_out[chain]);
      sample_data(0, res_valid, res_data);
      sample_data(1, wreq_valid, {32'd0, wreq_addr});
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      sample_control(3, apb_pready);
      sample_control(4, apb_pslverr);
      sample_control(CONTROLS + 15, scan_out[15]);
      sample_data(2, apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1, {32'd0, apb_prdata});
    end
  end

  // SEQUENCE
  int reset_cycles = 6;
  int idle_cycles = 20;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));

    // Both resets held over several cycles of the slower clock, released apart from any edge
    repeat (reset_cycles) @(posedge apb_clk);
    #(0.21);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    checking = 1'b1;

    repeat (idle_cycles) @(posedge apb_clk);

    // One read of STATUS, so that apb_prdata is seen in a transfer
    #(0.5);
    apb_paddr = 12'h004;
    apb_psel = 1'b1;
    @(posedge apb_clk);
    #(0.5);
    apb_penable = 1'b1;
    @(posedge apb_clk);
    #(0.5);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 'x;
    repeat (2) @(posedge apb_clk);
    checking = 1'b0;
    judge();
    $finish;
  end

  // JUDGE
  task automatic judge();
    int failed = 0;
    int passed = 0;
    for (int index = 0; index < CONTROLS + 16; index++) begin
      if (control_samples[index] == 0) begin
        $display("FAIL reset_x %s: never sampled", control_name[index]);
        failed++;
      end else if (control_unknown[index] > 0) begin
        $display("FAIL reset_x %s: X or Z in %0d of %0d samples after reset", control_name[index],
                 control_unknown[index], control_samples[index]);
        failed++;
      end else begin
        $display("PASS reset_x %s: known in all %0d samples after reset", control_name[index], control_samples[index]);
        passed++;
      end
    end

    $display("data ports:");
    for (int index = 0; index < DATA; index++) begin
      if (data_unknown_valid[index] > 0) begin
        $display("FAIL reset_x %s: X or Z in %0d of %0d samples while %s", data_name[index],
                 data_unknown_valid[index], data_samples_valid[index], valid_name[index]);
        failed++;
      end else begin
        $display("PASS reset_x %s: X or Z in %0d of %0d samples while %s, in none of %0d while %s", data_name[index],
                 data_unknown_idle[index], data_samples_idle[index], idle_name[index], data_samples_valid[index],
                 valid_name[index]);
        passed++;
      end
    end
    $display("reset_x: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("reset_x: %0d outputs failed", failed);
  endtask

endmodule
