// Cost unit: vector cost beside the array, saturating cost and the running best of each search.
module me_cost (
  input  logic         clk,
  input  logic         reset,
  input  logic [7:0]   lambda,
  input  logic [511:0] cost_table,

  // search parameters, written at launch
  input  logic         param_en,
  input  logic         param_parity,
  input  logic [13:0]  param_base_x,     // window centre - predicted vector
  input  logic [13:0]  param_base_y,

  // candidates, five cycles ahead of the last array row, which adds their vector cost
  input  logic         cand_valid,
  input  logic         cand_first,
  input  logic         cand_parity,
  input  logic         cand_parity_next,
  output logic [33:0]  weighted,         // two words of 17 bits
  input  logic [47:0]  total,            // SAD and vector cost in groups of three bits

  // search result
  output logic         result_valid,
  output logic         result_parity,
  output logic [15:0]  result_cost,
  output logic [7:0]   result_pos
);

  function automatic logic [5:0] cost_index(input logic signed [13:0] v);
    logic [13:0] magnitude;
    magnitude = v[13] ? 14'(-v) : 14'(v);
    return (magnitude > 14'd63) ? 6'd63 : 6'(magnitude);
  endfunction

  // PARAMETERS
  logic [13:0] base_x_q [2];
  logic [13:0] base_y_q [2];

  always_ff @(posedge clk)
    if (param_en) begin
      base_x_q[param_parity] <= param_base_x;
      base_y_q[param_parity] <= param_base_y;
    end

  // CANDIDATE TOKENS
  // The first five stages line up with the vector cost, the rest with the last two stages
  // of the last array row and the saturating cost.
  localparam int DEPTH = 8;

  logic       valid_q  [DEPTH];
  logic       first_q  [DEPTH];
  logic       parity_q [DEPTH];
  logic [7:0] pos_q    [DEPTH];
  logic [7:0] pos_next_q;     // pos_q[0] + 1
  logic [7:0] pos;

  assign pos = cand_first ? 8'd0 : pos_next_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < DEPTH; s++)
        valid_q[s] <= 1'b0;
      pos_q[0]   <= '0;
      pos_next_q <= 8'd1;
    end else begin
      valid_q[0] <= cand_valid;
      for (int s = 1; s < DEPTH; s++)
        valid_q[s] <= valid_q[s-1];
      if (cand_valid) begin
        pos_q[0]   <= pos;
        pos_next_q <= pos + 8'd1;
      end
    end
    first_q[0]  <= cand_first;
    parity_q[0] <= cand_parity;
    for (int s = 1; s < DEPTH; s++) begin
      first_q[s]  <= first_q[s-1];
      parity_q[s] <= parity_q[s-1];
      pos_q[s]    <= pos_q[s-1];
    end
  end

  // VECTOR COST
  // The offset dx - 8 of a candidate is the low nibble of its position with the top bit
  // inverted, and dy - 8 the high nibble. lambda x vcost is reduced to two words by 3:2
  // compressors, which the last array row adds as they are.
  function automatic logic [33:0] compress(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
    logic [16:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[15:0], 1'b0, a ^ b ^ c};
  endfunction

  logic [3:0]         base_low_x_q, base_low_y_q;
  logic [9:0]         base_high_x_q [3];
  logic [9:0]         base_high_y_q [3];
  logic [3:0]         offset_x, offset_y;
  logic [4:0]         low_x, low_y;
  logic signed [13:0] diff_x_q, diff_y_q;
  logic [5:0]         index_x_q, index_y_q;
  logic [7:0]         cost_x_q, cost_y_q;
  logic [8:0]         vcost_q;
  logic [16:0]        part_q [2];
  logic [7:0]         lambda_q;     // local copy, the configuration holds for a frame

  logic [16:0] row    [9];
  logic [16:0] level1 [6];
  logic [16:0] level2 [4];
  logic [16:0] level3 [3];
  logic [16:0] part_d [2];

  always_comb begin
    for (int i = 0; i < 9; i++)
      row[i] = vcost_q[i] ? 17'(lambda_q) << i : 17'd0;
    for (int t = 0; t < 3; t++)
      {level1[2*t+1], level1[2*t]} = compress(row[3*t], row[3*t+1], row[3*t+2]);
    for (int t = 0; t < 2; t++)
      {level2[2*t+1], level2[2*t]} = compress(level1[3*t], level1[3*t+1], level1[3*t+2]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {part_d[1], part_d[0]} = compress(level3[0], level3[1], level3[2]);
  end

  // A token's search is known a cycle ahead, so its base is read then, with its upper
  // ten bits also less one and plus one. The offset then adds to the low nibble only.
  always_ff @(posedge clk) begin
    base_low_x_q     <= base_x_q[cand_parity_next][3:0];
    base_low_y_q     <= base_y_q[cand_parity_next][3:0];
    base_high_x_q[0] <= base_x_q[cand_parity_next][13:4] - 10'd1;
    base_high_x_q[1] <= base_x_q[cand_parity_next][13:4];
    base_high_x_q[2] <= base_x_q[cand_parity_next][13:4] + 10'd1;
    base_high_y_q[0] <= base_y_q[cand_parity_next][13:4] - 10'd1;
    base_high_y_q[1] <= base_y_q[cand_parity_next][13:4];
    base_high_y_q[2] <= base_y_q[cand_parity_next][13:4] + 10'd1;
  end

  assign offset_x = {~pos[3], pos[2:0]};
  assign offset_y = {~pos[7], pos[6:4]};
  assign low_x    = {1'b0, base_low_x_q} + {1'b0, offset_x};
  assign low_y    = {1'b0, base_low_y_q} + {1'b0, offset_y};

  always_ff @(posedge clk) begin
    diff_x_q      <= {base_high_x_q[2'd1 - 2'(offset_x[3]) + 2'(low_x[4])], low_x[3:0]};
    diff_y_q      <= {base_high_y_q[2'd1 - 2'(offset_y[3]) + 2'(low_y[4])], low_y[3:0]};
    index_x_q     <= cost_index(diff_x_q);
    index_y_q     <= cost_index(diff_y_q);
    cost_x_q      <= cost_table[8*index_x_q +: 8];
    cost_y_q      <= cost_table[8*index_y_q +: 8];
    vcost_q       <= 9'(cost_x_q) + 9'(cost_y_q);
    lambda_q      <= lambda;
    part_q        <= part_d;
  end

  assign weighted = {part_q[1], part_q[0]};

  // SATURATING COST
  // The carries pass from group to group, then the limit.
  logic [17:0] sum;
  logic [15:0] cost_q;

  always_comb begin
    logic carry;
    carry = 1'b0;
    for (int j = 0; j < 6; j++) begin
      sum[3*j +: 3] = carry ? total[18+3*j +: 3] : total[3*j +: 3];
      carry         = total[36+j] | (total[42+j] & carry);
    end
  end

  always_ff @(posedge clk)
    cost_q <= sum[15:0] | {16{sum[17:16] != 2'd0}};

  // RUNNING BEST
  // Compare and load only; the first candidate of a search loads unconditionally.
  logic [15:0] best_cost_q;
  logic [7:0]  best_pos_q;
  logic        best_load;

  assign best_load = valid_q[DEPTH-1] && (first_q[DEPTH-1] || cost_q < best_cost_q);

  always_ff @(posedge clk)
    if (best_load) begin
      best_cost_q <= cost_q;
      best_pos_q  <= pos_q[DEPTH-1];
    end

  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= valid_q[DEPTH-1] && pos_q[DEPTH-1] == 8'hff;
    result_parity <= parity_q[DEPTH-1];
  end

  assign result_cost = best_cost_q;
  assign result_pos  = best_pos_q;

endmodule
