// Cost unit: vector cost beside the array, saturating cost and the running best of each search.
module me_cost (
  input  logic         clk,
  input  logic         reset,
  input  logic [7:0]   lambda,
  input  logic [511:0] cost_table,

  // search parameters, written at launch
  input  logic         param_en,
  input  logic         param_parity,
  input  logic [13:0]  param_base_x,     // window centre - predicted vector - 8
  input  logic [13:0]  param_base_y,

  // candidates, six cycles ahead of their SAD
  input  logic         cand_valid,
  input  logic         cand_first,
  input  logic         cand_parity,
  input  logic [15:0]  sad,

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
  // Stage s of the token pipeline lines up with stage s of the vector cost.
  localparam int DEPTH = 7;

  logic       valid_q  [DEPTH];
  logic       first_q  [DEPTH];
  logic       parity_q [DEPTH];
  logic [7:0] pos_q    [DEPTH];
  logic [7:0] pos;

  assign pos = cand_first ? 8'd0 : pos_q[0] + 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < DEPTH; s++)
        valid_q[s] <= 1'b0;
      pos_q[0] <= '0;
    end else begin
      valid_q[0] <= cand_valid;
      for (int s = 1; s < DEPTH; s++)
        valid_q[s] <= valid_q[s-1];
      if (cand_valid)
        pos_q[0] <= pos;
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
  logic signed [13:0] diff_x_q, diff_y_q;
  logic [5:0]         index_x_q, index_y_q;
  logic [7:0]         cost_x_q, cost_y_q;
  logic [8:0]         vcost_q;
  logic [12:0]        part_low_q;
  logic [11:0]        part_high_q;
  logic [16:0]        weighted_q;

  always_ff @(posedge clk) begin
    diff_x_q    <= base_x_q[cand_parity] + 14'(pos[3:0]);
    diff_y_q    <= base_y_q[cand_parity] + 14'(pos[7:4]);
    index_x_q   <= cost_index(diff_x_q);
    index_y_q   <= cost_index(diff_y_q);
    cost_x_q    <= cost_table[8*index_x_q +: 8];
    cost_y_q    <= cost_table[8*index_y_q +: 8];
    vcost_q     <= 9'(cost_x_q) + 9'(cost_y_q);
    part_low_q  <= 13'(lambda) * 13'(vcost_q[4:0]);
    part_high_q <= 12'(lambda) * 12'(vcost_q[8:5]);
    weighted_q  <= 17'(part_low_q) + {part_high_q, 5'd0};
  end

  // SATURATING COST
  logic [17:0] total;
  logic [15:0] cost_q;

  assign total = 18'(sad) + 18'(weighted_q);

  always_ff @(posedge clk)
    cost_q <= (total > 18'd65535) ? 16'hffff : total[15:0];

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
