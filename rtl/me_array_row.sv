// One row of the SAD array: window and block registers, 16 absolute differences and the partial sum.
module me_array_row #(
  parameter int ARRAY_ROWS = 16,
  parameter bit LAST       = 1'b0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [5:0]   token_in,     // pre_a, pre_b, valid_a, valid_b, dx end, last dy
  output logic [5:0]   token_out,
  input  logic [255:0] win_bus,
  input  logic [127:0] cur_bus,
  input  logic [255:0] win_next,     // first window register of the row below
  output logic [255:0] win_out,
  input  logic [33:0]  weighted,     // vector cost as two words, added by the last row
  input  logic [35:0]  partial_in,   // partial sum as two words of 18 bits
  output logic [35:0]  partial_out,
  output logic [47:0]  total          // last row: the sum in groups of three bits
);

  localparam int STEPS = 16 / ARRAY_ROWS;

  function automatic logic [255:0] rotate(input logic [255:0] row, input int places);
    logic [511:0] twice;
    twice = {row, row};
    return twice[8*places +: 256];
  endfunction

  logic pre_a, pre_b, valid_a, valid_b, dx_end, last_dy;
  assign {pre_a, pre_b, valid_a, valid_b, dx_end, last_dy} = token_in;

  // TOKEN SKEW
  logic [5:0] token_delay [STEPS];

  always_ff @(posedge clk) begin
    token_delay[0] <= token_in;
    for (int s = 1; s < STEPS; s++)
      token_delay[s] <= token_delay[s-1];
  end

  assign token_out = token_delay[STEPS-1];

  // WINDOW AND BLOCK REGISTERS
  logic [255:0] ad_window;
  logic [127:0] ad_block;

  if (STEPS == 1) begin : g_single
    logic [255:0] win_q;
    logic [127:0] cur_q;
    logic         win_clk, cur_clk;
    logic         win_en;
    logic [255:0] win_d;

    assign win_en = pre_a | valid_a;

    // Rows hand over at a dy step from the row below, which has rotated 14 places by then.
    always_comb begin
      if (pre_a)
        win_d = win_bus;
      else if (dx_end && !last_dy)
        win_d = LAST ? win_bus : rotate(win_next, 18);
      else
        win_d = rotate(win_q, 1);
    end

    me_clock_gate u_win_gate (.clk(clk), .enable(win_en), .scan_en(scan_en), .gclk(win_clk));
    me_clock_gate u_cur_gate (.clk(clk), .enable(pre_a),  .scan_en(scan_en), .gclk(cur_clk));

    always_ff @(posedge win_clk)
      win_q <= win_d;

    always_ff @(posedge cur_clk)
      cur_q <= cur_bus;

    assign ad_window = win_q;
    assign ad_block  = cur_q;
    assign win_out   = win_q;
  end else begin : g_double
    logic [255:0] win_a_q, win_b_q;
    logic [127:0] cur_a_q, cur_b_q;
    logic         win_a_clk, win_b_clk, cur_a_clk, cur_b_clk;
    logic         win_a_en, win_b_en;
    logic [255:0] win_a_d, win_b_d;

    assign win_a_en = pre_a | valid_a;
    assign win_b_en = pre_b | valid_b;

    // Both hand-overs see a register that has rotated 15 places.
    always_comb begin
      if (pre_a)
        win_a_d = win_bus;
      else if (dx_end && !last_dy)
        win_a_d = rotate(win_b_q, 17);
      else
        win_a_d = rotate(win_a_q, 1);

      if (pre_b)
        win_b_d = win_bus;
      else if (dx_end && !last_dy)
        win_b_d = LAST ? win_bus : rotate(win_next, 17);
      else
        win_b_d = rotate(win_b_q, 1);
    end

    me_clock_gate u_win_a_gate (.clk(clk), .enable(win_a_en), .scan_en(scan_en), .gclk(win_a_clk));
    me_clock_gate u_win_b_gate (.clk(clk), .enable(win_b_en), .scan_en(scan_en), .gclk(win_b_clk));
    me_clock_gate u_cur_a_gate (.clk(clk), .enable(pre_a),    .scan_en(scan_en), .gclk(cur_a_clk));
    me_clock_gate u_cur_b_gate (.clk(clk), .enable(pre_b),    .scan_en(scan_en), .gclk(cur_b_clk));

    always_ff @(posedge win_a_clk)
      win_a_q <= win_a_d;

    always_ff @(posedge win_b_clk)
      win_b_q <= win_b_d;

    always_ff @(posedge cur_a_clk)
      cur_a_q <= cur_bus;

    always_ff @(posedge cur_b_clk)
      cur_b_q <= cur_bus;

    assign ad_window = valid_b ? win_b_q : win_a_q;
    assign ad_block  = valid_b ? cur_b_q : cur_a_q;
    assign win_out   = win_a_q;
  end

  // HALF IN EACH STAGE
  // At 8 rows the A and B halves alternate through the stages below.
  logic b_merge, b_partial;

  if (STEPS == 1) begin : g_phase_single
    assign b_merge   = 1'b0;
    assign b_partial = 1'b0;
  end else begin : g_phase_double
    logic [2:0] phase_q;     // B half in the second tree and partial stages

    always_ff @(posedge clk)
      phase_q <= {phase_q[1:0], valid_b};

    assign b_merge   = phase_q[1];
    assign b_partial = phase_q[2];
  end

  // DIFFERENCES
  // The difference of each pixel pair with its sign. The tree below takes the magnitude
  // as the complement plus one when the difference is negative.
  logic [7:0]  ad_d [16];
  logic [15:0] neg_d;
  logic [7:0]  ad_q [16];
  logic [15:0] neg_q;

  always_comb
    for (int j = 0; j < 16; j++)
      {neg_d[j], ad_d[j]} = {1'b0, ad_window[8*j +: 8]} - {1'b0, ad_block[8*j +: 8]};

  always_ff @(posedge clk) begin
    ad_q  <= ad_d;
    neg_q <= neg_d;
  end

  // 3:2 COMPRESSOR
  // Sum and carry words of three words; the carry word's bit 0 takes a spare bit.
  localparam int WIDTH = 18;

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c, input logic carry_in);
    logic [WIDTH-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[WIDTH-2:0], carry_in, a ^ b ^ c};
  endfunction

  // ADDER TREE
  // Three levels take the 16 magnitudes to six words, and three more levels, a stage
  // later, to two. The +1 of each negative difference fills bit 0 of a carry word, or a
  // half adder in the first level. The words add up to at most 16 x 255, so 12 bits hold
  // each of them. The last row adds the two words of the vector cost in the second
  // stage, in the B half at 8 rows.
  logic [WIDTH-1:0] magnitude [16];
  logic [WIDTH-1:0] level1 [12];
  logic [WIDTH-1:0] level2 [8];
  logic [WIDTH-1:0] quad_d [6];
  logic [WIDTH-1:0] pair_a, pair_b;
  logic [11:0]      quad_q [6];

  assign pair_a = {16'd0, neg_q[12] & neg_q[13], neg_q[12] ^ neg_q[13]};
  assign pair_b = {16'd0, neg_q[14] & neg_q[15], neg_q[14] ^ neg_q[15]};

  always_comb begin
    for (int j = 0; j < 16; j++)
      magnitude[j] = WIDTH'(ad_q[j] ^ {8{neg_q[j]}});
    for (int t = 0; t < 5; t++)
      {level1[2*t+1], level1[2*t]} = compress(magnitude[3*t], magnitude[3*t+1], magnitude[3*t+2], neg_q[t]);
    {level1[11], level1[10]} = compress(magnitude[15], pair_a, pair_b, neg_q[5]);
    for (int t = 0; t < 4; t++)
      {level2[2*t+1], level2[2*t]} = compress(level1[3*t], level1[3*t+1], level1[3*t+2], neg_q[6+t]);
    for (int t = 0; t < 2; t++)
      {quad_d[2*t+1], quad_d[2*t]} = compress(level2[3*t], level2[3*t+1], level2[3*t+2], neg_q[10+t]);
    quad_d[4] = level2[6];
    quad_d[5] = level2[7];
  end

  always_ff @(posedge clk)
    for (int w = 0; w < 6; w++)
      quad_q[w] <= quad_d[w][11:0];

  localparam int LOCAL = LAST ? 18 : 12;

  logic [WIDTH-1:0] local_d [2];
  logic [LOCAL-1:0] local_q [2];
  logic [WIDTH-1:0] own1 [4];
  logic [WIDTH-1:0] own2 [2];

  always_comb begin
    {own1[1], own1[0]} = compress(WIDTH'(quad_q[0]), WIDTH'(quad_q[1]), WIDTH'(quad_q[2]), 1'b0);
    {own1[3], own1[2]} = compress(WIDTH'(quad_q[3]), WIDTH'(quad_q[4]), WIDTH'(quad_q[5]), 1'b0);
    {own2[1], own2[0]} = compress(own1[0], own1[1], own1[2], 1'b0);
  end

  if (LAST) begin : g_local_last
    logic [WIDTH-1:0] cost_sum, cost_carry;
    logic [WIDTH-1:0] merge1 [2];
    logic [WIDTH-1:0] merge2 [2];

    assign cost_sum   = (STEPS == 1 || b_merge) ? WIDTH'(weighted[16:0]) : '0;
    assign cost_carry = (STEPS == 1 || b_merge) ? WIDTH'(weighted[33:17]) : '0;

    always_comb begin
      {merge1[1], merge1[0]}   = compress(own1[3], cost_sum, cost_carry, 1'b0);
      {merge2[1], merge2[0]}   = compress(own2[0], own2[1], merge1[0], 1'b0);
      {local_d[1], local_d[0]} = compress(merge2[0], merge2[1], merge1[1], 1'b0);
    end
  end else begin : g_local_inner
    always_comb
      {local_d[1], local_d[0]} = compress(own2[0], own2[1], own1[3], 1'b0);
  end

  always_ff @(posedge clk)
    for (int w = 0; w < 2; w++)
      local_q[w] <= local_d[w][LOCAL-1:0];

  // PARTIAL SUM
  // The two words of the row join the two words of the partial sum from the row above in
  // two levels, so the chain of rows has no carry chain. Up to the last row the sum is at
  // most 16 x 4080 and its words fit in 16 bits.
  logic [WIDTH-1:0] in_sum, in_carry;
  logic [WIDTH-1:0] merge [2];
  logic [WIDTH-1:0] partial_d [2];
  logic [15:0]      partial_q [2];
  logic [15:0]      mid_q [2];

  assign in_sum   = (STEPS == 2 && b_partial) ? WIDTH'(mid_q[0]) : partial_in[WIDTH-1:0];
  assign in_carry = (STEPS == 2 && b_partial) ? WIDTH'(mid_q[1]) : partial_in[2*WIDTH-1:WIDTH];

  always_comb begin
    {merge[1], merge[0]}         = compress(WIDTH'(local_q[0]), WIDTH'(local_q[1]), in_sum, 1'b0);
    {partial_d[1], partial_d[0]} = compress(merge[0], merge[1], in_carry, 1'b0);
  end

  if (STEPS == 2) begin : g_mid
    always_ff @(posedge clk)
      if (!b_partial)
        for (int w = 0; w < 2; w++)
          mid_q[w] <= partial_d[w][15:0];
  end else begin : g_no_mid
    assign mid_q[0] = '0;
    assign mid_q[1] = '0;
  end

  // The last row leaves its sum as groups of three bits, each with its carry out and
  // propagate and its sums for a carry in of 0 and of 1. The cost unit only chains the
  // carries from group to group.
  if (LAST) begin : g_total
    logic [5:0] group_gen_q, group_prop_q;
    logic [2:0] group_sum0_q [6];
    logic [2:0] group_sum1_q [6];

    always_ff @(posedge clk)
      if (STEPS == 1 || b_partial)
        for (int j = 0; j < 6; j++) begin
          {group_gen_q[j], group_sum0_q[j]} <= {1'b0, partial_d[0][3*j +: 3]} + {1'b0, partial_d[1][3*j +: 3]};
          group_sum1_q[j] <= partial_d[0][3*j +: 3] + partial_d[1][3*j +: 3] + 3'd1;
          group_prop_q[j] <= (partial_d[0][3*j +: 3] ^ partial_d[1][3*j +: 3]) == 3'b111;
        end

    for (genvar j = 0; j < 6; j++) begin : g_group
      assign total[3*j +: 3]      = group_sum0_q[j];
      assign total[18+3*j +: 3]   = group_sum1_q[j];
    end
    assign total[47:36] = {group_prop_q, group_gen_q};
    assign partial_out  = '0;
  end else begin : g_partial
    always_ff @(posedge clk)
      if (STEPS == 1 || b_partial)
        for (int w = 0; w < 2; w++)
          partial_q[w] <= partial_d[w][15:0];

    assign partial_out = {WIDTH'(partial_q[1]), WIDTH'(partial_q[0])};
    assign total       = '0;
  end

endmodule
