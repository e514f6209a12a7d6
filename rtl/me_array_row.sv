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
  input  logic [15:0]  partial_in,
  output logic [15:0]  partial_out
);

  localparam int STEPS = 16 / ARRAY_ROWS;

  function automatic logic [255:0] rotate(input logic [255:0] row, input int places);
    logic [511:0] twice;
    twice = {row, row};
    return twice[8*places +: 256];
  endfunction

  // Both differences in parallel, chosen by the borrow of one.
  function automatic logic [7:0] abs_diff(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] forward;
    logic [7:0] backward;
    forward  = {1'b0, a} - {1'b0, b};
    backward = b - a;
    return forward[8] ? backward : forward[7:0];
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

  // ABSOLUTE DIFFERENCES
  logic [7:0] ad_q [16];

  always_ff @(posedge clk)
    for (int j = 0; j < 16; j++)
      ad_q[j] <= abs_diff(ad_window[8*j +: 8], ad_block[8*j +: 8]);

  // ADDER TREE
  logic [9:0]  quad_q [4];
  logic [11:0] local_q;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++)
      quad_q[q] <= 10'(ad_q[4*q]) + 10'(ad_q[4*q+1]) + 10'(ad_q[4*q+2]) + 10'(ad_q[4*q+3]);
    local_q <= 12'(quad_q[0]) + 12'(quad_q[1]) + 12'(quad_q[2]) + 12'(quad_q[3]);
  end

  // PARTIAL SUM
  logic [15:0] partial_q;

  if (STEPS == 1) begin : g_sum_single
    always_ff @(posedge clk)
      partial_q <= partial_in + 16'(local_q);
  end else begin : g_sum_double
    logic [2:0]  phase_q;     // B half in the AD, tree and local stages
    logic [15:0] mid_q;

    always_ff @(posedge clk) begin
      phase_q <= {phase_q[1:0], valid_b};
      if (phase_q[2])
        partial_q <= mid_q + 16'(local_q);
      else
        mid_q <= partial_in + 16'(local_q);
    end
  end

  assign partial_out = partial_q;

endmodule
